.. ===========================================================================
.. top-place-01.rst : first placed top level on a provisional abstract
.. ===========================================================================

=================================================
top-place-01: placed top level, SS timing at 1 ns
=================================================

1. Result
=========

The top was built from commit f1aa976 with ``make wagga_rif-place``, which
runs synthesis, floorplan, power grid and placement. The partition was
read as a provisional abstract, written under ``build/`` from the placed
partition database of run port-place-02 (its real size and pin places),
and as a provisional Liberty view written by a throwaway script with fixed
arcs (150 ps clock to output, 150 ps setup, 250 ps setup on the header
pins). Every figure that crosses the partition boundary is therefore an
estimate. The figures of the run are given in the following table.

================================ ===================================
Figure                           Value
================================ ===================================
Cells synthesized (top's own)    35,325
Registers                        10,433
Cells placed (taps left out)     39,714
Taps and end caps                1,059
Standard-cell area placed        5,813 um2
Die                              457.65 x 220.05 um (2.08:1)
Partition                        49.84 x 190.62 um, channels 6.32 um
Strip utilization (20 um)        63.1%
Band utilization (5.1 um)        4.3%
WNS, TNS at SS (func)            +84.2 ps, 0 ps
Density overflow                 0.105
================================ ===================================

Timing is at SS with 5% OCV on cells and nets, 30 ps of setup uncertainty,
ideal clocks and wires estimated from the placement.

2. Cause and fix
================

Two earlier tries of this run failed. With the strip regions kept as
fences through repair, every repair buffer had to go to the four free rows
at the top of the strip, and the broadcast and reset nets ran through
chains of displaced buffers::

  923.29  299.99 1508.15 v g_port[6].u_port/bc_data[90] (rif_port)
                 -688.15   slack (VIOLATED)

The regions now steer global placement only and are released before
repair. The second try then failed on the verdict and completion outputs,
whose port buffers global placement had put in the south band, 200 um
from their pins::

  cpl4_data[92] driver rebuffer8103 BUFx12f_ASAP7_75t_L at 428.76 4.32
                 -110.57   slack (VIOLATED)

Each port buffer beside the strip now joins the region next to its pin
before global placement. The effect of both fixes is given in the
following table.

======================== =========== =========== ===========
Try                      WNS (ps)    TNS (ps)    Failing
======================== =========== =========== ===========
fences through repair    -688.2      -352,071    2,181
regions released         -110.6      -23,829     958
port buffers in strip    +84.2       0           0
======================== =========== =========== ===========

The first two tries were made on the RTL before commit 9ea1917 and on an
abstract of the planned size (79 x 203 um), so their figures are not
comparable one for one.

3. Worst paths
==============

The worst register path now lies inside a slice: the counter clear, which
subtracts the last value read from a 32-bit counter and saturates the
increment in one core cycle (``last_read`` to ``count`` in
``rtl/rif_slice.sv``), with about 650 ps of logic and 84 ps to spare
before the clock tree. It is the path to watch once the tree and routed
wires come in. The ring paths have over 3 ns to spare.

4. Checks
=========

``signoff run signoff/wagga_rif.toml --early build/wagga_rif/3_place.def``
passed lock, placement (taps), exceptions and constrained in both modes.
It failed sdc because the configuration gives no driver or load for any
port and no port budget for shift mode::

  fail driver/func: core_clk, cpl0_ready, cpl1_ready and 1356 more:
    driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail input_delay/shift: cpl0_ready, cpl1_ready, cpl2_ready and 13 more:
    no [[timing.port]] gives input_ns

5. Not done
===========

The partition's own views were not yet made, so boundary timing rests on
the provisional arcs. Shift mode was checked for constraints only. No
clock tree, routing or extraction was run, so hold, skew and routed wires
are not judged, and the grid's drop was not computed.
