.. ===========================================================================
.. eco-lost-01.rst : the LOG_STATUS ECO on the released top, build b14
.. ===========================================================================

=====================================================
eco-lost-01: the LOG_STATUS ECO on the released top
=====================================================

1. Run
======

Build b14 made release 1.2's two levels from the committed scripts on a new
machine and then ran the ECO stage (``eco/eco.tcl``) on the top's final
database five times, with 8 threads. The base repeated release run r9: the
partition's sign-off gave +82.7 ps of setup at SS and +7.6 ps of hold at
FF, as r9 did, and the top's flow figures equal r9's. The ECO adds, in each
of the eight slices, three scan registers and 22 gates written by hand
(``eco/patch.tcl``), with up to five inverters more where a signal's
right sense runs only far away, places them beside the registers that they read,
stitches the registers behind the last flop of the slice's log-register
group, and routes the changed nets incrementally.

2. Attempts
===========

The first run left out the layout tool's ``before_eco`` hook, so hold
repair padded ends that already met the 8 ps margin: 1,606 hold cells, of
which three stood on ``vrd2_data[51]``, whose setup slack at SS fell to
+46.1 ps in the flow. The hook is now sourced as in the base's ECO stage,
and the repair then found no hold end to mend.

The second run's setup repair, still at the flow's 60 ps margin, made the
event registers ``u_slice1.event_data[0]`` and ``[1]`` larger, and
legalization moved them (54 nm and one row). Sign-off's ``frozen`` check
failed on the two moves::

  fail placement: 2 changes: u_slice1.event_data[0]$_DFF_P_ (was 134.46 203.04 R0, is 134.406 203.04 R0),
    u_slice1.event_data[1]$_DFF_P_ (was 135.0 204.12 R0, is 135.0 203.58 R0)

Its ``electrical`` check failed on the slice 0 decode gate of offset bits 3
to 5, whose input took the inverted output of ``access_offset[4]`` 110 um
away at the strip's centre::

  fail slew/func/SS: 1 pins over; worst eco_u_slice0_3/B 0.3438 ns (at most 0.32)

Every repair now keeps the footprint of a cell that it resizes, and every
cell of the base is locked while the new cells are legalized. A literal
whose nearest net of the right sense lies more than 40 um away is taken
from a near net of the other sense through a new inverter, which added 32
inverters.

The third run repaired setup to 60 ps with footprints kept and buffered 19
ends of the base that lie between +50 and +60 ps in the flow (139 buffers).
These ends are release 1.2's own, and the ECO's goal is +50 ps, so setup is
now repaired to +50 ps. The router moves the repaired nets again, so a
second hold round follows.

The fourth run added 240 cells and resized 95, with no cell moved. Its
flat timing at SS in ``func`` read +50.6 ps, 0.6 ps above the goal, on the
counter path from ``u_slice1.event_data[0]``. The register's inverted
output, 137 ps slew on 10.3 fF, now also fed the new denial gates 29 um
away beside the log registers. The event registers' one new load is now
an AO21 of drop, UR and ``event_valid`` placed beside them, and flat timing
went back to +67.5 ps.

3. Result
=========

The fifth run is the ECO as committed. Its rounds are given in the
following table.

====================== =========================================================
Round                  Change
====================== =========================================================
patch                  232 cells added (24 registers, 160 gates, 48 inverters),
                       324 nets routed again
subtrees, offset       subtree means moved 0.0 to +0.7 ps, none by 1 ps, so no
                       balance round ran; offset +3.3 ps against a target of
                       +2 +- 3 ps, so no offset round ran
repair                 2 buffers and 2 resized cells for slew, no setup end
                       under +50 ps, 2 hold cells and 5 cells resized for hold
hold                   no end left under the 8 ps margin
====================== =========================================================

Sign-off's frozen figures on b14 are 236 cells added, 7 resized, 0 moved
and 0 removed, and 831 nets routed again. The figures before and after the
ECO are given in the following table. Sign-off figures come from the
command's recording run on b14, flat and level figures from the own checks
on b14, and flow figures from the stage's final report.

===================================== ================ ================
Figure                                Base (r9, b14)   ECO (b14)
===================================== ================ ================
Sign-off                              SIGNOFF PASS     SIGNOFF PASS
Setup, SS, func, sign-off             +57.5 ps         +57.0 ps
Hold, FF, func, sign-off              +1.9 ps          +2.0 ps
Setup, SS, shift and capture          +446.3 ps        +445.5 ps
Hold, FF, shift and capture           +5.7 ps          +5.5 ps
Setup, SS, func, flat                 +65.7 ps         +67.5 ps
Hold, FF, flat                        +7.8 ps          +7.8 ps
Strip tree, core_clk, SS and FF       17.9, 22.8 ps    18.0, 22.9 ps
Offset, partitions less strip, flat   -2.5, +2.3 ps    -2.5, +2.2 ps
Port skew, core_clk, SS and FF        22.2, 13.0 ps    22.4, 13.0 ps
Setup, SS, func, flow                 +50.7 ps         +51.2 ps
IR at 1.25 x load, VSS and VDD        0.97%, 0.81%     0.98%, 0.81%
Power at the workload (estimate)      139.7 mW         139.6 mW
Chains 16 to 19                       2,610 2,606      2,616 2,612
                                      2,609 2,604      2,615 2,610
===================================== ================ ================

4. Clock nets
=============

The stage lists every clock net whose wires changed
(``1_eco.clock_nets.txt``). Of 27 nets, eight are the leaf nets of the
slices' free subtrees that took the three new registers each, and their
wires changed by -1.2 to +6.8 um. The other 19 kept their sinks and were
moved by the router: the root and leaf nets of other subtrees by 0.4 um or
less, six nets of the strip trunk's last level by 0.13 um or less, four
balance buffer nets by 0.22 um or less, and the free buffer net of slice 6
by 0.02 um. The partitions' mean register arrival in the flow moved by
0.3 ps at SS.

5. Not checked here
===================

The release bars are judged in the release run of release 1.3. The balance
and offset rounds were not needed on this layout, so their legalization,
which may move a neighbour of a resized clock cell, was not exercised.
