# ============================================================================
# rif_port_capture.sdc : port partition, capture cycle of a scan pattern
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock entry selects scan_clk while test_mode is high. scan_en is low
# through the capture cycle and is left free, so that its own paths can be
# bounded below.
set_case_analysis 1 [get_ports test_mode]

# The tester holds core_clk low in test. The clock entry's consensus term
# still joins it to scan_clk, which the timer would take for a gating check.
set_case_analysis 0 [get_ports core_clk]

source [file join [file dirname [info script]] rif_port_common.sdc]

# ----------------------------------------------------------------------------
# Header, verdict and completion streams
# ----------------------------------------------------------------------------
# The tester drives and strobes these pins as in shift, 2 ns after the
# pair's edge and in the last 2 ns before the next one
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set tester_in  [get_ports {hdr_valid hdr_data[*] vrd_ready cpl_ready scan_in[*]}]
set tester_out [get_ports {hdr_ready vrd_valid vrd_data[*] cpl_valid cpl_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max 2000 $tester_in
set_input_delay  {*}$outside -min 0    $tester_in
set_output_delay {*}$outside -max 2000 $tester_out
set_output_delay {*}$outside -min 0    $tester_out

# ----------------------------------------------------------------------------
# Top strip: broadcast, events, reset
# ----------------------------------------------------------------------------
# The strip's registers capture on scan_clk4 at 8 ns. Pair 0, clocked at
# 0 ns, takes their loaded value 2 ns later, which leaves 1.2 ns at the
# partition's pins, and pair 3, clocked at 6 ns, must reach them within
# 2 ns, which leaves the partition 1.2 ns as well.
set strip_in  [get_ports {rst_n bc_valid bc_data[*]}]
set strip_out [get_ports {ev_valid ev_data[*] init_done}]
set_input_delay  {*}$outside -max 8800 $strip_in
set_input_delay  {*}$outside -min 0    $strip_in
set_output_delay {*}$outside -max 8800 $strip_out
set_output_delay {*}$outside -min 0    $strip_out

# rst_n reaches hdr_ready, vrd_valid, cpl_valid and ev_valid through the
# reset gate alone, and the budgets above, both counted from this pair's
# edge, cannot hold such an arc. The top times it through the view's arc
# instead: ev_valid returns to the strip's own clock with a full period,
# pair 0 masks its three stream outputs, and pairs 1 to 3 have 1.5 ns or
# more before their strobe.
set_false_path -from [get_ports rst_n] -to [get_ports {hdr_ready vrd_valid cpl_valid ev_valid}]

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------
# The top bounds scan_en to 11.7 ns from its own last edge at the pin: 2 ns
# to the start of the idle period, then 10 ns less 300 ps of tester skew.
# Half of the 9.7 ns goes to the top's wires, so scan_en arrives here by
# 6.85 ns and must settle at every scan flop, clock gate and SRAM enable
# within the other half. Like the top's bound it counts from the edge at the
# pin, with no reference register. It changes no sooner than 2 ns after the
# top's edge, which follows this pair's, and its hold check against this
# clock stays.
set_input_delay -clock scan_clk -max 6850 [get_ports scan_en]
set_input_delay -clock scan_clk -min 2000 [get_ports scan_en]
set_max_delay 11700 -ignore_clock_latency -from [get_ports scan_en]
