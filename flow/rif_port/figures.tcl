# ============================================================================
# figures.tcl : port partition figures of one corner
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set out    $::env(FIGURES_OUT)

load_stage $source [list $corner]
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
extract_wires [file join $::work figures_$corner.spef]

set figures [dict create]
proc figure {name value} {
  dict set ::figures $name $value
}

# ----------------------------------------------------------------------------
# Area and thresholds
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and SRAMs over the core, fill left out
set cells [cell_figures]
foreach name {cells taps macros cell_area_um2 macro_area_um2 utilization lvt_pct rvt_pct slvt_pct} {
  figure $name [dict get $cells $name]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion delay is the clock arrival at each register from the core_clk
# port. The SRAMs are left out, since they are clocked ahead on purpose.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_spread {pins} {
  set low 1e9
  set high -1e9
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  list $low [expr {$total / max([llength $pins], 1)}] $high
}

set registers [register_clock_pins]
lassign [arrival_spread $registers] low mean high
figure registers          [llength $registers]
figure insertion_min_ps   [format %.1f $low]
figure insertion_mean_ps  [format %.1f $mean]
figure insertion_max_ps   [format %.1f $high]
figure clock_skew_ps      [format %.1f [expr {$high - $low}]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that capture from an input port or launch to an output port,
# and how far their clock arrivals lie from the mean of all registers. The
# scan outputs are false paths in this mode, so their lockup latches are
# left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk scan_clk}} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set instance [get_property $pin instance]
  if {[regexp {^(SDF|DFF)} [get_property $instance ref_name]]} {
    dict set port_registers [get_full_name $instance] 1
  }
}
set port_pins {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin]} {
    lappend port_pins $pin
  }
}
set worst 0.0
set worst_pin ""
foreach pin $port_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin [get_full_name $pin]
  }
}
figure port_registers     [llength $port_pins]
figure port_skew_ps       [format %.1f $worst]
figure port_skew_pin      $worst_pin

# ----------------------------------------------------------------------------
# Slack of both modes
# ----------------------------------------------------------------------------
figure func_setup_ps [format %.1f [sta::worst_slack -max]]
figure func_hold_ps  [format %.1f [sta::worst_slack -min]]

# The worst setup slack from each group of inputs and to each group of
# outputs, against which flat timing gives the top's share of each budget
# (specification, section 10.2)
foreach {group names side} {
  hdr_in     {hdr_valid hdr_data[*]}                      -from
  hdr_ready  {hdr_ready}                                  -to
  result_out {vrd_valid vrd_data[*] cpl_valid cpl_data[*]} -to
  ready_in   {vrd_ready cpl_ready}                        -from
  strip_in   {bc_valid bc_data[*]}                        -from
  strip_out  {ev_valid ev_data[*] init_done}              -to
  reset_in   {rst_n}                                      -from
} {
  set ends [find_timing_paths -path_delay max $side [get_ports $names] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "figures: no setup path of group $group"
  }
  figure port_setup_${group}_ps [format %.1f [get_property [lindex $ends 0] slack]]
}

set_mode shift
read_sdc $::shift_sdc
set_propagated_clock [all_clocks]
figure shift_setup_ps [format %.1f [sta::worst_slack -max]]
figure shift_hold_ps  [format %.1f [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set handle [open $out.tmp w]
dict for {name value} $figures {
  puts $handle [format "%-4s %-20s %s" $corner $name $value]
}
close $handle
file rename -force $out.tmp $out
puts "flow: figures of $source at $corner"
