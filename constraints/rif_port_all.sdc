# ============================================================================
# rif_port_all.sdc : port partition, every mode in one timing view
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] grade.tcl]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk scan_clk}]

# The clock entry passes one of the two, as test_mode selects, so no path
# runs between them. test_mode and scan_en are left free, so that the view
# holds the arcs of every mode: those of core_clk for the functional mode,
# those of scan_clk for shift and capture, each as its own mode's view gives
# them.
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

# ----------------------------------------------------------------------------
# Derates and port environment
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rif_port_common.sdc]
