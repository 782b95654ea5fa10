# ============================================================================
# route.tcl : port partition routing, fill and routed timing
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 4_cts [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
read_modes [list $::setup_corner $::hold_corner]
defer_input_hold
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_route

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
global_route -congestion_report_file [stage_path 5_route congestion.rpt]

estimate_parasitics -global_routing
unset_dont_use $::slvt_cells
set_dont_use $::sequential_dont_use
repair_timing -setup -setup_margin $::route_setup_margin
set_dont_use $::dont_use
repair_hold $::cts_hold_margin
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
report_stage_timing 5_route
