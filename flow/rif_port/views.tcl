# ============================================================================
# views.tcl : port partition views of one mode and corner
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set source $::env(FLOW_SOURCE)
set view   [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "timing"}]
set views  [file join $::work views]
file mkdir $views

# The model's early clock-to-output tables take the output wire as a
# lumped load and are up to 0.03 ps late, so each is moved earlier by the
# margin
proc early_margin {path margin} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set early 0
  set delay 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
      set early 0
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
      set delay 1
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line] || [regexp {^\s*\}} $line]} {
      set delay 0
    }
    if {$early && $delay && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head body tail]} {
      set body [join [lmap value [split $body ,] {format %.2f [expr {$value - $margin}]}] ,]
      set line $head$body$tail
    }
    lappend out $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out \n]
  close $handle
}

# Every file goes to a temporary name first, because the top level reads
# this folder while it is rebuilt
proc move_into_place {path} {
  file rename -force $path.tmp $path
  puts "flow: wrote $path"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# One corner a session, so that each view holds its own corner's delays.
# The driver of the partition's ports belongs to the top, so the constraints
# are read without it.
load_stage $source [list $corner]
set ::timing_views 1
set ::clock_tree_built 1
read_sdc [set ::${mode}_sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints of one mode and grade
# ----------------------------------------------------------------------------
# A session of its own for each mode and grade writes the constraints as
# read, without the model's own derates. The timing views are written at
# the build's grade alone, since their arcs do not depend on the period.
if {$view eq "sdc"} {
  if {![info exists ::env(RIF_GRADE)] || $corner ne $::setup_corner || $mode ni {func shift capture}} {
    error "views: constraints are written at $::setup_corner in func, shift or capture, with RIF_GRADE set"
  }
  set grade $::env(RIF_GRADE)
  if {[info exists ::rif_grade] && $::rif_grade ne $grade} {
    error "views: the constraints read grade $::rif_grade, not $grade"
  }
  set sdc [file join $views ${::block}_${mode}_$grade.sdc]
  write_sdc $sdc.tmp

  # scan_en bound
  # The timing models cannot hold the capture mode's maximum delay from
  # scan_en, so each SDC states it with its reason, as a constraint only
  # where it times a path.
  set handle [open $::capture_sdc]
  set found [regexp {set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports scan_en\]} \
    [read $handle] -> bound]
  close $handle
  if {!$found} {
    error "views: no maximum delay from scan_en in $::capture_sdc"
  }
  set reasons {
    func {
# In capture, scan_en must settle at every scan flop, clock gate and SRAM
# enable within BOUND ns of the top's scan_clk4 edge, counted without clock
# latency, and the capture SDC carries that maximum delay. In this mode
# scan_en is held at 0 by case analysis and never changes, so the bound has
# nothing to time. A maximum delay here would allow scan_en a change that
# this mode must not see, so the bound is stated as a comment only.}
    shift {
# In capture, scan_en must settle at every scan flop, clock gate and SRAM
# enable within BOUND ns of the top's scan_clk4 edge, counted without clock
# latency, and the capture SDC carries that maximum delay. In this mode
# scan_en is timed as an input with the other scan inputs, so that the
# shift paths and the capture after the last shift edge are both checked
# against one period of scan_clk. A maximum delay from scan_en would
# replace that check, so the bound is stated as a comment only.}
    capture {
# scan_en changes only in the idle periods around the capture cycle, after
# the top's scan_clk4 edge, and must settle at every scan flop, clock gate
# and SRAM enable within BOUND ns of that edge, counted without clock
# latency. Here the bound counts from the edge of scan_clk at this pin,
# which comes no later than the top's, and the input delay above is the
# top's share. The maximum delay is the one written above from the mode's
# constraints, given again with its reason because the timing models cannot
# hold it. It replaces the one-period setup check from scan_en, and the hold
# check stays.}
  }
  set handle [open $sdc.tmp a]
  puts $handle "\n[string repeat # 79]\n# scan_en bound\n[string repeat # 79]"
  puts $handle [string trim [string map [list BOUND [expr {$bound / 1000.0}]] [dict get $reasons $mode]]]
  if {$mode eq "capture"} {
    puts $handle "set_max_delay $bound -ignore_clock_latency -from \[get_ports scan_en\]"
  }
  close $handle
  move_into_place $sdc
  puts "flow: constraints of $source in $mode at grade $grade"
  exit
}

# Only the functional session hands its extraction over. The other modes
# extract the same wires into a scratch file, which goes once it is read.
set routed [expr {$source ni {3_place 4_cts}}]
if {$routed && $mode eq "func"} {
  set spef [file join $views ${::block}_$corner.spef]
  extract_wires $spef
  puts "flow: wrote $spef"
} elseif {$routed} {
  set spef [file join $::work views_${mode}_$corner.spef]
  extract_wires $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock latency behind the pin
# ----------------------------------------------------------------------------
# The top sets its strip's tree to the partitions' mean register latency
# behind their core_clk pins. A timing view gives only the earliest and
# latest clock path, so the functional session of each corner writes the
# mean of its registers beside the view.
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
      lappend arrivals $late
    }
  }
  if {![llength $arrivals]} {
    error "views: no register arrival of core_clk"
  }
  set path [file join $views ${::block}_$corner.clock]
  set file [open $path.tmp w]
  puts $file "# mean, earliest and latest core_clk arrival at the registers behind the pin, ps, $corner, [llength $arrivals] registers"
  puts $file [format "core_clk %.2f %.2f %.2f" \
    [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $file
  move_into_place $path
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set library ${::block}_$corner
} else {
  set library ${::block}_${mode}_$corner
}
# The model leaves out part of the wire between a data input pin and its
# first cell, about a third of its delay, so those nets get a wider derate
# while the model is written. This costs about half the wire's delay.
set input_nets [get_nets -of_objects [all_inputs -no_clocks]]
set_timing_derate -late  2.0 -net_delay $input_nets
set_timing_derate -early 0.5 -net_delay $input_nets

write_timing_model -library_name $library -cell_name $::block [file join $views $library.lib.tmp]
early_margin [file join $views $library.lib.tmp] 0.05
move_into_place [file join $views $library.lib]

# ----------------------------------------------------------------------------
# Constraints, abstract and netlist
# ----------------------------------------------------------------------------
if {$corner eq $::setup_corner && $mode eq "func"} {
  set lef [file join $views $::block.lef]
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  move_into_place $lef

  # Fill, decap and tap cells have no logic and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist [file join $views $::block.v]
  write_verilog -remove_cells $physical $netlist.tmp
  move_into_place $netlist

  write_scan_chains [file join $views $::block.scan_chains]
}
puts "flow: views of $source in $mode at $corner"
