# ============================================================================
# port_latency.tcl : clock latency at the top's port registers
# ============================================================================

set inputs $::env(LATENCY_INPUTS)
set kit    $::env(LATENCY_KIT)
set corner $::env(LATENCY_CORNER)
set out    $::env(LATENCY_OUT)

set top       wagga_rif
set partition rif_port
set ports     8

set top_netlist       $inputs/$top/$top.v
set top_spef          $inputs/$top/${top}_$corner.spef
set partition_netlist $inputs/$partition/$partition.v
set partition_spef    $inputs/$partition/${partition}_$corner.spef
foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef constraints/${top}_func.sdc] {
  if {![file readable $path]} {
    error "latency: cannot read $path"
  }
}

file mkdir [file dirname $out]
set report [open $out w]
proc record {args} {
  puts $::report [join $args \t]
  flush $::report
  puts "latency: [join $args { }]"
}
record corner $corner
record inputs $inputs

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $kit/lib/${group}_${vt}_$corner.lib
  }
}
read_liberty $kit/lib/fakeram_256x128.lib

read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top

set copies {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $partition || [string match ${partition}_* $module]} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != $ports} {
  error "latency: [llength $copies] copies of $partition linked, $ports expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_spef
set spef_copies [expr {[info exists ::env(LATENCY_SPEF_COPIES)] ? $::env(LATENCY_SPEF_COPIES) : $copies}]
foreach copy $spef_copies {
  read_spef -path $copy $partition_spef
}

# A latency over ideal wires reads short, so every driver with loads must
# have its parasitics. Unused outputs such as a full adder's carry have none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set names {}
set counts 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr counts
  } elseif {$line ne "" && [llength $line] == 1} {
    lappend names $line
  }
}
if {$counts != 2} {
  error "latency: the annotation report has no driver counts"
}
set drivers [concat [get_pins -quiet $names] [get_ports -quiet $names] \
  [get_pins -quiet [lmap name $names {string map {[ \\[ ] \\]} $name}]]]
set missing {}
foreach net [get_nets -quiet -of_objects $drivers] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing [get_full_name $net]
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  error "latency: [llength $missing] loaded nets without parasitics: [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The latency of a register is midway between the early and late arrival of
# its rising clock edge, as in the flat timing check
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    error "latency: no rising $clock arrival at $pin"
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "latency: cannot read the arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers and clock gates that take an input port or drive an output port.
# An output may have several registers behind it, so every path to it
# counts. A reset synchronizer, reached at its asynchronous pin, is none.
proc registers {direction ports} {
  set found [dict create]
  if {$direction eq "in"} {
    set paths [find_timing_paths -path_delay max -from $ports -group_path_count 1000000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -path_delay max -to $ports -group_path_count 1000000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_full_name [get_property $path $side]]
    if {[string first / $pin] < 0 || [regexp {/(RESETN|SETN)$} $pin]} {
      continue
    }
    dict set found [file dirname $pin] 1
  }
  return [dict keys $found]
}

# Figures are kept apart by kind (register or clock gate) and by level, since
# a partition's port registers and the strip's reset registers sit on
# different branches of the tree
proc measure {name clock direction ports} {
  set times [dict create]
  foreach inst [registers $direction $ports] {
    set clock_pins [get_pins -quiet $inst/CLK]
    if {[llength $clock_pins] == 0} {
      error "latency: $inst at $name has no clock pin"
    }
    set kind  [expr {[string match ICG* [get_property [get_cells $inst] ref_name]] ? "gate" : "register"}]
    set level [expr {[lsearch -exact $::copies [lindex [split $inst /] 0]] >= 0 ? "partition" : "top"}]
    dict lappend times [list $kind $level] [arrival $clock_pins $clock]
  }
  if {![dict exists $times {register partition}] && ![dict exists $times {register top}]} {
    error "latency: no register found for $name"
  }
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record latency $name {*}$key [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]]
  }
}

for {set port 0} {$port < $ports} {incr port} {
  measure hdr${port}_in core_clk in [get_ports [list hdr${port}_valid hdr${port}_data\[*\]]]
  measure hdr${port}_ready core_clk out [get_ports hdr${port}_ready]
  measure result${port}_in core_clk in [get_ports [list vrd${port}_ready cpl${port}_ready]]
  measure result${port}_out core_clk out [get_ports [list vrd${port}_valid vrd${port}_data\[*\] cpl${port}_valid cpl${port}_data\[*\]]]
}
measure ring_in ring_clk in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
measure ring_out ring_clk out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

record done
close $report
