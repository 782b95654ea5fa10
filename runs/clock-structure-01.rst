.. ===========================================================================
.. clock-structure-01.rst : the top's clock by structure and the boundary's
..                          hold budgets
.. ===========================================================================

===========================================================================
clock-structure-01: two trunks, local trees and derived hold budgets, b9-r9
===========================================================================

1. Cause
========

Release 1.1's top tree came from the tree builder with a 95 ps skew limit,
with the partitions' clock pins among its sinks, and was balanced afterwards
by buffers at early branch inputs. Six balance attempts gave 30.0 to
60.4 ps, and the final tree was 37.6 ps wide at SS (top-eco-01, section 5).
The partitions' port budgets carried a minimum delay of 0 everywhere, so the
partition padded inputs for a minimum that its pins never see, and the top
padded ``cpl1_ready`` on the shared pin net, which put about 160 ps on the
ready's setup path into ``read_ptr`` and left +5.5 ps of setup at SS
(port-hold-02, section 5).

2. Structure
============

The scripts are ``flow/wagga_rif/trunks.tcl`` (both trunks, the strip's
groups, the balances), ``flow/wagga_rif/clock.tcl`` (the clock stage) and
``flow/wagga_rif/eco.tcl`` (the balance rounds on the routed top).

- Partition trunk: root, then 2, 4 and 8 ``BUFx12f`` buffers, each placed
  at the midpoint of the pins that it serves, fixed on the second row from
  the top of the core before legalization, and ending at the eight
  ``core_clk`` pins. On placement estimates the pins lie within 1.3 ps.
- Strip trunk: the same binary tree behind the core clock mux to one tap a
  slice, at the centroid of the slice's registers, and a centre tap behind
  as many buffers over the centre units. Sinks of no unit (the strip's
  lockup latches) go to the nearest tap.
- Groups: each tap drives its slice's six clock gates directly and its free
  registers (411 a slice, 72 at the centre) behind one buffer of their own
  (``strip_free_*``), so that every register sits behind one cell and one
  local tree.
- Local trees: the builder runs twice with ``-clk_nets``, first behind every
  clock gate and free buffer, then below the taps and behind the ring clock
  mux. The second pass counts the latency of the trees that the first built.
- The partitions' mean register latency behind the pin is written by the
  partition's functional view session of each corner beside its view
  (``rif_port_<corner>.clock``: SS 332.0 ps, FF 187.7 ps on build b12), and
  the top moves it by the view's latency change with the slew at its pin.

3. Runs
=======

Each attempt below was judged on the figures that the stage prints
(``clock:`` lines of ``4_cts.log`` and ``6_eco.log``), at SS in ``func``
unless said. Strip figures are the spread of the strip's registers.

Clock stage, on placement estimates (scratch runs on the placements of b8
and b9):

====================================================== ===================================
Attempt                                                Result
====================================================== ===================================
one builder pass on taps and gated nets                gated and free registers of a slice
                                                       up to 140 ps apart
two passes, gates first                                slices 20 to 38 ps wide
two passes with the free buffers                       slices 5 to 14 ps wide
taps: per-branch buffers, 15 ps step                   overshoot, strip to 1,036 ps
taps: one buffer a round, moving aim                   taps 560 to 596 ps
taps: whole buffers counted at the measured step,      taps 523.1 to 525.9 ps,
then the tap buffer's size                             strip 516.0 to 531.9 ps
====================================================== ===================================

ECO stage, on extracted wires:

====== ============================================ ============= ======== ========
Build  Balance                                      Strip, SS     Offset   Setup SS
====== ============================================ ============= ======== ========
b9     builder-era branch balance, taps, mux steps  58.3 ps       +16.7    +45.5
b9     subtrees by whole buffers, root sized        49.4 ps       -8.6     +11.3
b9     subtrees by buffers and sizes (smallest      29.0 ps       -1.0     +40.4
       sizes left out), mux buffers sized
b10    same, hold budgets with the top's margin     25.5 ps       -0.9     +58.1
b12    same, repair margin 60 ps, chain step,       30.0 ps       +0.3     +32.4
       offset rounds
b12    and the partition trunk's last buffers       30.6 ps       +0.4     +57.0
b13    subtrees to a planned aim within the sizes'  18.2 ps       +3.3     +50.7
       reach, offset rounds that read the sizes'
       reach, offset target +2 ps (section 6)
====== ============================================ ============= ======== ========

Offsets are the partitions' mean less the strip's, setup the flow's worst
in ``func`` at SS after repair. What each row taught:

- Sizing the strip trunk's root to a ``BUFx5`` (second b9 row) gave a
  156 ps edge on its 168 um wires: the offset read -8.6 ps at SS and about
  +65 ps at FF, since a slow edge costs far more at SS. The trunk's own
  buffers now keep their size, and the balance sizes no clock cell below
  ``BUFx4f`` or ``ICGx2``.
- A balance buffer in a chain adds 16.4 to 20.2 ps at SS on extracted wires,
  not the 27 ps of one driving a clock cell. Counted at 27 ps, three buffers
  left 43.7 ps of offset (b12); counted at 17 ps, five overshot to -19.7 ps.
  The offset is now closed in rounds that each measure the step of the
  round before, and may take buffers out.
- After routing, the partition trunk's pins spread 24 ps (west half later),
  and the top padded ``vrd_ready`` on its pin nets (setup +32.4 ps). The
  trunk's last buffers are now balanced like the strip's subtrees: the pins
  came within 3.2 ps and setup to +57.0 ps.
- In shift the ring registers came 17 to 19 ps after the strip after their
  whole buffers; the ring's chain is now measured once more on extracted
  wires, shortened by whole buffers where the ring is later and sized where
  it is earlier.

4. Hold budgets
===============

The partition's minimum delays (specification, section 7.9) took four
builds:

- b9: without the top's 8 ps margin (2, 3, 40, 20, 5 and -15 ps for the
  header, ready, broadcast and ``rst_n`` inputs and the port and event
  outputs). The top padded ``vrd_ready`` and ``cpl_ready`` with a delay cell
  on their pin nets to reach its margin, which cost the ready's setup path
  42.6 ps at SS (+40.4 ps in the flow). A first b9 partition with events at
  -45 ps (a 30 ps lag of the capture register counted in) put 98 delay cells
  on the event outputs of each partition, and was taken back.
- b10, b11: the margin in, with release 1.1's paths. ``rst_n`` got 15 ps from
  a 34.0 ps path and the partition padded it on its pin net (90 ps at SS),
  which cut ``ev_valid``'s setup slack to +25.7 ps.
- b12 on: the input paths of b10's routed top (header 15.5, ready 18.7,
  broadcast 51.9, ``rst_n`` 45.6 ps), giving -3, 0, 33 and 27 ps. The
  partition still pads ``rst_n`` for shift and capture, where its minimum
  is 0 against ``scan_clk``, so ``ev_valid`` reads +24.7 ps of setup in the
  partition's flow against its 450 ps output budget; flat timing of the
  real path is the judge (section 5).

The release run r6 stopped at the partition's ``sdc`` check: sign-off holds
each SDC minimum to the first figure of its ``[[timing.port]]`` entry, and
the entries still read 0. They now carry the derived figures.

5. Results of r7 and r8
=======================

Release run r7 (commit 3b474c2) failed the top's ``electrical`` check
(``ring_clk`` port unbuffered; ``test_mode`` at the core clock mux 327 ps
against 320) and was followed by r8 (commit 87c588c):

- ``rif_port`` SIGNOFF PASS; ``wagga_rif`` failed ``record`` alone, since
  ``runs/signoff.csv`` still held release 1.1's top figures;
- top setup at SS in ``func`` +68.2 ps at sign-off, +72.0 ps flat; hold at
  FF +4.0 ps at sign-off, +7.8 ps flat;
- strip tree 31.8 ps SS, 33.9 ps FF; offset -10.9 ps SS, -3.0 ps FF;
  port skew 24.7 ps SS, 14.6 ps FF; each partition 27.2 ps SS.

Run r6 (commit 7bf9ce3) had read 28.3 ps SS and -5.9 ps.

6. Balance to a planned aim (b13)
=================================

Cause, read on r8's routed top (``6_eco.odb`` with its last extraction,
late arrivals at SS in the flow's session):

- The strip's spread came from the subtrees' means, not from inside them.
  The 58 subtrees' means lay from 594.6 to 624.0 ps, while each subtree's
  own registers spread 1.3 to 8.0 ps (median 3.3 ps).
- Every subtree was aimed at the latest one. A subtree 10 to 20 ps early
  could not get there: one buffer at its clock input adds about 27 ps and
  was left out below 16 ps of need, and 46 of the 49 clock gates already
  stood at ``ICGx2``, the smallest size allowed, so no size was slower.
  The latest subtree (``u_slice0.u_snap_gate``, 624.0 ps) lay 5 ps above
  the next, and no round made it quicker.
- The offset rounds stalled. Once less than half a buffer was left, each
  round could only size the buffers after the core clock mux. Rounds 2 to 4
  of r8 chose the sizes that they already had, and left the flow's offset
  at -5.6 ps.
- The flow read the offset 5.3 ps above the flat check at SS on r8, and
  6.3 ps above it on r6. At FF the flat check read 7.8 and 6.1 ps above its
  own SS figure. The difference lies behind the partitions' pins. On r8's
  partition, with the same SPEF and no driver at the clock pin, the mean
  late latency of the partition's registers at SS was:

  ========================================================= ==========
  Reading                                                   Mean
  ========================================================= ==========
  view session, database and flow extraction (the flow's)   334.4 ps
  database with sign-off's own extraction                   331.8 ps
  netlist with the flow's extraction (the flat check's)     326.6 ps
  ========================================================= ==========

  One net shows where this comes from. The clock net behind the
  partition's clock multiplexer carries 19.17 fF of wire in the
  database session and 18.56 fF from the netlist, with the same SPEF.
  Its wire delay to the first buffer is then 6.0 ps in one and 4.2 ps in
  the other.

Changes (``flow/wagga_rif/balance.tcl``, ``flow/wagga_rif/eco.tcl``):

- Each subtree's reach by size is read first: its sample's mean at every
  size of its driving cell, which is then put back. For each candidate aim,
  in steps of 0.25 ps, each subtree takes the count of whole buffers, from
  taking out its whole chain up to three more, whose reach lies nearest.
  Each buffer moved counts 1 ps against it. The aim with the smallest
  largest miss is taken, and sizes then take up the rest toward the aim
  that sizes alone reach best. The partition trunk's last buffers are
  balanced the same way.
- Each offset round reads how far the sizes of the buffers after the core
  clock mux reach either way. It moves whole buffers only where the
  resulting chain's sizes cannot reach the target, and stops once a round
  would change no size.
- The flow's target for the offset is +2 ps, which puts the flat check's
  SS and FF figures about equally either side of the designed 0 ps.
- A balance buffer taken out leaves one net. Any wire that net still holds
  is taken off, so that the round routes it again. On b13 no joined net
  had kept a wire, and no connected net of the routed top is without one.

Result on build b13, which is r8's partition and r8's top up to routing
with the new ECO stage. Flat figures are from the own ``check-flat`` and
``check-figures``:

=============================================== ============ ============
Figure                                          SS           FF
=============================================== ============ ============
flow: subtree means after the first round       498.2 to     --
                                                513.9 ps
flow: strip registers, late                     590.8 to     --
                                                609.0 ps
flow: offset after two rounds                   +3.3 ps      --
strip's tree, ``core_clk`` (bound 30 ps)        17.9 ps      22.8 ps
strip's tree, ``scan_clk4`` in shift            17.9 ps      23.0 ps
offset, partitions less strip (bound 10 ps)     -2.5 ps      +2.3 ps
each partition's tree                           27.2 ps      19.6 ps
port skew, ``core_clk``                         22.2 ps      13.0 ps
flat setup, ``func``                            +65.7 ps     +266.4 ps
flat hold, ``func``                             +20.5 ps     +7.8 ps
=============================================== ============ ============

The first round put 106 buffers in, and the settle round took 13 out. The
first offset round took one buffer out (-10.5 to +8.4 ps), and the second
sized one (+3.3 ps). The flow's setup figure in ``func`` at SS fell from
+61.9 ps (r8) to +50.7 ps. Its worst path is ``vrd7_ready``, which now
carries a second hold cell at the top.

The top's capture view at SS had read ``scan_out[7]``'s early clock to
output 0.49 ps late against flat timing on r8 (1.49 ps before the views'
1 ps margin). The margin for the top's early tables is now 2 ps
(``flow/wagga_rif/views.tcl``).

7. Open
=======

- The balance is judged at SS only. FF follows from the like structure,
  and reads 4.9 ps wider on b13.
- The flat check reads the partitions' internal latency from the netlist,
  about 2.5% shorter than a database session with the same SPEF (section
  6). The offset's target allows for it.
