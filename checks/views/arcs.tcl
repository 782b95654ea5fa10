# ============================================================================
# arcs.tcl : flat port timing for the timing model comparison
# ============================================================================

set level      $::env(ARCS_LEVEL)
set mode       $::env(ARCS_MODE)
set corner     $::env(ARCS_CORNER)
set kit        $::env(ARCS_KIT)
set conditions $::env(ARCS_CONDITIONS)
set out        $::env(ARCS_OUT)
set partition  rif_port
set sdc        constraints/${level}_$mode.sdc

set inputs [list $conditions $::env(ARCS_PORT_NETLIST) $::env(ARCS_PORT_SPEF) $sdc]
if {$level ne $partition} {
  lappend inputs $::env(ARCS_TOP_NETLIST) $::env(ARCS_TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "arcs: cannot read $path"
  }
}
source $conditions

proc step {name} {
  puts "arcs: [clock format [clock seconds] -format %T] $name"
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
step "netlists"
read_lef $kit/lef/asap7_tech_1x.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_$vt.lef
}
read_lef $kit/lef/fakeram_256x128.lef
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $kit/lib/${group}_${vt}_$corner.lib
  }
}
read_liberty $kit/lib/fakeram_256x128.lib

read_verilog $::env(ARCS_PORT_NETLIST)
if {$level eq $partition} {
  link_design $partition
  read_spef $::env(ARCS_PORT_SPEF)
} else {
  read_verilog $::env(ARCS_TOP_NETLIST)
  link_design -hier $level

  # Every copy of the partition gets its netlist and its SPEF
  set copies {}
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    if {$module eq $partition || [string match ${partition}_* $module]} {
      lappend copies [get_full_name $cell]
    }
  }
  if {[llength $copies] != 8} {
    error "arcs: [llength $copies] copies of $partition linked, 8 expected"
  }
  read_spef $::env(ARCS_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(ARCS_PORT_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written from constraints without the port driver and is
# read at the port with the clock at the clock pin, so the flat run takes
# the same constraints, a delay of 0 at each port and no clock uncertainty,
# which the timing of the level above adds on top of the model.
step "constraints"
set ::timing_views 1
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints do not see the SRAMs, which the partition's own
# constraints derate twice over for their typical-only view
if {$level ne $partition} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}
set_clock_uncertainty 0 [all_clocks]

# The constraints leave variables behind (the top's capture constraints an
# array named clock), so the names below keep clear of theirs
set periods {}
foreach {related slew} $clock_slews {
  set_input_transition $slew [get_ports $related]
  dict set periods $related [get_property [get_clocks $related] period]
}

# The constraints' port delays go, whichever clock they name, so that only
# the delays set below are timed
proc clear_delays {side} {
  set ports [expr {$side eq "input" ? [all_inputs] : [all_outputs]}]
  foreach clock [all_clocks] {
    unset_${side}_delay -clock $clock $ports
  }
  unset_${side}_delay $ports
}

proc class_of {port direction} {
  foreach entry $::classes {
    lassign $entry name class_direction clock pattern
    if {$direction eq $class_direction && [regexp $pattern $port]} {
      return [list $name $clock]
    }
  }
  return {}
}

proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

# A port that reaches the registers of several clocks is timed against the
# clock of its class alone, as the model holds an arc for each clock
proc single_clock {port clock direction} {
  set others {}
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock} {
      lappend others $other
    }
  }
  if {![llength $others]} {
    return
  }
  if {$direction eq "input"} {
    set_false_path -from $port -to $others
  } else {
    set_false_path -from $others -to $port
  }
}

set file [open $out.tmp w]
puts $file "# $level $mode $corner, flat port timing for checks/views/arcs.py"
dict for {related slew} $clock_slews {
  puts $file "clock_slew\t$related\t$slew"
  lassign [[get_clocks $related] waveform] rise fall
  puts $file "clock_edges\t$related\t[sta::time_sta_ui $rise]\t[sta::time_sta_ui $fall]"
}

proc record {port name direction clock condition} {
  set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {slack $port $property}]
  puts $::file [join [concat [list port [get_full_name $port] $name $direction $clock \
    [dict get $::periods $clock] $condition] $values] \t]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
step "inputs"
clear_delays output
set timed_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set found [class_of $name input]
  if {![llength $found]} {
    continue
  }
  lassign $found class related
  if {![dict exists $periods $related]} {
    error "arcs: $name is timed against $related, which the model has no arc of"
  }
  set slew [expr {[dict exists $data_slews $name] ? [dict get $data_slews $name] : $default_data_slew}]
  set_input_transition $slew $port
  set_input_delay 0 -clock $related $port
  single_clock $port $related input
  lappend timed_inputs [list $port $name $related $slew]
}
foreach entry $timed_inputs {
  lassign $entry port name related slew
  record $port [lindex [class_of $name input] 0] input $related $slew
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Only register paths reach the outputs once the input delays are gone. An
# output is timed at each load that one of its tables is read at.
step "outputs"
clear_delays input
set timed_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set found [class_of $name output]
  if {![llength $found]} {
    continue
  }
  lassign $found class related
  if {![dict exists $periods $related]} {
    error "arcs: $name is timed against $related, which the model has no arc of"
  }
  set_output_delay 0 -clock $related $port
  single_clock $port $related output
  set port_loads [expr {[dict exists $loads $name] ? [dict get $loads $name] : [list $default_load]}]
  lappend timed_outputs [list $port $name $related $port_loads]
}

set rounds [tcl::mathfunc::max {*}[lmap entry $timed_outputs {llength [lindex $entry 3]}]]
for {set round 0} {$round < $rounds} {incr round} {
  set measured {}
  foreach entry $timed_outputs {
    lassign $entry port name related port_loads
    if {$round < [llength $port_loads]} {
      set load [lindex $port_loads $round]
      set_load $load $port
      lappend measured [list $port $name $related $load]
    }
  }
  foreach entry $measured {
    lassign $entry port name related load
    record $port [lindex [class_of $name output] 0] output $related $load
  }
}

puts $file "done"
close $file
file rename -force $out.tmp $out
step "[llength $timed_inputs] inputs and [llength $timed_outputs] outputs of $level in $mode at $corner"
