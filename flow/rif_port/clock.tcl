# ============================================================================
# clock.tcl : port partition clock tree and repair after it
# ============================================================================

source flow/rif_port/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl

load_stage 3_place [list $::setup_corner $::hold_corner]
set_dont_use $::dont_use
read_sdc $::func_sdc
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_clock

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
set srams [macro_insts $::sram_master]
set clock_root [detach_macro_clocks $srams clk]

clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -max_skew $::clock_max_skew

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

attach_macro_clocks $srams clk $clock_root $::sram_clock_advance \
  $::sram_clock_buffer $::sram_buffer_delay $::clock_wire_delay
global_connect
detailed_placement
estimate_parasitics -placement
report_macro_clock_advance $srams clk

# ----------------------------------------------------------------------------
# Repair in every mode
# ----------------------------------------------------------------------------
# Test paths get their hold repair here, on the same tree as the functional
# ones: scan_clk enters at the clock entry and shares every buffer below it.
read_modes [list $::setup_corner $::hold_corner]
defer_input_hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $::cts_setup_margin
repair_hold $::cts_hold_margin
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_macro_clock_advance $srams clk
set_mode func_$::setup_corner
report_clock_skew -scenes func_$::setup_corner
set_mode func_$::hold_corner
report_clock_skew -hold -scenes func_$::hold_corner
report_stage_timing 4_cts
save_stage 4_cts
save_netlist 4_cts
