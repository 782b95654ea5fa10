# ============================================================================
# place.tcl : port partition placement, scan stitching and repair
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

load_stage 2_pdn
set_dont_use $::dont_use
read_sdc $::func_sdc
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_place

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::place_density \
  -pad_left $::place_pad -pad_right $::place_pad

place_pins \
  -hor_layers   $::pin_hor_layers \
  -ver_layers   $::pin_ver_layers \
  -min_distance $::pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch [stage_path scan_chains txt]
global_connect
global_placement -incremental -timing_driven -routability_driven -density $::place_density \
  -pad_left $::place_pad -pad_right $::place_pad

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. The functional constraints
# hold scan_en low, so buffer_ports passes over it and it is buffered by
# hand, ahead of the tree that repair builds on it.
buffer_ports -inputs -outputs -buffer_cell $::port_buffer
set scan_enable_net [[[ord::get_db_block] findBTerm $::scan_enable] getNet]
insert_buffer -net [$scan_enable_net getName] -buffer_cell $::port_buffer \
  -buffer_name scan_enable_port -net_name scan_enable_port

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::place_setup_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
save_netlist 3_place
