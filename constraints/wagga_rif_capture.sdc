# ============================================================================
# wagga_rif_capture.sdc : capture cycle of a scan pattern at the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The capture edges keep the shift stagger: group g rises at 2g ns.
for {set group 0} {$group < 5} {incr group} {
    set rise [expr {2000 * $group}]
    create_clock -name scan_clk$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk$group]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold  8   [get_clocks scan_clk*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock muxes pass the shift clocks. scan_en is low through the capture
# cycle and is left free here, so that its own paths can be bounded below.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the functional clocks low in test
set_case_analysis 0 [get_ports {core_clk ring_clk}]

source [file join [file dirname [info script]] wagga_rif_common.sdc]

# ----------------------------------------------------------------------------
# Tester edges
# ----------------------------------------------------------------------------
# As in shift, the tester changes every input 2 ns after the rising edge of
# the group that owns it and strobes every output in the last 2 ns before
# that group's next edge.
source /opt/signoff/sdc.tcl

proc tester_budget {clock ports_in ports_out} {
    set_input_delay  {*}$clock -max 2000 $ports_in
    set_input_delay  {*}$clock -min 2000 $ports_in
    set_output_delay {*}$clock -max 2000 $ports_out
    set_output_delay {*}$clock -min 0    $ports_out
}

# The partitions are macros at this level, so at_mean_arrival finds no
# register of pairs 0 to 3 and leaves their budgets at the clock pin. The
# pin is named as their reference, because sign-off would otherwise count
# every budget of a pair from the strip's registers, which launch the gated
# outputs of pairs 1 to 3 below. Flat timing finds the pairs' registers and
# keeps their mean arrival.
for {set group 0} {$group < 5} {incr group} {
    set clock($group) [at_mean_arrival scan_clk$group]
    if {$group < 4 && "-reference_pin" ni $clock($group)} {
        lappend clock($group) -reference_pin [get_ports scan_clk$group]
    }
    set chains {}
    for {set k 0} {$k < 4} {incr k} { lappend chains [expr {4 * $group + $k}] }
    tester_budget $clock($group) \
        [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]] \
        [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
}

# Each port's streams against its partition pair's clock, the ring against
# the top's
for {set port 0} {$port < 8} {incr port} {
    set group [expr {$port / 2}]
    tester_budget $clock($group) \
        [get_ports [list hdr${port}_valid hdr${port}_data\[*\] vrd${port}_ready cpl${port}_ready]] \
        [get_ports [list hdr${port}_ready vrd${port}_valid vrd${port}_data\[*\] cpl${port}_valid cpl${port}_data\[*\]]]
}
tester_budget $clock(4) \
    [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}] \
    [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Ready and valid outputs gated by the strip
# ----------------------------------------------------------------------------
# Each slice's port reset register sits on scan_clk4 and gates its port's
# ready and valid outputs inside the partition (hdr_ready = ready_q & rst_n,
# and likewise vrd_valid and cpl_valid). For slices 0 and 1 the edge at 8 ns
# falls inside pair 0's strobe from 8 to 10 ns, so the tester masks those six
# outputs in every pattern and their paths from scan_clk4 are not timed. The
# other pairs strobe theirs 1.4 ns or more after that edge, and their paths
# from scan_clk4 are timed against the pair's clock pin.
set gated_outputs [get_ports {hdr0_ready hdr1_ready vrd0_valid vrd1_valid cpl0_valid cpl1_valid}]
set_false_path -from [get_clocks scan_clk4] -to $gated_outputs

# ----------------------------------------------------------------------------
# Scan hop between the partitions of a pair
# ----------------------------------------------------------------------------
# The hop carries data only while scan_en is 1, which the capture cycle holds
# at 0, so nothing is captured from it. It stays timed as in shift, because
# it is the one path inside each of scan_clk0 to scan_clk3 at this level.

# ----------------------------------------------------------------------------
# Ring and core registers
# ----------------------------------------------------------------------------
# Both clock muxes of the strip pass scan_clk4 in test, so the ring-to-core
# synchronizers and the data held for them are paths of one clock here. They
# keep the full period for setup and their hold checks, with none of the
# functional mode's crossing bounds.

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------
# scan_en changes only in the idle periods around the capture cycle. The
# tester changes it 2 ns after the top's last edge at the pin, at the start
# of the idle period, and it must settle at every scan flop, clock gate and
# SRAM enable before pair 0's next edge at the pin, 10 ns later, less the
# tester's 300 ps of skew. The bound counts from the top's edge at the pin,
# so its input delay takes no reference register, and it replaces the
# one-period setup check, which the idle period makes void. Its hold check
# against the top's own edge stays.
set_input_delay -clock scan_clk4 -max 2000 [get_ports scan_en]
set_input_delay -clock scan_clk4 -min 2000 [get_ports scan_en]
set_max_delay 11700 -ignore_clock_latency -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter only their reset
# synchronizers, which clear at once and release on their own clock. The
# bound keeps the release wires short, and hold has no meaning without a
# clock.
set reset_sync [get_cells {u_core_reset_sync.* u_ring_reset_sync.*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $reset_sync
