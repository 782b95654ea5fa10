.. ===========================================================================
.. top-place-03.rst : top level on the resized partition's routed views
.. ===========================================================================

==================================================
top-place-03: top level on the resized partition
==================================================

1. Result
=========

The top was built again from commit 1ab398c with ``make wagga_rif-clock``
on the partition's abstract and SS and FF views written from its routed
database (commit eb4d9c7), after the partition was resized for 54%
utilization with its SRAMs counted. The views were copied under
``build/`` before the run. The floorplan followed the new size without a
change to any script. The figures of the run are given in the following
table.

================================ ================== ==================
Figure                           Placement          Clock stage
================================ ================== ==================
Cells synthesized (top's own)    34,682
Cells placed (taps left out)     40,824             44,152
Taps and end caps                1,495              1,495
Standard-cell area               5,981 um2          6,317 um2
Die                              699.46 x 220.05 um (3.18:1)
Partition                        79.97 x 190.62 um, channels 6.43 um
Strip utilization (20 um)        42.5%
Band utilization (5.1 um)        2.9%
Vt share (LVT, RVT, SLVT)        15.5, 84.5, 0%     13.8, 86.2, 0%
WNS at SS (func)                 -39.2 ps           -117.0 ps
TNS at SS (func)                 -26,985 ps         -81,997 ps
Failing endpoints                768                842
Hold at FF                       (ideal)            +6.2 ps
Density overflow                 0.117
================================ ================== ==================

The grid has 70 VDD and 56 VSS bumps on the 50 um pitch of each rail,
each fed into the M9 straps under a 16 um pad at 10 points
(``build/wagga_rif/power_sources.toml``).

2. Worst paths
==============

The failing endpoints after the clock tree are given in the following
table.

========================== ========= ============ ==================
Endpoints                  Count     Worst (ps)   Cause
========================== ========= ============ ==================
``cpl<p>_data``            768       -117.0       partition arc
Slice counters (``count``) 73        -88.0        slice RTL
Slice ``stamp``            1         -19.7        slice RTL
========================== ========= ============ ==================

The completion outputs still take their time inside the partition: its
clock pin is reached at 302 ps and its arc to ``cpl_data[16]`` is 758 ps,
of which about 230 ps is its own tree, against 66 ps of port buffers at
the top. The first arc of the same pin is 283 ps.

The slice counters miss by the depth of their logic. From
``count[0][0]`` to ``count[0][25]`` in slice 7 there are 31 gates and
920 ps, because ``rtl/rif_slice.sv`` subtracts the last value read from a
32-bit counter and saturates the increment in the same core cycle. The
skew between the two registers is 23 ps after reconvergence, so the tree
is not the cause. The path met at placement with ideal clocks; with the
tree's derated latency it needs a register inside the clear or a split
counter.

3. Not done
===========

Shift mode was checked by hand on the clock stage of top-place-02: setup
met (+373 ps) and hold missed by 277 ps at ``ring_out_data``, whose ring
registers sit on a shorter tree than the mean of all scan_clk4 registers,
and the flow repairs hold in functional mode only. The partition's views
have no ``scan_clk`` arcs, so 5,528 endpoints at the partition boundary
were unconstrained in shift mode. No routing, extraction or drop analysis
was run.
