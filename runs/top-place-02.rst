.. ===========================================================================
.. top-place-02.rst : placed and clocked top level on the partition's views
.. ===========================================================================

====================================================
top-place-02: top level on the partition's own views
====================================================

1. Result
=========

The top was built from commit 1ab398c with ``make wagga_rif-clock``, which
runs synthesis, floorplan, power grid, placement and the clock stage. The
partition was read through its own abstract and its SS and FF timing
views, as written by ``make rif_port-views`` from the partition's clock
stage (commit c24b9f8), copied under ``build/`` so that the partition's
later runs could not change them during this one. The figures of the run
are given in the following table.

================================ ================== ==================
Figure                           Placement          Clock stage
================================ ================== ==================
Cells synthesized (top's own)    33,888
Registers                        10,433
Cells placed (taps left out)     39,105             42,656
Standard-cell area               5,817 um2          6,192 um2
Die                              457.65 x 220.05 um
Strip utilization (20 um)        63.2%
Band utilization (5.1 um)        4.3%
Vt share (LVT, RVT, SLVT)        12.9, 87.1, 0%     12.5, 87.5, 0%
WNS at SS (func)                 -121.1 ps          -201.0 ps
TNS at SS (func)                 -31,116 ps         -77,292 ps
Failing endpoints                616                704
Hold at FF                       (ideal)            +5.9 ps
Density overflow                 0.114
================================ ================== ==================

Timing is at SS for setup and FF for hold, with 5% OCV on cells and nets
and wires estimated from the placement. In the clock stage the clocks are
propagated and the port budgets count from the mean arrival at the top's
registers.

2. Worst paths
==============

Every failing endpoint is a completion output ``cpl<p>_data``. The worst
after the clock tree is::

   6.4  171.9 ^ g_port[7].u_port/core_clk (rif_port)
 939.1 1111.0 ^ g_port[7].u_port/cpl_data[71] (rif_port)
       1176.7 ^ cpl7_data[71] (out)
        975.7   data required time
       -201.0   slack (VIOLATED)

The top's own part of this path is the port buffer and one repair buffer
(66 ps). The partition's view gives ``cpl_data[71]`` a second clock to
output arc of 821 to 1,229 ps, where the first arc and both arcs of
``vrd_data[71]``, which is the same register (``rtl/rif_port.sv``, line
402), lie between 405 and 740 ps. The partition's clock pins are reached
at 140 to 230 ps and its registers about 360 ps behind them, so its
registers are clocked with the top's own, and about 570 ps of the 939 ps
arc is data path behind the register, against the 450 ps that the
partition's own constraint (520 ps output delay) allows. The cause is in the partition's layout of
the completion outputs, not in the top.

Without the completion outputs the figures at the clock stage are given in
the following table.

=============================== ===========================================
Paths                           Worst slack at SS
=============================== ===========================================
Top registers and partition      +4.2 ps (``vrd_ready`` into the partition)
inputs
Broadcast to the partitions      +115.5 ps (``bc_data[137]`` of port 7)
Header inputs                    +183.6 ps
Verdict outputs                  +50.5 ps
``hdr<p>_ready``                 +300.5 ps
Ring ports                       +9.3 ps (``ring_in_data`` to
                                 ``ring_in_ready``)
=============================== ===========================================

``ring_in_ready`` is decoded from ``ring_in_data`` in the ring node without
a register (``rtl/rif_ring_node.sv``), so 2.2 ns in and 2.2 ns out leave
450 ps for the decode, of which a hold buffer on the input takes 114 ps.

An earlier try of this run timed the scan hop from port 2g to port 2g+1 in
functional mode and missed by 78.5 ps at ``g_port[7].u_port/scan_in[3]``.
That hop carries data only while ``scan_en`` is 1, so the functional
constraints now leave it out (commit 1ab398c).

3. Not done
===========

Shift mode was not timed on this layout, and no routing or extraction was
run. The tree skew that the builder reports counts the partitions' clock
pins, which it takes early on purpose; the skew among the top's own
registers was not reported apart. The grid's drop was not computed.
