# ============================================================================
# wagga_rif_shift.sdc : scan shift mode of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Group g rises at 2g ns, so that the five groups never switch together.
for {set group 0} {$group < 5} {incr group} {
    set rise [expr {2000 * $group}]
    create_clock -name scan_clk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk$group]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold  8   [get_clocks scan_clk*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the clock muxes pass the shift clocks, and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while it shifts
set_case_analysis 0 [get_ports {core_clk ring_clk}]

source [file join [file dirname [info script]] wagga_rif_common.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 4g to 4g+3 run through ports 2g and 2g+1 on scan_clk<g>, and chains
# 16 to 19 through the top's own registers on scan_clk4.
source /opt/signoff/sdc.tcl

# The tester changes every input 2 ns after the rising edge of its group's
# shift clock and strobes every output in the last 2 ns before the next one.
# A pair's registers see their clock about 0.7 ns after the edge at the pin,
# so an input that changed with the edge would miss hold by that much.
for {set group 0} {$group < 5} {incr group} {
    set clock($group) [at_mean_arrival scan_clk$group]
    set chains {}
    for {set k 0} {$k < 4} {incr k} { lappend chains [expr {4 * $group + $k}] }
    set scan_in  [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set scan_out [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    set_input_delay  {*}$clock($group) -max 2000 $scan_in
    set_input_delay  {*}$clock($group) -min 2000 $scan_in
    set_output_delay {*}$clock($group) -max 2000 $scan_out
    set_output_delay {*}$clock($group) -min 0    $scan_out
}

# ----------------------------------------------------------------------------
# Header, verdict, completion and ring streams
# ----------------------------------------------------------------------------
# In shift mode the tester drives and strobes every functional pin as it does
# the scan pins, against the shift clock of the group that owns the pin: each
# port's streams on its partition pair's clock, the ring on the top's clock.
proc shift_port_budget {clock ports_in ports_out} {
    set_input_delay  {*}$clock -max 2000 $ports_in
    set_input_delay  {*}$clock -min 2000 $ports_in
    set_output_delay {*}$clock -max 2000 $ports_out
    set_output_delay {*}$clock -min 0    $ports_out
}
for {set port 0} {$port < 8} {incr port} {
    set group [expr {$port / 2}]
    shift_port_budget $clock($group) \
        [get_ports [list hdr${port}_valid hdr${port}_data\[*\] vrd${port}_ready cpl${port}_ready]] \
        [get_ports [list hdr${port}_ready vrd${port}_valid vrd${port}_data\[*\] cpl${port}_valid cpl${port}_data\[*\]]]
}
shift_port_budget $clock(4) \
    [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}] \
    [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Each slice's port reset register sits on scan_clk4 and, in shift, holds
# shift data. It reaches its port's ready and valid pins only through the
# partition's reset gate (hdr_ready = ready_q & rst_n, and likewise vrd_valid
# and cpl_valid), so those pins change 8 ns into the cycle, where the 2 ns
# strobe of pair 0 lies. The tester masks every functional output while it
# shifts and compares only scan_out, so no path from scan_clk4 to these pins
# is timed in this mode. Paths from the pair's own registers stay timed.
set gated_outputs [get_ports {hdr*_ready vrd*_valid cpl*_valid}]
set_false_path -from [get_clocks scan_clk4] -to $gated_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter only their reset
# synchronizers, which clear at once and release on their own clock. The
# bound keeps the release wires short; hold has no meaning without a clock.
set reset_sync [get_cells {u_core_reset_sync.* u_ring_reset_sync.*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync
