# ============================================================================
# route.tcl : top global and detailed routing, repair between them
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_scenes 4_cts $::modes $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_route

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
global_route -congestion_report_file [stage_path 5_route congestion.rpt]

estimate_parasitics -global_routing
set_mode func

# ----------------------------------------------------------------------------
# Strip tree against the partitions
# ----------------------------------------------------------------------------
# The tree builder balances the strip's registers with the partitions' own
# on placement estimates, and routed wires leave the strip's registers some
# 80 ps ahead, which costs hold buffers on every port into a partition. On
# global routes, the strip's mean late arrival is held to that of the
# partitions' registers (clock pin plus the latency that the view gives)
# by buffers after the core clock mux, one at a time.

# A clock mux's output is found from one of its registers, up through the
# tree's buffers and clock gates
proc clock_mux_net {clock} {
  set register [get_property [lindex [all_registers -clock $clock -edge_triggered -clock_pins] 0] instance]
  set net [[[[ord::get_db_block] findInst [get_full_name $register]] findITerm CLK] getNet]
  while {[regexp {^(BUF|ICG)} [[[[$net getFirstOutput] getInst] getMaster] getName] -> kind]} {
    set upstream [[$net getFirstOutput] getInst]
    set net [[$upstream findITerm [expr {$kind eq "BUF" ? "A" : "CLK"}]] getNet]
  }
  puts "clock: $clock tree root [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
  return $net
}

proc add_balance_buffer {net name} {
  set place [[[$net getFirstOutput] getInst] getLocation]
  insert_buffer -net [$net getName] -buffer_cell $::strip_balance_buffer \
    -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
    -buffer_name $name -net_name $name
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set core_root [clock_mux_net core_clk]
set gap [strip_tree_gap]
set added 0
while {$gap > $::strip_balance_step / 2 && $added < $::strip_balance_limit} {
  add_balance_buffer $core_root strip_balance
  incr added
  set gap [strip_tree_gap]
}
puts [format "clock: %d balance buffers after the core clock mux, %.1f ps left" $added $gap]

# In shift, scan_clk4 reaches the core and the ring registers through both
# muxes, which the tree builder balanced. The ring mux gets as many buffers,
# so that they stay balanced; ring_clk itself meets no other clock.
set ring_root [clock_mux_net ring_clk]
for {set ring_added 0} {$ring_added < $added} {incr ring_added} {
  add_balance_buffer $ring_root ring_balance
}
puts "clock: $ring_added balance buffers after the ring clock mux"

repair_timing -setup -setup_margin $::route_setup_margin
unset_dont_use $::hold_cells
repair_timing -hold  -hold_margin  $::cts_hold_margin
detailed_placement
global_connect
global_route -congestion_report_file [stage_path 5_route congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Fill waits for the final stage, so that an ECO on this database can place
# and route without taking fill out first
detailed_route -output_drc [stage_path 5_route drc.rpt] -verbose 0
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 5_route
save_netlist 5_route

extract_wires [stage_path 5_route spef]
report_top_timing 5_route
