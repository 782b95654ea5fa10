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
