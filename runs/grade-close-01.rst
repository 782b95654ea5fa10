.. ===========================================================================
.. grade-close-01.rst : closure steps at 1.2 GHz, build b15
.. ===========================================================================

==============================================
grade-close-01: closure at 1.2 GHz
==============================================

1. Run
======

All steps were made on build b15, 8 threads, after the first placement of
*grade-place-01*. The partition was built from commit e6ba950 onward and
did not change after it. The top was rebuilt from its ECO stage for the
trim of hold cells (section 4) and in full at commit 2712c74. Slack is at
SS in ``func`` at 1.2 GHz unless named otherwise. The flow figure is the
top's own timing on the partitions' views, and the flat figure is the
own flat check on both netlists with their extraction.

2. Partition
============

The ready inputs feed the outcome queue's output clock gate through three
gates. Behind an ``ICGx8DC`` that the repair had chosen, this path read
-19.1 ps at sign-off, because the DC gates take about 80 ps of enable setup
at SS against 45 ps for ``ICGx2`` to ``ICGx5``. The DC gates are barred in
the partition, and the repair on global routes keeps 15 ps in hand (5 ps
before), since sign-off read this path 4 ps worse than the routed flow.

The maximum budgets were then derived from flat timing plus the 42 ps goal
(specification, section 10.2). The ready inputs moved from 545 ps to
495 ps and the broadcast from 450 ps to 550 ps. The partition then gave
SIGNOFF PASS at both grades, with +13.9 ps of setup at 1.2 GHz and +5.8 ps
of hold at FF.

3. Top, first ECO stages
========================

The classes that the first ECO stage left are in *grade-place-01*. Two of
its fixes concern sign-off and flat timing rather than slack:

- The scan hops between core and ring registers were made false paths in
  ``func``, since the two clocks' edges come within 8 ps of each other at
  1.2 GHz. A trial sign-off run of ``wagga_rif_1200`` then failed
  ``constrained`` (``core_clk to ring_clk: no bound on the paths to
  u_update_ring.commit_data[137]$_SDFF_PP0_/SI``), because a false path
  takes away the crossing's bound. At commit 2712c74 the hops are bounded
  by one core period without clock latency, like the other crossings, with
  hold left to ``shift``.
- The valid outputs carry the OCV of both unshared trunks in flat timing
  (+18.7 ps flat against +57.0 ps in the flow on ``vrd7_valid``). The ECO
  stage repairs them against a budget 40 ps tighter and then sets it back.

After these fixes the flat setup at 1.2 GHz was +39.7 ps against the
+42 ps goal, on ``vrd1_ready`` into ``u_port1``'s outcome queue clock gate.
The path had 42.6 ps at SS in an ``HB1xp67`` that the top's hold repair had
put after the port's input buffer. The ready inputs of ports 0 to 3 missed
the 8 ps hold margin by about 4 ps, since those partitions' clocks arrive
later than the strip's mean.

4. Hold cells on the ready inputs
=================================

Three attempts were made on that hold cell.

1. The derived budgets of section 2 gave the partitions' ready cone its
   margin, but left the top's hold cell in place (flow +24.8 ps).
2. ``BUFx2`` was added to the top's hold cells as the smallest step of
   delay. The repair still chose ``HB1xp67``, since it picks its delay cell
   by its own measure, and the flow read +21.3 ps.
3. After the hold repair, the ECO stage looks at every new hold cell on a
   path under the setup margin in ``func`` at SS and gives it the cell of
   least delay in the list that keeps the hold margin on every path
   through it, in every mode at both corners (``trim_hold_cells`` in
   ``flow/wagga_rif/eco.tcl``).

The third attempt closed the goal. The log lines of the trim in the full
rebuild at commit 2712c74 are as follows::

  eco: hold cell hold14681 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, setup 30.2 to 37.4 ps, hold 20.1 ps
  eco: hold cell hold14684 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, setup 29.2 to 34.7 ps, hold 19.9 ps
  eco: hold cell hold14687 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, setup 29.9 to 36.8 ps, hold 20.4 ps
  eco: 3 of 942 new hold cells on paths under the setup margin took a smaller delay cell

The results of each step are given in the following table.

=================================== =========== =========== ========== ============
Top                                 Flow setup  Flat setup  Flow hold  Hold cells
                                    1.2 GHz     1.2 GHz     FF
=================================== =========== =========== ========== ============
commit e6ba950                      +21.3 ps    +39.7 ps    not kept   908
trim on the same routed database    +29.3 ps    +46.5 ps    6.8 ps     908, 5 trimmed
commit 2712c74, full rebuild        +35.1 ps    +52.4 ps    8.0 ps     942, 3 trimmed
=================================== =========== =========== ========== ============

The worst flat path at 1.2 GHz is still a ready input into an outcome
queue clock gate (``vrd2_ready`` to ``u_port2``), now behind a ``BUFx2``.
Flat hold at FF is +7.98 ps at 1.2 GHz, on ``ring_out_ready``. At 1 GHz the
flat setup is +125.2 ps, on the ring's ``ring_in_data[41]`` to
``ring_in_ready``.

5. Hold at sign-off
===================

The first sign-off runs of both tops on the layout of commit 2712c74
failed ``slack`` on hold at FF in ``func``, while setup at SS was +53.5 ps
at 1.2 GHz::

  fail hold/func/FF: -0.002741 ns (at least 0), hdr3_data[121] to u_port3/hdr_data[121]; 131 of 23256 endpoints miss, by 0.1902 ns in all

The flow read the same path at +8.3 ps. The data arrived within 0.8 ps of
the flow's figure, and the difference lay in the clock of the partition:
sign-off put ``u_port3/core_clk`` at 172.2 ps and the flow at 160.5 ps. Its
extraction gives the partitions' trunk nets about 7% more capacitance
(51.5 against 48.3 fF on ``partition_trunk_l0_0_clk``, 28.1 against
26.2 fF on ``partition_trunk_l1_0_clk``) with nearly equal resistance. The
ECO's hold repair now keeps 6 ps more at the partitions' clock pins in
``func`` at FF, by a clock uncertainty on those pins during the repair.

This padded the ready inputs of ports 4 to 7 too, and the repair met them
by resizing the top's input buffers into delay cells, which the trim of
section 4 did not look at. Sign-off then read +3.7 ps of hold and +36.9 ps
of setup at 1.2 GHz, on ``vrd7_ready`` behind an ``HB2xp67`` (67.8 ps at
SS). The trim now also takes resized cells, which made that buffer an
``HB1xp67``.

================================= =========== =========== ============ ============
Top                               Flow setup  Flat setup  Sign-off     Sign-off
                                  1.2 GHz     1.2 GHz     setup        hold FF
================================= =========== =========== ============ ============
commit 2712c74                    +35.1 ps    +52.4 ps    +53.5 ps     -2.7 ps
6 ps more hold margin             +29.3 ps    +46.2 ps    +36.9 ps     +3.7 ps
and the trim of resized cells     +28.0 ps    +44.1 ps    +40.0 ps     +3.6 ps
================================= =========== =========== ============ ============

On the final layout (build b16, commit 7cf6c8d) the worst setup path at
1.2 GHz is ``cpl5_ready`` into ``u_port5``, behind its input buffer and a
``BUFx2`` hold cell (35.5 and 33.6 ps at SS), and three more ready inputs of
ports 4 to 6 lie within 1.5 ps of it. Their hold needs the cell, and
``BUFx2`` is the smallest step, so the goal of +42 ps at sign-off is missed
by 2.0 ps and stays in ``signoff/pending``. Flat timing meets it with
+44.1 ps. The next attempt would be in the partition: a lower minimum budget on
the ready inputs moves their hold delay inside it, which gains setup only
if the ends that set the pin's hold are off the branch to the outcome
queue's clock gate. Which ends set it was not examined, and the attempt
needs a rebuild of both levels.

The same runs failed ``crossings`` in ``func`` on chain 16, which ends on
a ring register and leaves through a lockup latch on ``ring_clk`` into a
``scan_out`` port counted from ``core_clk``. That crossing carries nothing
in ``func`` and has an entry of scheme ``other`` with its reason.

6. Not checked here
===================

The flow's hold figure of the trim on the routed database (6.8 ps) is
below the 8 ps repair margin, and its path was not traced, since the full
rebuild replaced that layout. The flow's hold figure of commit e6ba950 was
not kept. The cause of the extra capacitance in sign-off's extraction was
not traced further. The sign-off figures of the final layout are in
``runs/signoff.csv``.
