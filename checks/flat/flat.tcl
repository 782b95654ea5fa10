# ============================================================================
# flat.tcl : one mode and corner timed across the hierarchy
# ============================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set kit       $::env(FLAT_KIT)
set out       $::env(FLAT_OUT)
set partition $::env(FLAT_PARTITION_CELL)
set expected  $::env(FLAT_PARTITION_COUNT)
set top       $::env(FLAT_TOP)
set sdc       [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/${top}_$mode.sdc"}]

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $sdc]
foreach path $inputs {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
}

set summary [open $out/summary.txt w]
proc step {name} {
  puts "flat: [clock format [clock seconds] -format %T] $name"
}

proc record {key args} {
  puts $::summary [join [concat [list $key] $args] "\t"]
  flush $::summary
}
record mode $mode
record corner $corner
record constraints $sdc

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $kit/lib/${group}_${vt}_$corner.lib
  }
}
read_liberty $kit/lib/fakeram_256x128.lib

step "netlists"
read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# Every copy of the partition must be linked to its netlist. The layout
# tool may give each copy a module name of its own, such as
# rif_port_u_port1.
set copy_cells {}
set copies {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $partition || [string match ${partition}_* $module]} {
    lappend copy_cells $cell
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
set unlinked [lmap cell [get_cells -quiet -filter "ref_name == $partition && is_hierarchical == 0" *] {get_full_name $cell}]
if {[llength $copies] != $expected || [llength $unlinked]} {
  error "flat: [llength $copies] copies of $partition linked, $expected expected, unlinked: $unlinked"
}
record copies {*}$copies

# The copy that holds an instance or pin, or top
proc level_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return top
}

# No leaf cell but the physical ones may stay without a timing view
set physical {TAPCELL* FILLER* DECAP*}
set masters [dict create]
set leaves 0
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict incr masters [get_property $inst ref_name]
  incr leaves
}
set boxes {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0 &&
      [llength [lmap pattern $physical {expr {[string match $pattern $master] ? 1 : [continue]}}]] == 0} {
    lappend boxes "$master ($count)"
  }
}
if {[llength $boxes]} {
  error "flat: cells without a timing view: [lrange $boxes 0 9]"
}
record leaves $leaves

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's own nets first, then the partition's SPEF into each copy
step "parasitics"
read_spef $::env(FLAT_TOP_SPEF)

set paths [expr {[info exists ::env(FLAT_SPEF_PATHS)] ? $::env(FLAT_SPEF_PATHS) : $copies}]
set strays [lmap path $paths {expr {$path in $copies ? [continue] : $path}}]
if {[llength $strays]} {
  error "flat: no copy of $partition at SPEF path [join $strays {, }]"
}
foreach name $copies {
  if {$name ni $paths} {
    error "flat: copy $name gets no SPEF"
  }
}
foreach path $paths {
  read_spef -path $path $::env(FLAT_PARTITION_SPEF)
}

# A driver counts as unannotated only where its net has loads. Unused
# outputs, such as the carry of a full adder, have no net and no wire.
step "annotation"
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counts 0
set names {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr counts
  } elseif {$line ne "" && [llength $line] == 1} {
    lappend names $line
  }
}
if {$counts != 2} {
  error "flat: the annotation report has no driver counts"
}
set drivers [concat [get_pins -quiet $names] [get_ports -quiet $names] \
  [get_pins -quiet [lmap name $names {string map {[ \\[ ] \\]} $name}]]]
set looked_up [lsort -unique [lmap driver $drivers {get_full_name $driver}]]
if {[llength $looked_up] < [llength [lsort -unique $names]]} {
  error "flat: [llength $looked_up] of [llength [lsort -unique $names]] unannotated drivers found by name"
}
set missing {}
foreach net [get_nets -quiet -of_objects $drivers] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing [get_full_name $net]
  }
}
set missing [lsort -unique $missing]
record unannotated [llength $missing] [llength $names] {*}[lrange $missing 0 4]
set annotation_limit $::env(FLAT_UNANNOTATED_LIMIT)
if {[llength $missing] > $annotation_limit} {
  error "flat: [llength $missing] loaded nets without parasitics, $annotation_limit allowed: [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated through the built trees of both levels, so port
# budgets count from the mean arrival at every register on the clock.
step "constraints"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The functional constraints take the grade's period and budgets. The test
# modes have no grade, and the session's environment names it for them.
if {[info exists ::rif_grade]} {
  record grade $::rif_grade
} elseif {[info exists ::env(RIF_GRADE)]} {
  record grade $::env(RIF_GRADE)
} else {
  record grade none
}

# The SRAMs have a typical view only. The partition's own constraints give
# them twice the cell derate, and the top's constraints never see them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc first_number {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "flat: cannot read '$command': $text"
  }
  return $value
}

step "slack"
set wns  [first_number {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set hold [first_number {report_worst_slack -min -digits 2} {worst slack min (\S+)}]
set tns  [first_number {report_tns -digits 2} {tns max (\S+)}]
record setup $wns $tns
record hold  $hold

proc failing {side} {
  return [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
}
record failing [failing max] [failing min]

# The worst path of a side, recorded and written out with its neighbours
proc worst_path {key side report args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 {*}$args]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input} -digits 1 {*}$args > $report
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    record $key none
    return
  }
  record $key [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

step "worst paths"
worst_path worst_setup max $out/setup.rpt
worst_path worst_hold  min $out/hold.rpt

# A path crosses a partition boundary where it passes a pin of a copy
step "boundary paths"
set boundary [get_pins -of_objects $copy_cells]
worst_path boundary_setup max $out/boundary_setup.rpt -through $boundary
worst_path boundary_hold  min $out/boundary_hold.rpt -through $boundary

# The top's own paths end at a register, a clock gate or an output of the
# top. With the boundary paths they are every path that is not wholly inside
# a partition. The register data pins leave out the clock gates' enables.
step "top paths"
set top_ends [get_ports -quiet [all_outputs]]
foreach pin [all_registers -data_pins] {
  if {[level_of [get_full_name $pin]] eq "top"} {
    lappend top_ends $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[level_of [get_full_name $cell]] eq "top"} {
    lappend top_ends {*}[get_pins -of_objects $cell -filter "direction == input && name != CLK"]
  }
}
worst_path top_setup max $out/top_setup.rpt -to $top_ends

# The worst setup path through each group of partition pins, which the
# derivation of the partition's budgets reads (specification, section 10.2)
step "pin groups"
set pin_groups {
  hdr_in     {hdr_valid hdr_data[*]}
  hdr_ready  {hdr_ready}
  result_out {vrd_valid vrd_data[*] cpl_valid cpl_data[*]}
  ready_in   {vrd_ready cpl_ready}
  strip_in   {bc_valid bc_data[*]}
  strip_out  {ev_valid ev_data[*] init_done}
  reset_in   {rst_n}
}
foreach {group names} $pin_groups {
  set pins {}
  foreach copy $copies {
    foreach name $names {
      lappend pins {*}[get_pins -quiet $copy/$name]
    }
  }
  if {[llength $pins] == 0} {
    error "flat: no partition pins in group $group"
  }
  worst_path pin_setup_$group max $out/pin_setup_$group.rpt -through $pins
}

# scan_en is timed only where a mode leaves it free, as capture does
step "scan_en paths"
worst_path scan_en_setup max $out/scan_en_setup.rpt -from [get_ports scan_en]
worst_path scan_en_hold  min $out/scan_en_hold.rpt -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The latency of each flop's rising clock edge, midway between its early and
# late arrival, grouped by level. SRAMs and clock gates are no tree sinks.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Port registers take or give data straight at a port of the top. A reset
# synchronizer, which the reset reaches at its asynchronous pin, is none.
step "port registers"
set port_registers {}
foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  if {![regexp {/(RESETN|SETN)$} $pin]} {
    dict set port_registers [file dirname $pin] 1
  }
}
foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [file dirname [get_full_name [get_property $end startpoint]]] 1
}

step "clock arrivals"
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  dict set srams [get_full_name $cell] 1
}
# The constraints leave variables of their own, such as clock(), behind
foreach clock_object [all_clocks] {
  set name [get_name $clock_object]
  with_output_to_variable text [list report_clock_properties $name]
  if {![regexp "(?n)^\\s*$name\\s+(\\S+)\\s+(\\S+)\\s" $text -> period edge]} {
    error "flat: cannot read the waveform of $name: $text"
  }
  set latencies {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set inst [file dirname [get_full_name $pin]]
    if {[dict exists $srams $inst]} {
      continue
    }
    set time [arrival $pin $name]
    if {$time ne ""} {
      dict set latencies $inst [expr {$time - $edge}]
    }
  }
  if {[dict size $latencies] == 0} {
    continue
  }

  set by_level {}
  dict for {inst time} $latencies {
    dict lappend by_level [level_of $inst] $time
  }
  dict for {level times} $by_level {
    record clock $name $level [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.1f [tcl::mathfunc::max {*}$times]]
  }

  set all [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  record clock_mean $name [format %.1f $mean] [format %.1f $period] [llength $all]

  set worst_off -1
  set worst_inst ""
  set count 0
  dict for {inst time} $latencies {
    if {[dict exists $port_registers $inst]} {
      incr count
      set off [expr {abs($time - $mean)}]
      if {$off > $worst_off} {
        set worst_off $off
        set worst_inst $inst
      }
    }
  }
  if {$count} {
    record port_skew $name [format %.1f $worst_off] $count $worst_inst
  }
}

record done
close $summary
puts "flat: $mode $corner done"
