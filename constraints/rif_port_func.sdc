# ============================================================================
# rif_port_func.sdc : port partition, functional mode
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# The grade sets the period and the maximum delays of the pins
source [file join [file dirname [info script]] grade.tcl]

create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock entry selects core_clk while test_mode is low
set_case_analysis 0 [get_ports test_mode]

# Registers load their functional data while scan_en is low
set_case_analysis 0 [get_ports scan_en]

# The shift clock is held low outside test. The clock entry's consensus term
# still joins it to core_clk, which the timer would take for a gating check.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Derates and port environment
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rif_port_common.sdc]

# ----------------------------------------------------------------------------
# Header input (south edge)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Minimum delays (specification, section 7.9). Each minimum input delay is
# the top's shortest path outside the partition at FF, counted from the
# strip's mean arrival, less the designed offset of the partition's mean
# arrival after the strip's (0 ps), less the bound on that offset (10 ps)
# and less the 8 ps hold margin that the top's repair keeps for the
# difference between the flow's extraction and sign-off's. Each minimum
# output delay is the top's shortest path from the pin to its capture, less
# that capture's hold time, less the same bound and margin. Toward the slice
# registers the margin is left out: rst_n reaches ev_valid through two
# gates, and that path would take the input's and the output's margins at
# once. The lag of a late capture register behind the strip's mean belongs
# to the top's tree, and the top repairs the hold that it costs, its margin
# included. Builds b10 and b11 took rst_n's budget from release 1.1's path
# (34.0 ps, budget 15 ps); the partition then padded rst_n on its pin net
# with 90 ps of delay cells at SS, which cut ev_valid's setup slack to
# +25.7 ps. The present structure's routed top gives 45.6 ps.
# The shortest input paths were measured on the routed top of the present
# clock structure (build b10, stage 6_eco, func at FF) and the output paths
# on release 1.1's routed top (build r5, stage 5_route, func at FF), each
# rounded down:
#   hdr_valid, hdr_data   port buffer and wire             15.5 ps -> -3
#   vrd_ready, cpl_ready  port buffer and wire             18.7 ps -> 0
#   bc_valid, bc_data     broadcast register and wire      51.9 ps -> 33
#   rst_n                 slice reset register and wire    45.6 ps -> 27
#   hdr_ready, vrd_*, cpl_* to output ports                16.2 ps -> -2
#   ev_*, init_done to slice registers: 0.8 ps of wire less
#                         5.3 ps of hold, no margin         -4.5 ps -> -15
set min_header_in   -3
set min_ready_in    0
set min_strip_in    33
set min_reset_in    27
set min_port_out    -2
set min_strip_out   -15

set header_in [get_ports {hdr_valid hdr_data[*]}]
set_input_delay  {*}$outside -max $::port_header_in $header_in
set_input_delay  {*}$outside -min $min_header_in $header_in
set_output_delay {*}$outside -max $::port_header_out [get_ports hdr_ready]
set_output_delay {*}$outside -min $min_port_out [get_ports hdr_ready]

# ----------------------------------------------------------------------------
# Verdict and completion outputs (north edge)
# ----------------------------------------------------------------------------
set verdict_out [get_ports {vrd_valid vrd_data[*] cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max $::port_result_out $verdict_out
set_output_delay {*}$outside -min $min_port_out $verdict_out

set verdict_ready [get_ports {vrd_ready cpl_ready}]
set_input_delay {*}$outside -max $::port_result_in $verdict_ready
set_input_delay {*}$outside -min $min_ready_in $verdict_ready

# ----------------------------------------------------------------------------
# Top strip: broadcast, events, reset (north edge)
# ----------------------------------------------------------------------------
set strip_in [get_ports {bc_valid bc_data[*]}]
set_input_delay {*}$outside -max $::port_strip_in $strip_in
set_input_delay {*}$outside -min $min_strip_in $strip_in

set strip_out [get_ports {ev_valid ev_data[*] init_done}]
set_output_delay {*}$outside -max $::port_strip_out $strip_out
set_output_delay {*}$outside -min $min_strip_out $strip_out

# rst_n comes from a register in the slice right above the partition, and
# it gates the ready and valid outputs, so its budget is kept short
set_input_delay {*}$outside -max $::port_reset_in [get_ports rst_n]
set_input_delay {*}$outside -min $min_reset_in [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $::port_scan [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $::port_scan [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# scan_en is held low in this mode, so the next partition's first scan flop
# never captures what the lockup latch passes to scan_out
set_false_path -to [get_ports {scan_out[*]}]
