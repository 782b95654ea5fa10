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
set_mode func_$::setup_corner

# Hold waits for the ECO stage's extracted wires, since global routes read
# the clock up to 90 ps late and would pad paths that meet hold
unset_dont_use $::slvt_cells
set_dont_use $::sequential_dont_use
repair_timing -setup -setup_margin $::route_setup_margin
set_dont_use $::dont_use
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
