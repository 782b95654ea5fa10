.. ===========================================================================
.. top-eco-01.rst : clock balance and hold repair moved to the ECO stage
.. ===========================================================================

=====================================================================
top-eco-01: clock balance and hold repair on extracted wires, b5
=====================================================================

1. Cause
========

The record top-growth-01 found that 15,647 of the 16,797 cells added to the
top after placement in build ``b4`` were hold buffers, and that most of them
sit on paths that meet hold without them. Three settings caused it. The
clock stage repaired hold on placement estimates. The route stage added the
strip's balance buffers on global routes, which read the strip's clock about
90 ps later than extraction does, and then repaired hold against that late
clock. The ECO stage repaired hold once more and padded every end that met
the margin narrowly, which is the layout tool's default.

The same global routes hid the cause of the top's clock skew. The tree
builder balances on placement estimates, and on the routed top of build
``b5`` (before any balance) the ``core_clk`` registers spread from 490.6 to
555.7 ps at SS. The west half of the strip was 25 ps behind the east half,
because the first branches of the tree run further west than east, and the
registers behind clock gates were about 10 ps behind the free ones.

2. Attempts on the clock skew
=============================

Four runs were made on build ``b5`` (the last in a scratch copy of it), each
a balance by buffers of one kind (``BUFx6f``) at the inputs of early branches.
Their results, as the spread of the late arrivals of the 9,913 ``core_clk``
registers at SS, are given in the following table.

=== =========================================== ================ ============ ===========
No. Method                                      Skew at SS       Buffers      Kept
=== =========================================== ================ ============ ===========
1   siblings equalized from the leaves up, on   65.3 to 49.6 ps  152 in four  no, the tree
    global routes                               (estimate)       passes       came 100 ps
                                                                              later
2   every branch delayed toward the tree's      65.3 to 42.7 ps  449 in three no, global
    latest register, on global routes           (estimate)       passes       routes read
                                                                              the clock
                                                                              90 ps late
3   as 2, on the routed and extracted top in    65.1 to 44.5 ps  70           yes
    the ECO stage, one round
4   as 3, with the tree builder's limit at      62.1 to 41.4 ps  43           yes
    95 ps in place of 30 ps
=== =========================================== ================ ============ ===========

A fifth run (build ``b8``, section 4) dealt with ``scan_clk4``, which clocks
the strip and the ring registers in shift. The ECO balances the ring's mean
to the strip's with buffers in series at the ring clock mux. In build ``b7``
two of them were planned for 58 ps and gave 34, so the ring registers stayed
23 ps ahead of the strip (585 to 598 ps at SS in flat timing, the strip 597
to 627 ps). The ECO now measures the two again on the new wires and tops
the ring up, which took one more buffer.

The fourth run followed the tree builder's own message, which put its
reserve for legalizing and routing at 84 ps and said that this reserve took
up the whole 30 ps limit. At 95 ps the builder keeps about 11 ps for the
tree itself. The routed tree was 3 ps tighter before the balance and 60 ps
shorter, and needed 38 balance buffers on ``core_clk`` in place of 66. The
final tree is still judged against 30 ps.

A second round of attempt 3 took the spread from 44.4 to 42.4 ps with 100
more buffers, and a third round brought nothing, so one round is kept. In
attempt 2, buffers ahead of the partitions' clock pins raised the pins'
slew, and the latency that the partition's view gives behind the pin rose
by more than the buffers were meant to add, so the partitions are no longer
balanced one by one.

What limits the skew is the step. One buffer driving one clock cell adds
21 to 32 ps at SS (27 ps on average, measured on 30 of them), which is close
to the 30 ps bound itself, and each round leaves the latest register about
12 ps later as the balanced branches are routed again. After one round, 98%
of the registers lie within 34 ps, and the extremes are single gated
branches (violation log entries and event registers behind their clock
gates). The skew therefore stays in ``signoff/pending`` as
``figures-clock-skew`` with the figure of the whole run.

3. Fix
======

The ECO stage now reads the routed top with extracted wires, balances each
tree behind a clock mux to its latest register, routes the new buffers, and
then holds the strip's mean arrival to the partitions' and, in shift, the
ring registers to the strip's. Hold is repaired once, after that, at an 8 ps
margin, and only at ends that miss the margin (a tool hook). The clock and
route stages repair setup alone.

4. Result
=========

Build ``rel`` (commit 0b86151) rebuilt both levels at the new partition
outline with this ECO stage, and build ``b7`` (commit cad891e) added the
partition's hold repair of port-hold-01. The figures of the top before and
after are given in the following table. Sign-off figures come from the
sign-off command, skew and flat timing from the own checks.

=================================== ============ ============ ============ ============
Figure                              b4           rel          b7           b8
=================================== ============ ============ ============ ============
Placed cells                        40,819       40,805       40,796       40,796
Final cells                         57,602       42,994       42,646       42,639
Hold buffers added after placement  15,647       1,258        1,204        1,196
Setup SS, sign-off                  +19.6 ps     +44.8 ps     +85.7 ps     +85.7 ps
Hold FF, sign-off                   +16.4 ps     +7.7 ps      +3.3 ps      +2.7 ps
Flat hold FF, func / shift          +8.8 / +8.8  +7.8 / +7.6  +6.6 / +7.5  +7.0 / +6.1
``core_clk`` skew SS / FF           48.4 / 38.2  35.2 / 22.6  29.9 / 21.7  30.0 / 21.6
``scan_clk4`` skew SS / FF          48.4 / 38.2  42.7 / 37.6  41.8 / 37.5  30.0 / 27.1
Port skew ``core_clk`` SS           39.9 ps      31.7 ps      17.0 ps      17.0 ps
=================================== ============ ============ ============ ============

The top's hold margin at sign-off fell with the padding that had carried it.
Its worst end in ``b7`` is an event register of a slice
(``u_slice2.event_data[53]``, +3.3 ps at FF), which the ECO repaired to its
8 ps margin on the flow's own extraction. With the ring topped up in ``b8``
both trees meet the 30 ps bound, ``core_clk`` and ``scan_clk4`` with no
margin at SS (30.0 ps). The flow's own final report reads -0.9 ps of hold
at FF in shift at the ring outputs (``ring_out_data``), against the strip
register that the constraints take as the reference of the mean clock
arrival, while sign-off and flat timing, which count from the mean itself,
find the block's hold met.

5. Release 1.1 build b8
=======================

Build b8 of release 1.1 (commit f020bea) placed the top on the partition of
port-hold-02, 0.81 um narrower, with the flow's scenes of
flow-reference-01. The same ECO stage left both trees 37.6 and 37.7 ps wide
at SS (``core_clk`` registers 487.6 to 525.2 ps) and 25.2 and 25.3 ps at
FF, by the own ``check-figures``. The tree builder's result moves with the
placement, and release 1.0's fifth attempt does not carry over.

A sixth attempt gave one buffer to the registers of a net that lie a step
or more ahead of the tree's latest where the net's other loads are late,
since no branch above holds them alone (47 register groups). It made the
tree 60.4 ps wide at SS (479.5 to 539.9 ps): a buffer driving a group adds
more than a step, and the registers left on the lightened net came earlier.
The change was taken out, and the ECO stage is that of release 1.0. The
miss stands in ``signoff/pending`` as ``figures-clock-skew`` with the best
figure, 37.6 ps at SS. Sign-off's own clock checks pass, since they hold the
registers on port paths to the mean (port skew 38.8 ps against 50 ps at SS
in the same check).
