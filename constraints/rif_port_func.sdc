# ============================================================================
# rif_port_func.sdc : port partition, functional mode
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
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

set header_in [get_ports {hdr_valid hdr_data[*]}]
set_input_delay  {*}$outside -max 420 $header_in
set_input_delay  {*}$outside -min 0   $header_in
set_output_delay {*}$outside -max 360 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0   [get_ports hdr_ready]

# ----------------------------------------------------------------------------
# Verdict and completion outputs (north edge)
# ----------------------------------------------------------------------------
set verdict_out [get_ports {vrd_valid vrd_data[*] cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max 520 $verdict_out
set_output_delay {*}$outside -min 0   $verdict_out

set verdict_ready [get_ports {vrd_ready cpl_ready}]
set_input_delay {*}$outside -max 520 $verdict_ready
set_input_delay {*}$outside -min 0   $verdict_ready

# ----------------------------------------------------------------------------
# Top strip: broadcast, events, reset (north edge)
# ----------------------------------------------------------------------------
set strip_in [get_ports {bc_valid bc_data[*]}]
set_input_delay {*}$outside -max 450 $strip_in
set_input_delay {*}$outside -min 0   $strip_in

set strip_out [get_ports {ev_valid ev_data[*] init_done}]
set_output_delay {*}$outside -max 450 $strip_out
set_output_delay {*}$outside -min 0   $strip_out

# rst_n comes from a register in the slice right above the partition, and
# it gates the ready and valid outputs, so its budget is kept short
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# scan_en is held low in this mode, so the next partition's first scan flop
# never captures what the lockup latch passes to scan_out
set_false_path -to [get_ports {scan_out[*]}]
