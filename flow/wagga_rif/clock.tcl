# ============================================================================
# clock.tcl : top clock trees and repair after them
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl

load_stage 3_place [list $::setup_corner $::hold_corner]
read_liberty -corner $::setup_corner $::partition_lib
read_liberty -corner $::hold_corner  $::partition_fast
set_dont_use $::dont_use
read_sdc $::func_sdc
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_clock

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The partitions' clock pins are sinks of the core tree. The builder counts
# the latency that their timing views give behind each pin, so the strip's
# registers are clocked with the partitions' own.
clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -max_skew $::clock_max_skew

# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::cts_setup_margin
unset_dont_use $::hold_cells
repair_timing -hold  -hold_margin  $::cts_hold_margin
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -scenes $::setup_corner
report_clock_skew -hold -scenes $::hold_corner
report_clock_latency -scenes $::setup_corner > [stage_path 4_cts latency.rpt]
report_stage_timing 4_cts

flow_hook clock_end
save_stage 4_cts
