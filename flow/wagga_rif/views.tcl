# ============================================================================
# views.tcl : top level views of one mode and corner
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/scan.tcl

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set view   [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "timing"}]
set views  [file join $::work views]
file mkdir $views

# The model's early clock-to-output tables take the output wire as a
# lumped load, and so does a partition's view where it drives the top's
# wires. Each table is moved earlier by a margin.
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

proc move_into_place {path} {
  file rename -force $path.tmp $path
  puts "flow: wrote $path"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# One corner a session, with the partition's view of this mode and corner.
# The driver of the top's ports belongs to the chip, so the constraints are
# read without it.
set ::timing_views 1
set ::clock_tree_built 1
load_scenes final/wagga_rif [list $mode] [list $corner]

# Only the functional timing session hands its extraction over. The other
# sessions extract the same wires into a scratch file, which goes once it
# is read, since the constraints take their reference registers from it.
if {$mode eq "func" && $view ne "sdc"} {
  set spef [file join $views wagga_rif_$corner.spef]
  extract_wires $spef
} else {
  set spef [file join $::work views_${view}_${mode}_$corner.spef]
  extract_wires $spef
  file delete $spef
}

# ----------------------------------------------------------------------------
# Constraints of one mode and grade
# ----------------------------------------------------------------------------
# A session of its own for each mode and grade writes the constraints as
# read, without the model's own derates. The timing views are written at
# the build's grade alone, since their arcs do not depend on the period.
if {$view eq "sdc"} {
  if {![info exists ::env(RIF_GRADE)] || $corner ne $::setup_corner} {
    error "views: constraints are written at $::setup_corner with RIF_GRADE set"
  }
  set grade $::env(RIF_GRADE)
  if {[info exists ::rif_grade] && $::rif_grade ne $grade} {
    error "views: the constraints read grade $::rif_grade, not $grade"
  }
  set sdc [file join $views wagga_rif_${mode}_$grade.sdc]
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
# enable of the block within BOUND ns of the scan_clk4 edge, counted
# without clock latency, and the capture SDC carries that maximum delay. In
# this mode scan_en is held at 0 by case analysis and never changes, so the
# bound has nothing to time. A maximum delay here would allow scan_en a
# change that this mode must not see, so the bound is stated as a comment
# only.}
    shift {
# In capture, scan_en must settle at every scan flop, clock gate and SRAM
# enable of the block within BOUND ns of the scan_clk4 edge, counted
# without clock latency, and the capture SDC carries that maximum delay. In
# this mode scan_en is held at 1 by case analysis, so no path from it is
# timed. The bound covers its fall before the capture cycle and its rise
# after it, which are timed in capture, so it is stated here as a comment
# only.}
    capture {
# scan_en changes only in the idle periods around the capture cycle, after
# the scan_clk4 edge, and must settle at every scan flop, clock gate and
# SRAM enable of the block, the partitions' included, within BOUND ns of
# that edge at this pin, counted without clock latency. The maximum delay
# is the one written above from the mode's constraints, given again with
# its reason because the timing models cannot hold it. It replaces the
# one-period setup check from scan_en, and the hold check stays.}
  }
  set handle [open $sdc.tmp a]
  puts $handle "\n[string repeat # 79]\n# scan_en bound\n[string repeat # 79]"
  puts $handle [string trim [string map [list BOUND [expr {$bound / 1000.0}]] [dict get $reasons $mode]]]
  if {$mode eq "capture"} {
    puts $handle "set_max_delay $bound -ignore_clock_latency -from \[get_ports scan_en\]"
  }
  close $handle
  move_into_place $sdc
  puts "flow: constraints of final/wagga_rif in $mode at grade $grade"
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set library wagga_rif_$corner
} else {
  set library wagga_rif_${mode}_$corner
}
# The model leaves out part of the wire between a data input pin and its
# first cell, about a third of its delay, so those nets get a wider derate
# while the model is written. This costs about half the wire's delay.
set input_nets [get_nets -of_objects [all_inputs -no_clocks]]
set_timing_derate -late  2.0 -net_delay $input_nets
set_timing_derate -early 0.5 -net_delay $input_nets

# The scan outputs cross the top from a partition's view to the west edge.
# Their early tables came out up to 0.7 ps late against flat timing at SS
# on release 1.0's layout, and up to 1.49 ps late (scan_out[7]) on run r8
# of release 1.2's, where the same 1 ps margin left the views check 0.49 ps
# optimistic; the margin is now 2 ps.
write_timing_model -library_name $library -cell_name wagga_rif [file join $views $library.lib.tmp]
early_margin [file join $views $library.lib.tmp] 2.0
move_into_place [file join $views $library.lib]

# ----------------------------------------------------------------------------
# Constraints, abstract and netlist
# ----------------------------------------------------------------------------
if {$corner eq $::setup_corner && $mode eq "func"} {
  set lef [file join $views wagga_rif.lef]
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  move_into_place $lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist [file join $views wagga_rif.v]
  write_verilog -remove_cells $physical $netlist.tmp
  move_into_place $netlist

  file copy -force [file join $::work final wagga_rif.scan_chains] [file join $views wagga_rif.scan_chains]
}
puts "flow: views of final/wagga_rif in $mode at $corner"
