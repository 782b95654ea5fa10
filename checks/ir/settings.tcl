# ============================================================================
# settings.tcl : static IR check cases and limits
# ============================================================================

# ----------------------------------------------------------------------------
# Supply and limit
# ----------------------------------------------------------------------------
# The slow corner of the kit's Liberty, as sign-off reads power
set ir(corner)        SS
set ir(supply_volts)  0.63
set ir(limit_pct)     3.0

# Share of each level at the case's own power, before scaling. The func
# case scales it with its power, so the shares add to 3% at 1.25 times load.
set ir(budget,wagga_rif) 1.9
set ir(budget,rif_port)  0.5

# ----------------------------------------------------------------------------
# Resistance of the top metals
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. Both are set to 0.01 kohm/um,
# 0.4 ohm a square at their 40 nm width, which is what sign-off reads; the
# extraction rules give slightly less (8.4e-3 and 8.9e-3).
set ir(m8_res)        0.01
set ir(m9_res)        0.01

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Speed grades of the core clock in MHz, whose periods the constraints give
set ir(grades)        {1000 1200}

# Power scale over the case's own power, and the power of one SRAM in mW at
# each grade. An active SRAM takes the same energy per access at either
# grade, so its power scales with the clock. Every SRAM is disabled in shift.
set ir(func,scale)    1.25
set ir(shift,scale)   1.0
set ir(func,sram_mw,1000)  2.5
set ir(func,sram_mw,1200)  3.0
set ir(shift,sram_mw,1000) 0.1
set ir(shift,sram_mw,1200) 0.1

# The functional case takes the testbench workload's window, traced in the
# simulator. Its registers must name nearly all of the layout's registers.
set ir(saif_scope)      ir_workload.tb.dut
set ir(saif_partitions) u_port*
set ir(min_match_pct)   95.0

# Stated functional toggle rate of every signal net, in transitions per
# core_clk cycle, for a run without the workload. Clock nets run at the full
# clock rate. A partition takes a random header every cycle, so its nets take
# the rate of random data. The top's counters, log and ring logic change
# only on events and rule writes.
set ir(func,toggle,rif_port)  0.5
set ir(func,toggle,wagga_rif) 0.1

# Propagated rates are held to one transition a cycle of the case's clock
set ir(max_toggle)    1.0

# Random fill in shift: every scan flop and lockup latch output toggles with
# probability 0.5 on each shift edge, and the logic behind them follows.
# scan_en and scan_in take the same rate. Functional inputs are held.
set ir(shift,toggle)  0.5

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Side of the square around each feed point in which the solver looks for
# M9 nodes, in um
set ir(source_size)   0.5

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
# Heat map bins in um and picture widths in pixels. The top is drawn on M1,
# where its cells sit, and on M7, which crosses the partitions.
set ir(map,rif_port,layers)   {M1}
set ir(map,rif_port,bin)      2.0
set ir(map,rif_port,width)    300
set ir(map,wagga_rif,layers)  {M1 M7}
set ir(map,wagga_rif,bin)     10.0
set ir(map,wagga_rif,width)   1000
