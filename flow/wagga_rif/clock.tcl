# ============================================================================
# clock.tcl : top clock trees in every mode and repair after them
# ============================================================================

source flow/wagga_rif/setup.tcl
source flow/wagga_rif/trunks.tcl
source flow/lib/report.tcl

load_scenes 3_place {func} $::corners
set_routing_layers -signal $::signal_layers -clock $::clock_layers
flow_hook before_clock

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Both trunks are fixed before legalization (flow/wagga_rif/trunks.tcl).
set_mode func_$::setup_corner
set core_mux_net [clock_mux_net core_clk]
set ring_mux_net [clock_mux_net ring_clk]
build_partition_trunk
set strip_taps [build_strip_trunk $core_mux_net]
# ring_clk meets only its clock mux, and no tree is built from its port
# now that the builder works on the local trees alone, so a buffer at the
# port keeps the port off the mux (release run r7 failed port_buffers)
insert_buffer -net ring_clk -buffer_cell $::trunk_buffer -buffer_name ring_clk_port -net_name ring_clk_port
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# The builder works behind every clock gate and every tap's free buffer
# first, then below the strip's taps and behind the ring clock mux, and
# leaves both trunks as they are. The second pass counts the latency of the
# trees behind the gates and free buffers, which stand by then.
set gated_nets [lmap net [concat [gated_clock_nets] $::free_nets] { $net getName }]
puts "clock: trees behind [llength $gated_nets] clock gates and free buffers"
clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -max_skew $::clock_builder_skew \
  -clk_nets $gated_nets
set local_nets [lmap net [concat $strip_taps [list $ring_mux_net]] { $net getName }]
puts "clock: local trees on [llength $local_nets] nets"
clock_tree_synthesis \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -max_skew $::clock_builder_skew \
  -clk_nets $local_nets
estimate_parasitics -placement
report_trunk_arrivals local

# The taps' local trees differ in latency, and the centre's tap stands
# beside the root. Each tap is brought to the latest on placement
# estimates, by whole buffers at its input in two rounds and then by the
# size of its buffer; the ECO stage balances again on extracted wires.
balance_taps $strip_taps func_$::setup_corner tap_balance \
  $::balance_buffer $::tap_balance_first_step $::tap_sizes
report_trunk_arrivals balanced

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
