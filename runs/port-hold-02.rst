.. ===========================================================================
.. port-hold-02.rst : partition input hold repaired on extracted wires
.. ===========================================================================

======================================================================
port-hold-02: partition input hold on extracted wires, delay cells, b8
======================================================================

1. Cause
========

In release 1.0 the partition's clock stage repaired hold on placement
estimates and gave the header and broadcast inputs about 400 more buffers
than their budgets need (port-hold-01, section 4). Every hold buffer was a
``BUFx2`` (565) or ``BUFx4`` (203), although the flow allows the kit's
``HB*`` delay cells: the layout tool took plain buffers whenever both were
open to it.

2. Fix
======

The clock and route stages now leave every path from an input port out of
their hold repair (``defer_input_hold`` in ``flow/lib/flow.tcl``). The ECO
stage, on the routed and extracted partition, repairs the inputs against
their budgets together with every other end under its 8 ps margin. Every
hold repair of both levels bars the plain buffers while it runs
(``repair_hold``), so the repair takes delay cells. The same build gives
each mode and corner a scene of its own (flow-reference-01).

With fewer cells the partition's final utilization came to 53.43% on the
release 1.0 outline (first b8 run), outside the 54.0% +- 0.5 of the own
floorplan check. The measured growth from the scan netlist to final cells
and taps was 2,390 over 2,131 um2, so the floorplan's growth went from 1.16
to 1.12. The partition's width followed from 78.624 to 77.814 um, and the
top's die from 686.016 to 682.182 um. Both stay inside their locked
``die_area_um2`` goals.

The stage logs of build b8 (second run, at the new width) read as
follows::

  4_cts:   [INFO RSZ-0046] Found 37 endpoints with hold violations.
  4_cts:   [INFO RSZ-0032] Inserted 43 hold buffers.
  5_route: [INFO RSZ-0046] Found 19 endpoints with hold violations.
  5_route: [INFO RSZ-0032] Inserted 21 hold buffers.
  6_eco:   [INFO RSZ-0046] Found 331 endpoints with hold violations.
  6_eco:   [INFO RSZ-0032] Inserted 382 hold buffers.

3. Result
=========

The figures before and after are given in the following table. Release 1.0
figures come from the release run r4 (commit 52e0209), those of b8 from the
flow, ``make report-growth`` and ``signoff run --only timing`` on build b8
(commit 2bb565f with the final stage's port report).

=================================== ==================== ====================
Figure                              r4 (release 1.0)     b8
=================================== ==================== ====================
Partition hold buffers              768                  447
(clock, route, ECO stage)           (739, 15, 14)        (44, 21, 382)
Kinds                               565 BUFx2, 203 BUFx4 446 HB, 1 BUFx4
Partition final cells               12,685               12,475
Partition cell area                 2,362.8 um2          2,344.4 um2
Partition outline                   78.624 x 190.62 um   77.814 x 190.62 um
Partition utilization, final        53.61%               54.04%
Partition setup SS / hold FF,       +86.8 / +7.0 ps      +90.7 / +6.2 ps
sign-off, func
Top hold buffers                    1,196                1,374
Top final cells                     42,639               43,017
Die                                 686.016 x 220.05 um  682.182 x 220.05 um
Block cells (8 partitions and top)  144,119              142,817
Top setup SS, sign-off, func        +85.7 ps             +5.5 ps
Top hold FF, sign-off, func         +2.7 ps              +4.1 ps
=================================== ==================== ====================

4. Hold buffers by class
========================

``make report-growth`` timed every hold buffer of both levels on the ECO
database and its SPEF, at SS and FF in every mode, through the worst hold
path that passes it. The buffers are summed by class in the following
table. A buffer on a short path serves an end whose hold fails at zero
without any hold buffer ("clock skew" and "short path" in the report). A
buffer for the margin serves an end that meets hold at zero but not the
8 ps that the ECO stage keeps for the difference between the flow's
extraction and sign-off's.

============================================ ========= ========== ======
Path                                         Short     Margin     Total
============================================ ========= ========== ======
Partition ``bc_data`` to ``u_broadcast_rx``  157       0          157
Partition ``hdr_data`` to ``in_header``      199       0          199
Partition ``scan_in`` and ``scan_en``        7         0          7
Partition registers to registers             3         81         84
Top ``hdrN_data`` to the partitions          381       564        945
Top partition events to the slices           197       142        339
Top ring inputs                              37        10         47
Top registers to registers                   12        17         29
Top ``vrd``/``cpl`` ready to the partitions  9         5          14
============================================ ========= ========== ======

Every partition input buffer now serves a short path on extracted wires
(bare slack -13.6 ps for ``bc_data`` and -22.7 ps for ``hdr_data`` on
average at FF), and each gets about 30 to 42 ps of delay at FF from one or two
delay cells. The hold that the header inputs need for the 30 to 37 ps by
which the partitions' registers are clocked after the strip's reference
register now falls to the top, which puts 945 delay cells in the south
band (381 on paths that fail without them). The partitions' internal
padding had covered that lag before. In all, the block has 4,950 hold cells
against 7,340 in release 1.0.

5. Not checked and open
=======================

The top's setup slack at SS fell from +85.7 to +5.5 ps. The worst path is
``cpl1_ready`` into ``u_port1``, whose hold at FF takes two delay cells and
a port buffer resized to a delay cell at the top, about 160 ps at SS. The
partition's own budget for these inputs was not moved into the partition,
because the hold and the setup would then meet in the partition's view in
the same way. The 564 top header buffers for the margin alone stand while
the flow reads hold on port paths up to 4.6 ps better than sign-off
(flow-reference-01).
