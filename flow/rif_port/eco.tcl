# ============================================================================
# eco.tcl : port partition changes on the routed database
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 5_route [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
read_both_modes [list $::setup_corner $::hold_corner]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells of the routed database stay where they are, so that only what the
# change adds is placed and only the nets it touches are routed again
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Shift clock port buffer
# ----------------------------------------------------------------------------
# The clock builder leaves scan_clk alone, because the functional mode holds
# it low, so its port met the clock entry with no buffer between. A buffer
# is put right inside the pin.
set port      [$block findBTerm $::scan_clock]
set port_net  [$port getNet]
set port_box  [$port getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set y [expr {[$port_box yMin] / double($dbu) - 2.0}]
insert_buffer -net [$port_net getName] -buffer_cell $::port_buffer -location [list $x $y] \
  -buffer_name scan_clock_port -net_name scan_clock_port

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# The port net now ends at the buffer, so its old wire goes
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_path 6_eco drc.rpt] -verbose 0
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 6_eco
save_netlist 6_eco

extract_wires [stage_path 6_eco spef]
report_stage_timing 6_eco
