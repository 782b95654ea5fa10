# ============================================================================
# route.tcl : port partition routing, fill and routed timing
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 4_cts [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_route

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
global_route -congestion_report_file [stage_path 5_route congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::route_setup_margin
unset_dont_use $::hold_cells
repair_timing -hold  -hold_margin  $::cts_hold_margin
detailed_placement
global_connect
global_route -congestion_report_file [stage_path 5_route congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_path 5_route drc.rpt] -verbose 0
filler_placement $::fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
save_stage 5_route
save_netlist 5_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
report_stage_timing 5_route
