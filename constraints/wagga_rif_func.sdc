# ============================================================================
# wagga_rif_func.sdc : functional mode of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The grade sets the core period and the core-clock port budgets
source [file join [file dirname [info script]] grade.tcl]

create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock muxes pass core_clk and ring_clk, and every
# scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the shift clocks and scan inputs low in functional mode
set_case_analysis 0 [get_ports {scan_clk* scan_in[*]}]

source [file join [file dirname [info script]] wagga_rif_common.sdc]

# ----------------------------------------------------------------------------
# Header, verdict and completion streams
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set hdr_in    [get_ports {hdr*_valid hdr*_data[*]}]
set hdr_out   [get_ports {hdr*_ready}]
set result_out [get_ports {vrd*_valid vrd*_data[*] cpl*_valid cpl*_data[*]}]
set result_in [get_ports {vrd*_ready cpl*_ready}]

set_input_delay  {*}$core -max $::top_header_in $hdr_in
set_input_delay  {*}$core -min 0   $hdr_in
set_output_delay {*}$core -max $::top_header_out $hdr_out
set_output_delay {*}$core -min 0   $hdr_out

set_output_delay {*}$core -max $::top_result_out $result_out
set_output_delay {*}$core -min 0   $result_out
set_input_delay  {*}$core -max $::top_result_in $result_in
set_input_delay  {*}$core -min 0   $result_in

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring -max 2200 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 2200 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain k of each even port runs straight on into chain k of the next port.
# The hop carries data only while scan_en is 1, which this mode holds at 0,
# and the partitions' views know nothing of scan_en. The equivalence proof
# of each level, run with scan_en at 0, shows that the hop reaches no
# register's next state.
# Flat, the partitions' scan pins are hierarchical pins and no endpoint, so
# the path is named through both ends of the hop.
set_false_path -through [get_pins u_port*/scan_out*] -through [get_pins u_port*/scan_in*]

# Every chain ends at scan_out through a lockup latch, which this mode clocks
# too. scan_en is held low, so the tester takes nothing from these outputs.
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Some chains pass between a core register and a ring register. scan_en is
# held low, so no register takes its scan input, but the scan inputs are
# still checked, and at 1.2 GHz the edges of the two clocks come within 8 ps
# of each other. These hops are bounded like the other crossings, by one
# core period without clock latency, and their setup and hold are checked in
# shift. A false path here would leave the crossing without a bound.
foreach {launch capture} {core_clk ring_clk ring_clk core_clk} {
  set scan_inputs {}
  foreach cell [all_registers -clock $capture -cells -edge_triggered] {
    lappend scan_inputs {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
  }
  if {[llength $scan_inputs]} {
    set_max_delay $::core_period -ignore_clock_latency -from [get_clocks $launch] -to $scan_inputs
    set_false_path -hold -from [get_clocks $launch] -to $scan_inputs
  }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_sync [get_cells {u_core_reset_sync.* u_ring_reset_sync.*}]

# Both resets are asynchronous at the pins and enter only their reset
# synchronizers, which clear at once and release on their own clock. The
# bound keeps the release wires short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync

# Hold has no meaning for a pin that no clock launches
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync

# ----------------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------------
# Synthesis reads these lines while the strip units are still modules of
# their own (UNIT/CELL), and the layout with flat names (UNIT.CELL).
set in [expr {[llength [get_cells -quiet u_update_core]] ? "/" : "."}]

# The commit and request toggles enter two-flop synchronizers, and the ring
# reset enters the core's reset synchronizer. The data that go with a toggle
# are held from the toggle until the acknowledge returns, so they are sampled
# only while stable. Each crossing is bounded to one core period so that the
# bits of one word arrive within a cycle of each other.
set ring_to_core_first [get_cells "u_update_core${in}u_commit_sync.meta* u_core_access${in}u_request_sync.meta* u_core_reset_cross.u_remote_sync.*"]
set ring_held [get_cells "u_update_ring${in}commit_data* u_update_ring${in}commit_ports* u_ring_node${in}request_write* u_ring_node${in}request_address* u_ring_node${in}request_data*"]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_first
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_first
set_max_delay $::core_period -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Core to ring crossings
# ----------------------------------------------------------------------------
# The answer and acknowledge toggles, the tables-ready level and the core
# reset enter synchronizers in the ring domain. The answer data are held
# until the next request, which waits for the answer toggle.
set core_to_ring_first [get_cells "u_ring_node${in}u_answer_sync.meta* u_update_ring${in}u_sync.meta* u_ring_reset_cross.u_remote_sync.*"]
set core_held [get_cells "u_core_access${in}answer_data*"]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring_first
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_first
set_max_delay $::core_period -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
