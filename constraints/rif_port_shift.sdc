# ============================================================================
# rif_port_shift.sdc : port partition, scan shift mode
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
# The clock entry selects scan_clk while test_mode is high
set_case_analysis 1 [get_ports test_mode]

# The tester holds core_clk low while it shifts. The clock entry's consensus
# term still joins it to scan_clk, which the timer would take for a gating
# check.
set_case_analysis 0 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Derates and port environment
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rif_port_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan_en is timed as an input and not held high, so that the shift paths
# and the capture after the last shift edge are both checked at this clock
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 2000 $scan_in_ports
set_input_delay  {*}$outside -min 0    $scan_in_ports
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The top drives and samples these from registers on the same shift clock
set functional_in [get_ports {rst_n hdr_valid hdr_data[*] vrd_ready cpl_ready bc_valid bc_data[*]}]
set_input_delay {*}$outside -max 2000 $functional_in
set_input_delay {*}$outside -min 0    $functional_in

set functional_out [get_ports {hdr_ready vrd_valid vrd_data[*] cpl_valid cpl_data[*] ev_valid ev_data[*] init_done}]
set_output_delay {*}$outside -max 2000 $functional_out
set_output_delay {*}$outside -min 0    $functional_out
