.. ===========================================================================
.. port-route-03.rst : shift mode repaired after the clock tree
.. ===========================================================================

==========================================
port-route-03: shift mode after the tree
==========================================

1. Cause
========

Up to port-route-02 the clock and routing stages read only the functional
constraints, so nothing repaired hold in the shift mode. Timed on the
routed database of port-route-02 with ``constraints/rif_port_shift.sdc``,
one corner a session and the extraction read back, the shift mode missed
hold at both corners::

  Startpoint: scan_en (input port clocked by scan_clk)
  Endpoint: u_outcome_queue.out_data[32]$_DFF_P_
     259.7  259.7   clock network delay (propagated)
      15.1  274.8 v scan_en (in)
       0.5  275.3 v u_outcome_queue.out_data[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     -51.5   slack (VIOLATED)

The scan enable reached one scan flop straight from its port, with no
buffer, and its input budget of 0 ps from the mean clock arrival left the
early arrival 50 ps short of the flop's clock. Two more SE pins of the
outcome queue missed by 3 ps and 1 ps at FF.

The same session showed that the routed figures of port-route-02 had been
read on estimated wires. The extraction reaches the timer only when it is
written to SPEF and read back, so WNS at SS was +74.9 ps on extracted
wires against the +71.2 ps recorded.

2. Fix
======

The clock and routing stages now time both modes together at SS and FF
(``read_both_modes`` in ``flow/lib/flow.tcl``), so every repair sees the
shift clock as well as core_clk. Every extraction is written to SPEF and
read back. Placement puts a buffer on every switching port, scan_en
included, and the stitch removes the tie buffers that synthesis had left
on the scan outputs. Fill moved to the final stage.

3. Figures
==========

The figures before and after are given in the following table. The
"after" column is the final database of port-signoff-03 (commit 67ea98a),
timed with one corner in each session. The RTL changed between the two
runs (a completion output register was added), so the cell counts are not
a like-for-like comparison.

=============================== ============== ==============
Figure                          port-route-02  port-signoff-03
=============================== ============== ==============
Shift hold, SS                  -51.5 ps       +26.6 ps
Shift hold, FF                  -31.6 ps       +8.2 ps
Functional setup, SS            +74.9 ps       +73.3 ps
Functional hold, FF             +10.2 ps       +8.2 ps
Shift setup, SS                 +2471.5 ps     +2449.7 ps
Cells (fill, taps left out)     12,542         13,360
Hold buffers, tree and route    1,241          1,349
=============================== ============== ==============

The worst hold end after the fix is the same scan input in both modes
(``g_way[1].read_row[104]$_DFF_P_/SI``), since scan_clk joins the tree at
the clock entry and every register shares the tree below it.

4. Not checked
==============

The four lockup latches were timed by their own scan_clk arcs only. No
chain crosses between shift groups inside the partition, so the
staggered clocks of the top were not part of this run.
