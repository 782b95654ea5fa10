# ============================================================================
# clock.tcl : top clock trees in every mode and repair after them
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/lib/report.tcl

load_scenes 3_place {func} $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_clock

# ----------------------------------------------------------------------------
# Functional trees
# ----------------------------------------------------------------------------
# The partitions' clock pins are sinks of the core tree. The builder counts
# the latency that their timing views give behind each pin, so the strip's
# registers are clocked with the partitions' own. The ring tree drives only
# the ring node and the ring side of the update engine.
set_mode func_$::setup_corner
clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -max_skew $::clock_builder_skew

# Port budgets count from the built tree from here on
set ::clock_tree_built 1
read_scenes_again

# ----------------------------------------------------------------------------
# Shift trees
# ----------------------------------------------------------------------------
# scan_clk0 to scan_clk3 each reach the scan clock pins of one pair of
# partitions. scan_clk4 reaches the clock muxes of the core and ring trees,
# and its tree is balanced through them, so that the ring registers shift
# with the strip's although their functional tree is far shorter.
add_mode shift $::corners
set_mode shift_$::setup_corner
clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -clk_nets $::shift_clock_ports
add_mode capture $::corners
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair in every mode
# ----------------------------------------------------------------------------
# Hold waits for the ECO stage's extracted wires and balanced trees
repair_timing -setup -setup_margin $::cts_setup_margin
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach mode $::flow_modes {
  set_mode ${mode}_$::setup_corner
  report_clock_skew -scenes ${mode}_$::setup_corner
  report_clock_latency -scenes ${mode}_$::setup_corner > [stage_path 4_cts $mode.latency.rpt]
  set_mode ${mode}_$::hold_corner
  report_clock_skew -hold -scenes ${mode}_$::hold_corner
}
report_top_timing 4_cts

flow_hook clock_end
save_stage 4_cts
save_netlist 4_cts
