.. ===========================================================================
.. integration.rst : notes for placing Wagga-RIF in the chip
.. ===========================================================================

=============================
Wagga-RIF integration notes
=============================

1. Design
=========

Wagga-RIF is the requester ID filter of an eight-port PCIe Gen5 switch, in
ASAP7 at a core clock of 1 GHz or 1.2 GHz. It is delivered as one hard
block, ``wagga_rif``, which holds eight copies of the hardened port
partition ``rif_port`` (``u_port0`` to ``u_port7``) in one row, the top
strip above them with the register ring node, the update engine, the
counters and the logs, and a band of rows below them for the header port
buffers. The ports, formats and register map are defined in *Wagga-RIF
interface*, and the architecture in *Wagga-RIF specification*.

Every figure in these notes comes from the release run ``release-1.1``
(build ``r5``, commit 69d0f37), which built both levels from a clean checkout
and ran the sign-off command on each, unless another run is named. The same
run gives the figures of *Wagga-RIF releases*, section 3.4. Figures that
rest on the SRAM's typical-only view are estimates (section 8).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle with the sizes given in the following table. The
LEF view holds the outline, the pins and the blockages.

============================ ======================== ==========================
Item                         Value                    Source
============================ ======================== ==========================
die                          682.182 x 220.05 um      LEF view, build r5
area                         0.1501 mm2, ratio 3.10:1 LEF view, build r5
core                         680.02 x 217.89 um,      final figures, build r5
                             1.08 um inside the die
partition                    77.814 x 190.62 um       LEF view, build r5
channel between partitions   6.43 um                  own ``check-figures``, r5
routing layers               M1 to M7                 sign-off limits
supply layers                M7 straps, M8 and M9     power grid stage
                             mesh, pins on M8 and M9
============================ ======================== ==========================

The block routes signals on M1 to M7 and its supply on M7 to M9 over the
whole outline, so no chip wire may cross it. The eight transaction layers
are expected south of the block in port order and the crossbar north of it,
so that no header or verdict net runs along the block.

2.2 Pin sides and order
-----------------------

The pins of each edge are counted in the following table. Neighbouring
signal pins stand at least two tracks apart.

====== ===== ======== ===============================================================
Edge   Pins  Layers   Ports and order
====== ===== ======== ===============================================================
south  1,296 M5       ``hdr<p>_valid``, ``hdr<p>_data``, ``hdr<p>_ready``, 162 a
                      port, port 0 at the west end, each port under its partition
north  2,146 M5       ``vrd<p>_`` and ``cpl<p>_``, 268 a port, in port order from the
                      west above each partition, and ``core_clk``, ``rst_core_n``
                      at the centre (x = 338.2 to 338.3 um)
west   181   M4, M6   ring, ``ring_clk`` and ``rst_ring_n`` beside the strip
                      (y = 199 to 219 um), then ``scan_clk0`` to ``scan_clk4``,
                      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
                      (y = 7 to 199 um)
east   0
====== ===== ======== ===============================================================

The pins of one port stand within the width of its partition, which repeats
every 84.24 um. In build r5 the header pins of port ``p`` span about 17.1 um
starting at x = 32.70 + 84.24 p um, and its verdict and completion pins about
39.1 um starting at x = 26.65 + 84.24 p um, each within 0.05 um because the
pins sit on the routing tracks. The pin placer orders the bits
inside a port by the routes inside the block, not by bit number, so the
chip's wiring takes each bit's position from the LEF view.

3. Clocks and latency
=====================

3.1 Clocks
----------

The block has the clocks of the following table. Each enters at its own pin,
and no clock is divided or forwarded inside the block.

================ ========= ============================================ ============ ==========
Clock            Frequency Source in the chip                           Setup unc.   Hold unc.
================ ========= ============================================ ============ ==========
``core_clk``     1 GHz or  clock of the PCIe datapath, which also       30 ps        8 ps
                 1.2 GHz   clocks the transaction layers and crossbar
``ring_clk``     200 MHz   register ring clock, asynchronous to         150 ps       8 ps
                           ``core_clk``
``scan_clk0``    100 MHz   tester, one pin per scan group, staggered    300 ps       8 ps
to ``scan_clk4``           by 2 ns (section 7)
================ ========= ============================================ ============ ==========

The chip's jitter and skew at the clock pins must stay within these
uncertainties. ``core_clk`` and ``ring_clk`` need no phase relation, because
every signal between them crosses through a synchronizer inside the block.

``core_clk`` has two speed grades, 1 GHz with a period of 1.0 ns and 1.2 GHz
with a period of 0.832 ns. One layout of each level is built against the
1.2 GHz grade and signed off at both. The grades differ only in the core
period and in the core-clock port budgets of both levels (section 4), and
the uncertainties above hold at both (*Wagga-RIF specification*, section
10.1).

3.2 Latency at the port registers
---------------------------------

The clock latency from the block's pin of each clock to the registers that
take or drive a port is given in the following table, as the range over the
eight ports in release-1.2 (build r9). Each figure is the rising-edge arrival
midway between early and late, through the built trees of both levels with
extracted wires, in ps. The ready and result row covers the registers behind
``vrd<p>_ready``, ``cpl<p>_ready``, ``hdr<p>_ready``, ``vrd<p>_`` and
``cpl<p>_``. The clock gate row covers the gate at the partition's input
register and the gate of its outcome queue, whose enables come from
``hdr<p>_valid`` and the ready inputs. The valid and ready outputs of port
``p`` are also gated with the port's reset register in the strip
(``u_slice<p>.port_rst_n``).

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Registers
     - Clock
     - SS
     - FF
   * - header inputs
     - ``core_clk``
     - 547.8 to 563.1 ps
     - 313.7 to 322.8 ps
   * - ready and results
     - ``core_clk``
     - 531.8 to 560.4 ps
     - 301.3 to 316.2 ps
   * - clock gates
     - ``core_clk``
     - 463.8 to 477.7 ps
     - 266.8 to 274.1 ps
   * - port reset registers in the strip
     - ``core_clk``
     - 553.4 to 563.3 ps
     - 309.2 to 320.0 ps
   * - ring port registers
     - ``ring_clk``
     - 261.1 to 268.6 ps
     - 144.2 to 152.6 ps
   * - clock gate of the ring ports
     - ``ring_clk``
     - 188.9 ps
     - 104.8 ps

The mean latency over every register on the clock in release-1.2 (build r9)
is 554.0 ps at SS and 314.3 ps at FF for ``core_clk``, and 263.7 ps and
147.6 ps for ``ring_clk`` (own ``check-flat``). The chip's clock tree
balances the block as one sink with that insertion delay. The partitions'
pins hang from one matched trunk and the strip's registers are held to the
partitions' mean (section 3.5), so a port's latency does not grow with its
distance from the clock pin. In release-1.2 (build r9) the skew over the
port registers of the whole block is 22.2 ps at SS and 13.0 ps at FF (own
``check-figures``). The Liberty views carry these latencies in their arcs.

The figures are measured with ``checks/figures/port_latency.tcl`` on the
netlists and SPEF that the flat timing check copies from the final layouts
(``build/checks/flat/inputs``), one session at SS and one at FF, each of
about 10 s on build r5. The sessions are not part of the release run. They
ran after it (build r9) from the same checkout, in the layout tool that runs the flat
timing check (``FLAT_EXE`` in the tools' make include), as given in the
following example.

.. code-block:: sh

   LATENCY_INPUTS=build/checks/flat/inputs LATENCY_KIT=build/kit \
   LATENCY_CORNER=SS LATENCY_OUT=build/checks/latency/func_SS.txt \
   $FLAT_EXE -no_splash -threads 2 -exit checks/figures/port_latency.tcl

The script stops when a loaded net has no parasitics, because a latency over
ideal wires reads short. It was seen to stop on build r5 with the
partition's SPEF read into ``u_port0`` alone
(``LATENCY_SPEF_COPIES=u_port0``, 88,225 nets without parasitics). On build
r4 it stopped the same way in ``openroad`` 26Q2, whose hierarchical link
left 4,948 of the top's nets without their parasitics from the same SPEF, so
no figure was taken there.

3.3 Clock structure
-------------------

``core_clk`` enters at the centre of the north edge and splits at once into
two trunks of fixed ``BUFx12f_ASAP7_75t_R`` buffers. The partition trunk
carries the raw clock to the eight partitions' ``core_clk`` pins, and each
partition's own tree starts at the clock multiplexer behind its pin. The
strip trunk starts behind ``u_core_clock_mux`` and carries the clock of the
strip's registers. The multiplexer passes ``scan_clk4`` in test, so
``scan_clk4`` reaches the strip through the same multiplexer and trunk.
Each trunk is a binary tree in the strip's free rows. A script in the clock
stage places every trunk buffer at the midpoint of the pins or taps that it
serves and fixes it before legalization, so every branch of a trunk has the
same buffers and the same length of wire. The trunks are given in the
following table.

========== ===================== ======================= ================================================
Trunk      Source                Buffers                 Ends
========== ===================== ======================= ================================================
partition  ``core_clk`` pin      root, then 2, 4 and 8   ``core_clk`` pins of ``u_port0`` to
                                                         ``u_port7``, one last buffer each
strip      ``u_core_clock_mux``  root, then 2, 4 and 8,  one tap a slice, at the centroid of the slice's
                                 and a chain of three    registers, and a centre tap for the units at
                                 from the root           the centre, each behind four buffers
========== ===================== ======================= ================================================

Each tap drives the clock gates of its unit directly, and its free
registers, those behind no gate, through one buffer of their own at their
centroid (``strip_free_<tap>``). Every register of the strip therefore sits
behind one clock gate or one free buffer. Sinks of no unit, such as the
lockup latches at the ends of the strip's chains, join the nearest tap.

The tree builder builds only the local trees and leaves both trunks as they
are. It works first behind every clock gate and free buffer, and then below
the taps and behind ``u_ring_clock_mux``, so that the second pass counts the
latency of the first. The taps are then evened out on placement estimates
by balance buffers at their inputs and by the sizes of the tap buffers. On
the routed and extracted top, the following are balanced in measured
rounds, each judged on the extraction that the round before left:

- the subtrees behind the strip's clock gates and free buffers, to one aim
  within their reach by size, by balance buffers at their clock inputs and
  then by sizes,
- the partition trunk's eight last buffers, one for each pin, in the same
  way,
- the strip's mean arrival against the partitions' mean register arrival,
  by buffers after ``u_core_clock_mux`` and by their sizes. The flow aims
  its own reading of the offset at +2 ps, which puts flat timing at SS and
  FF about equally either side of 0 (*runs/clock-structure-01*,
  section 6).

A partition's mean register arrival is the late arrival at its pin plus the
mean latency behind the pin from the partition's clock latency file
(section 3.4). The trunk buffers keep their size in every round, so that
their edges stay as sharp at SS as at FF and the offset does not move
between the corners. After the balance in release-1.2 (build r9) the eight
partition pins see ``core_clk`` within 5.1 ps of one another at SS (the
flow's reading).

In ``func`` the ring's tree is balanced to its latest register. In shift,
buffers after ``u_ring_clock_mux`` bring the ring registers to the strip's
arrival of ``scan_clk4``, so that the ring registers shift with the strip's.
``scan_clk0`` to ``scan_clk3`` each reach the ``scan_clk`` pins of one pair
of partitions through a tree of the builder. Hold is repaired once, after
the balance.

3.4 Partition clock latency file
--------------------------------

The partition's timing views give only the earliest and latest clock path
behind its ``core_clk`` pin, while the top's balance needs the mean of its
registers. The partition's functional timing session of each corner
therefore writes ``rif_port/views/rif_port_<corner>.clock`` beside the view,
for SS, TT and FF. The file belongs to the hand-off. A top balanced against
the partition's views needs it, and this block's top level reads the SS and
FF files. It holds one comment line and one line of figures, as in the
following template.

.. code-block:: text

   # mean, earliest and latest core_clk arrival at the registers behind the pin, ps, <corner>, <count> registers
   core_clk <mean> <earliest> <latest>

The fields of the figure line are separated by single spaces and are given
in the following table.

===== ============== ================================================
Field Value          Content
===== ============== ================================================
1     ``core_clk``   the clock
2     ps, 2 decimals mean of the registers' late arrivals
3     ps, 2 decimals least of the late arrivals
4     ps, 2 decimals greatest of the late arrivals
===== ============== ================================================

Each arrival is the late rising-edge arrival at the clock pin of an
edge-triggered register on ``core_clk``, on the partition's final layout
with its extracted wires and the 5% derate of its constraints. The SRAMs are
left out, because their clocks are taken ahead of the registers on purpose
(*Wagga-RIF specification*, section 7.6). The arrivals count from an ideal
edge at the pin, since the views are written without a port driver. A top
therefore moves the mean by the view's change of clock tree latency
(``max_clock_tree_path`` of ``core_clk``) from an ideal edge to the slew at
its pin, and adds the result to the late arrival at the pin. The file is
rebuilt with its corner's timing view (``rif_port-views``).

3.5 Clock rules for a top
-------------------------

The budgets of both levels count from the mean clock arrival at the
registers of their own level, so they add up only while the strip's
registers and the partitions' registers see ``core_clk`` at the same mean
time. The designed offset between them is 0 ps. A top built on the
partition's views must keep the rules of the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Bound
   * - Each partition's ``core_clk`` pin takes the raw ``core_clk`` from a
       trunk matched over the eight pins, never through the top's clock
       multiplexer.
     - the same buffers and length of wire on every branch
   * - The strip's registers are held to the partitions' mean register
       latency behind their pins, from ``rif_port_<corner>.clock``.
     - offset within 10 ps either way, at SS and FF
   * - The strip's own tree is bounded, as the spread of its ``core_clk``
       registers in ``func`` and of its ``scan_clk4`` registers in shift.
     - 30 ps
   * - The top's margins at the boundary are timed with OCV over the two
       trunks' unshared latency.
     - the 5% derate on the whole latency from the clock port

The trunks share only the clock port, so no common path credit applies
below it, and OCV acts on about 500 ps of latency at SS from the port to the
registers on either side of a path between the strip and a partition
(*Wagga-RIF specification*, section 7.6). The offset bound is the share
that the partitions' minimum delays keep for it (section 4.2), and the
maximum budgets of the 1 GHz grade cover it as well. Those of the 1.2 GHz
grade hold the offset of the measured layout instead, as given in section
4.2. Each partition's own spread is the partition's figure, judged against
the partition's own 30 ps bound, and is not added to the top's.

The figures of release-1.2 (build r9) are given in the following table, from
the rows of the own ``check-figures`` on flat timing. Latencies count from
the top's clock port.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Row of ``check-figures``
     - Bound
     - SS
     - FF
   * - ``skew core_clk top`` in ``func``, the strip's own tree
     - 30 ps
     - 17.9 ps
     - 22.8 ps
   * - ``skew scan_clk4 top`` in shift
     - 30 ps
     - 17.9 ps
     - 23.0 ps
   * - ``offset core_clk partition - top`` in ``func``, the partitions'
       mean arrival less the strip's
     - 10 ps either way
     - -2.5 ps
     - +2.3 ps
   * - ``skew core_clk each partition`` in ``func``
     - 30 ps
     - 27.2 ps
     - 19.6 ps

4. Port budgets
===============

4.1 Block ports
---------------

The delays that the chip must meet at the block's ports are given in the
following table for each grade. They are maximum delays at SS, 0.63 V,
100 C with 5% OCV. Each counts from the mean clock arrival at the block's
registers on that clock (section 3.2), which the Liberty views turn into
arcs at the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 44 12 8 18 18

   * - Ports
     - Clock
     - Dir
     - 1 GHz
     - 1.2 GHz
   * - ``hdr<p>_valid``, ``hdr<p>_data``
     - core_clk
     - in
     - 350 ps
     - 292 ps
   * - ``hdr<p>_ready``
     - core_clk
     - out
     - 300 ps
     - 250 ps
   * - ``vrd<p>_valid``, ``vrd<p>_data``, ``cpl<p>_valid``,
       ``cpl<p>_data``
     - core_clk
     - out
     - 450 ps
     - 375 ps
   * - ``vrd<p>_ready``, ``cpl<p>_ready``
     - core_clk
     - in
     - 450 ps
     - 375 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ring_clk
     - in
     - 2.2 ns
     - 2.2 ns
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     - out
     - 2.2 ns
     - 2.2 ns

At 1.2 GHz each core-clock budget keeps its share of the period at 1 GHz,
rounded up to the next picosecond: 35% for the header inputs, 30% for
``hdr<p>_ready``, and 45% for the verdict and completion outputs and their
ready inputs (*Wagga-RIF specification*, section 10.1). The header budgets
are scaled in this way on the assumption that the transaction layer runs on
``core_clk`` and scales with it. The integrator must confirm them against
the logic that drives ``hdr<p>_valid`` and ``hdr<p>_data`` and samples
``hdr<p>_ready``.

The minimum delay is 0 on every port, so the chip holds each input until the
clock edge at the block, and each output holds until that edge. At both
grades the header inputs leave 65% of the cycle to the block, because the
transaction layer decodes at the PHY end of the die and samples
``hdr<p>_ready`` early.

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF. Each switching port has its own buffer inside the block.
Every header, verdict and completion output comes from a register, with valid
and ready ANDed with the port's registered reset. ``ring_in_ready`` depends
on ``ring_in_data`` within the cycle, because the address decides whether an
access must wait.

In release-1.2 (build r9) the worst setup slack of the block at SS in
``func`` is 57.50 ps at sign-off and 65.65 ps in flat timing, on
``vrd7_ready`` into the clock gate of ``u_port7``'s outcome queue. Hold is
met at FF with 1.87 ps at sign-off, on the header inputs of ``u_port1``,
and with 7.80 ps on the worst path of the block in flat timing, where the
worst hold between the levels is 11.41 ps at FF (own ``check-flat``, flat
across both levels). In release 1.1 (build r5) the worst setup path ran from
``cpl1_ready`` to the read pointer of the outcome queue in ``u_port1``
(``u_outcome_queue.read_ptr[2]``), with 0.74 ps of slack at SS in flat
timing, because the top padded the ready on its pin's net for the
partition's hold. Section 4.2 gives the budgets that take that delay off
the path.

The top's setup goal at SS in ``func`` is 5% of the period, +50 ps at 1 GHz
and +42 ps at 1.2 GHz, at sign-off and in flat timing on every path of the
top and through a partition pin. In release run r11 the top reached
+44.1 ps in flat timing at 1.2 GHz and +40.0 ps at sign-off, on the ready
inputs of ports 4 to 7 into the clock gate of each outcome queue, so the
sign-off goal is missed by 2.0 ps (*Wagga-RIF releases*, section 1.4).

4.2 Partition port budgets
--------------------------

The partition ``rif_port`` is timed in ``func`` against the budgets of the
following table, which the SDC view of each grade carries. Every budget
counts from the partition's mean clock arrival at its own registers. At
1 GHz the maximum delays of the stream pins follow from the block's budgets
of section 4.1 and the top's port buffers and wires, and those toward the
strip from the strip's own paths (*Wagga-RIF specification*, section 7.9).
At 1.2 GHz each maximum delay is the top's share of the path at the pin,
measured in flat timing, which holds the trunks' OCV and the layout's
offset, plus the top's setup goal of 42 ps, rounded up to 5 ps. The shares
were measured on build b15 (*Wagga-RIF specification*, section 10.2).
``rst_n`` and the valid outputs that it gates share one path through the
partition, so they keep their first estimates (150 ps and 487 ps), whose
sum that path meets with +45.3 ps in flat timing. The scan pins keep
450 ps at both grades, since no path reaches them in ``func``.

The minimum delays do not depend on the grade and are one set for both.
Each is the top's shortest path outside the partition at FF, less the
designed offset of the partitions' mean arrival after the strip's (0 ps),
less its bound (10 ps) and less the top's hold margin (8 ps), so it can be
negative. Toward the slice registers the margin is left to the top, and
the event outputs take the bound alone. Their derivation is given in
*Wagga-RIF specification*, section 7.9.

.. list-table::
   :header-rows: 1
   :widths: 28 6 11 11 10 34

   * - Partition pins
     - Dir
     - Maximum, 1 GHz
     - Maximum, 1.2 GHz
     - Minimum
     - Shortest path outside, at FF
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 420 ps
     - 400 ps
     - -3 ps
     - port buffer and wire
   * - ``vrd_ready``, ``cpl_ready``
     - in
     - 520 ps
     - 495 ps
     - 0 ps
     - port buffer and wire
   * - ``bc_valid``, ``bc_data``
     - in
     - 450 ps
     - 550 ps
     - 33 ps
     - broadcast register and wire
   * - ``rst_n``
     - in
     - 200 ps
     - 150 ps
     - 27 ps
     - slice reset register and wire
   * - ``hdr_ready``
     - out
     - 360 ps
     - 365 ps
     - -2 ps
     - wire and port buffer to the output port
   * - ``vrd_valid``, ``vrd_data``, ``cpl_valid``, ``cpl_data``
     - out
     - 520 ps
     - 487 ps
     - -2 ps
     - wire and port buffer to the output port
   * - ``ev_valid``, ``ev_data``, ``init_done``
     - out
     - 450 ps
     - 280 ps
     - -15 ps
     - wire to the slice register, less its hold, without the margin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 450 ps
     - 450 ps
     - 0 ps
     - none timed in ``func``, where the scan hop is a false path

The minimum delays are valid only while the top keeps the offset of section
3.5 within 10 ps and repairs its own hold with a margin of 8 ps. A top that
keeps another bound or margin must derive them again. In shift and capture
the partition's minimum delays stay at 0, except that of ``scan_en`` in
capture, which is the 2 ns after the top's edge at which the tester changes
it (section 7.4).

The maximum delays at 1.2 GHz hold the offset of build b15's layout
(-4.6 ps at SS), so an offset anywhere within the 10 ps bound moves a
boundary path by at most 14.6 ps. A top's least boundary margin in flat
timing must then be 14.6 ps or more above the 42 ps goal for the bound to
hold without a further check. The own flat check judges the goal on the
layout as built.

Each level repairs the hold that it owns. The partition repairs the hold of
its own paths against these budgets, on the branch that fails and never on a
pin's net, so the setup path from ``vrd_ready`` and ``cpl_ready`` into
``read_ptr`` of the outcome queue carries no delay. The top repairs what its
own tree and wires add beyond the paths of the derivation, with its 8 ps
margin. That includes the lag of a capture register that sees the clock
after the strip's mean arrival. The top repairs hold once, on extracted
wires after the clock balance, and flat timing across both levels (own
``check-flat``) checks every boundary path at the end.

5. Resets
=========

5.1 Order
---------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released inside the block through a two-flop synchronizer
on its own clock. Every other register has a synchronous reset, so each reset
must be held low for at least four ``ring_clk`` cycles (20 ns) with both
clocks running, which also lets the other domain see it.

At power-up both resets are asserted together with both clocks running. They
can be released in either order, and no port accepts a transfer while the
logic behind it is in reset. Software reads STATUS[0] before it counts on its
rules. A commit offered during the table clear is held with ``ring_in_ready``
low. One offered while the core domain is still in reset is cancelled and sets
STATUS[2].
After a scan test both resets are applied before functional use.

Each reset can also be applied alone while the other domain runs. Its effect
is given in *Wagga-RIF specification*, section 5, and *Wagga-RIF interface*,
section 8. A core reset clears the rule tables, epochs, completer IDs,
counters and logs. A ring reset clears the staged rule, the injection mask,
STATUS and the ring node, and traffic goes on.

5.2 Cycles after release
------------------------

The steps from the release of ``rst_core_n`` to the first header are given
in the following table. Each counts rising ``core_clk`` edges, starting at
the first edge that samples the pin high.

======================================== ====== ===========================
Step                                     Edges  Register
======================================== ====== ===========================
reset synchronizer                       2      ``u_core_reset_sync``
port reset register in the strip slice   1      ``u_slice<p>.port_rst_n``
table clear start                        1      ``u_table_clear``
all-zero row written into rows 0 to 255  256    every way of the partition
``hdr<p>_ready``, after ``init_done``    1      ``ready_q``
======================================== ====== ===========================

``hdr<p>_ready`` of every port therefore rises 261 core cycles after the
release, or 262 when the first synchronizer flop resolves late, and the first
header is taken on the edge after. The testbench measures this in every run
of the top's sign-off and reported 261 cycles in release-1.1. The valid
outputs stay low until the first header's outcome. One edge after the last
``init_done`` the centre registers ``tables_ready``, which reaches STATUS[0]
through a two-flop synchronizer in the ring domain. The core side neither
captures nor acknowledges a commit before then.

After ``rst_ring_n`` is released, ``ring_in_ready`` rises for ring-domain
registers after the two edges of ``u_ring_reset_sync``. Accesses to
core-domain registers and commits (COMMIT of kind 0 to 2) are held for three
more ring cycles, and the core side ignores the ring's toggles for three core cycles
after it has seen the ring reset end. These ring counts follow from the RTL.
The testbench covers each reset alone with an access in the first cycle
after release, but does not print them as figures.

6. Supply and bumps
===================

The block has one supply, VDD and VSS, and no power domains. The supply pins
are the vertical M9 straps of the mesh, 1.6 um wide on a 10 um pitch for each
rail, 68 for VDD and 67 for VSS in build r5, running from y = 1.07 to
218.98 um. The M8 mesh runs across them at the same width and pitch, and its
straps (22 for VDD and 21 for VSS) are pin shapes of the LEF view too. M7
straps of 0.544 um on a 5.4 um pitch carry the supply down to the partitions'
M6 straps and the rails of the strip and band.

The IR results assume VDD and VSS bumps on a 50 um pitch for each rail over
the whole outline. The two rails lie on one lattice of 25 um, VDD on the
even sites and VSS on the odd ones in both directions, which gives 70 VDD and
52 VSS bumps in build r5 (27 x 9 sites from x = 16.09 um, y = 10.03 um). Each
bump is a 16 um pad that feeds every M9 strap of its rail under it at five
points. The feed points are kept in ``signoff/wagga_rif_power.toml``. The
chip's bump map must match this grid over the block, and with fewer or offset
bumps the IR runs must be repeated.

The static IR limit is 3% per rail, at 1.25 times the power of all eight
ports taking a header every cycle with rule writes streaming, and in shift at
random-fill activity. At the workload's own power this is 2.4%, divided
into 1.9% for the top level and 0.5% for a partition. The results of the own ``check-ir`` on
build r5 are given in the following table, as percentages of 0.63 V with both
levels added. They are estimates, because the SRAMs are counted at fixed
figures (2.5 mW active, 0.1 mW disabled) from a typical-only view.

===== ===== ========= ========== ============= ============ =====
Case  Scale Power     Rail       Top at its    Partition    Sum
                                 worst         own
===== ===== ========= ========== ============= ============ =====
func  1.25  168.3 mW  VDD        0.421%        0.397%       0.82%
func  1.25  168.3 mW  VSS        0.488%        0.428%       0.92%
shift 1.0   14.8 mW   VDD        0.066%        0.093%       0.16%
shift 1.0   14.8 mW   VSS        0.168%        0.089%       0.26%
===== ===== ========= ========== ============= ============ =====

The block draws 134.7 mW at the workload at SS, of which the 32 SRAMs are
80 mW. The drop in the package and the bumps is not part of these figures.

7. Test mode and scan
=====================

7.1 Shift groups
----------------

For a scan test the clock entries and resets are set as given in section
7.3, and ``scan_en`` at 1 shifts the chains.

The chains shift in five groups, one per tester clock pin, as given in the
following table. Each shift clock has a 10 ns period with its falling edge
5 ns after its rising edge. The chain lengths come from the own
``check-scan-wagga_rif`` on build r5, and the latencies, the mean arrival at
the group's registers, from the own ``check-flat`` on r5.

========== ====== ========================= ======= ======================== =========== ==========
Clock pin  Rising Scan group                Chains  Length                   Latency SS  Latency FF
========== ====== ========================= ======= ======================== =========== ==========
scan_clk0  0 ns   ``u_port0``, ``u_port1``  0 to 3  1,976 1,924 2,072 2,012  366 ps      216 ps
scan_clk1  2 ns   ``u_port2``, ``u_port3``  4 to 7  as chains 0 to 3         439 ps      268 ps
scan_clk2  4 ns   ``u_port4``, ``u_port5``  8 to 11 as chains 0 to 3         578 ps      369 ps
scan_clk3  6 ns   ``u_port6``, ``u_port7``  12 to   as chains 0 to 3         649 ps      411 ps
                                            15
scan_clk4  8 ns   top, core and ring        16 to   2,610 2,606 2,609 2,604  586 ps      354 ps
                  registers                 19      (1.3: 2,616 2,612
                                                    2,615 2,610)
========== ====== ========================= ======= ======================== =========== ==========

The release 1.3 ECO adds three registers to each slice (``lost``,
``unread`` and ``status_clear``). Each slice's three are stitched in a row
behind the last flop of the group of free registers that holds its
``log_free`` register, so no new hop crosses between clock subtrees, and
each of chains 16 to 19 grows by six flops. The count added to each chain
is even, so every chain keeps its polarity. A full load of the release 1.3
top takes 2,616 shift cycles.

Chain ``4g + k`` runs from ``scan_in[4g+k]`` through chain ``k`` of
``u_port(2g)`` and then of ``u_port(2g+1)`` to ``scan_out[4g+k]``. No chain
crosses between groups, so each edge switches the flops of at most two
partitions. A full load takes 2,610 shift cycles (26.1 us at 100 MHz). The
scan flop has an inverted output only, so a chain with an odd count of
inversions returns its input inverted. In build r5 that is chain 18. The
chain order files give the length, polarity, group and lockup latches of
every chain.

7.2 Tester edges
----------------

The tester changes every input 2 ns after the rising edge of its group's
shift clock and strobes every output in the last 2 ns before the next rising
edge of that clock. Both times count from the mean arrival at the group's
registers, so at SS an input of group 0 changes about 2.37 ns after the edge
at the pin. The times within the tester's 10 ns period, with ``scan_clk0``
rising at 0, are given in the following table.

========== =========== ============== ============================================
Clock pin  Rising edge Inputs change  Outputs strobed
========== =========== ============== ============================================
scan_clk0  0 ns        2 ns           8 to 10 ns
scan_clk1  2 ns        4 ns           0 to 2 ns of the next period
scan_clk2  4 ns        6 ns           2 to 4 ns of the next period
scan_clk3  6 ns        8 ns           4 to 6 ns of the next period
scan_clk4  8 ns        0 ns of the    6 to 8 ns of the next period
                       next period
========== =========== ============== ============================================

The same budgets apply to every functional pin in shift mode, against the
clock of the group that owns it: each port's streams against its partition
pair's clock and the ring against ``scan_clk4``. The tester compares only
``scan_out`` while it shifts and masks every functional output, because the
strip's port reset registers shift too and reach the valid and ready outputs.
An input that changed with the edge would miss hold by about the group's
latency. Chains 0 to 15 leave each partition through a lockup latch, so
their ``scan_out`` changes after the falling edge of the group's clock.

Shift mode holds ``scan_en`` at 1. The capture cycle between a pattern's
last load shift and its first unload shift is given in sections 7.4 to 7.6.
It is timed at both levels in the sign-off mode ``capture``, with the
shift clocks' waveforms and uncertainties and ``core_clk`` and ``ring_clk``
held at 0.

7.3 Clock entries and resets in test
------------------------------------

Every clock entry holds a clock multiplexer, which passes its shift clock
while ``test_mode`` is 1. The multiplexers and their settings in test are
given in the following table.

=========================== ========================= ======================== ===============
Clock entry                 Multiplexer               Passes at ``test_mode``  Held low in
                                                      1                        test
=========================== ========================= ======================== ===============
partition ``p``             ``u_port<p>/u_clock_mux`` ``scan_clk<g>`` of its   ``core_clk``
                                                      pair, g = p / 2
core registers of the top   ``u_core_clock_mux``      ``scan_clk4``            ``core_clk``
ring registers of the top   ``u_ring_clock_mux``      ``scan_clk4``            ``ring_clk``
=========================== ========================= ======================== ===============

``test_mode`` is set to 1 before any clock starts and stays at 1 through
every load, capture and unload of the test. The multiplexers are not
glitch-free, so ``test_mode`` is changed only with every clock stopped, and
``core_clk`` and ``ring_clk`` are held low for the whole test.

The two reset synchronizers (``u_core_reset_sync`` and
``u_ring_reset_sync``, two flops each) are the only flops outside the
chains, because they clear asynchronously and the ASAP7 scan flop has no
asynchronous clear. Their first flop takes a constant 1, and in test both
are clocked by ``scan_clk4`` through the multiplexers. ``rst_core_n`` and
``rst_ring_n`` are therefore held high from before the first load to the
end of the test. Both synchronizers then hold 1 from the second
``scan_clk4`` edge of the first load on, and the pattern generator takes
both synchronized resets as constant 1. No functional reset is needed
before the test, because every other register is loaded through the
chains. A reset pin taken low during the test would clear its synchronizer
at once and hold every register of its domain in reset at the capture edge.
After the test both resets are applied as given in section 5.1.

7.4 Capture cycle
-----------------

Each pattern is applied in the steps of the following table. Times count
from the start of each 10 ns period, where ``scan_clk0`` rises in load and
unload, as in section 7.2. Every shift clock is low where it has no edge.

========== ============== ========================= =========== ================================
Step       Length         Shift clock edges         ``scan_en`` Other inputs
========== ============== ========================= =========== ================================
load       one period a   every group, group ``g``  1           ``scan_in`` as in section 7.2
           shift          at 2g ns
idle       one period     none                      falls at    the pattern's functional inputs
                                                    0 ns        settle
capture    one period     one on each group, group  0           held to 2 ns after their group's
                          ``g`` at 2g ns                        edge
idle       one period     none                      rises at
                                                    0 ns
unload     one period a   every group, group ``g``  1           ``scan_in`` as in section 7.2
           shift          at 2g ns
========== ============== ========================= =========== ================================

The capture edges keep the stagger of the shift edges, because the probes
cannot supply every flop switching on one edge in capture any more than in
shift. The tester drives each functional input and strobes each functional
output against the clock of the group that owns it with the times of
section 7.2, in the capture cycle as in shift.

``scan_en`` reaches every scan flop, clock gate and SRAM enable of the
block. Inside a period of staggered edges some group would take its change
before its last edge and some after it, so it changes only in the two idle
periods. Its timing is given in the following table. The fall counts from
the top's last load edge and the rise from the top's capture edge.

================================================ =====================================
Item                                             Value
================================================ =====================================
change at the pin                                2 ns after the edge of ``scan_clk4``,
                                                 at the start of the idle period
settled at every scan flop SE, clock gate SE and 11.7 ns after that edge
SRAM enable
derivation                                       2 ns, then 10 ns of idle less 300 ps
                                                 of tester skew
top's share, pin to the partitions' ``scan_en``  4.85 ns, at the partition pins by
                                                 6.85 ns
partition's share, pin to every end              4.85 ns
================================================ =====================================

Sign-off checks the bound at both levels in ``capture`` as a maximum delay
from the ``scan_en`` pin, without clock latency. In build r5 the own flat
check meets it with 7.28 ns of slack at SS and 8.47 ns at FF. At SS the
latest end is a scan flop of ``u_port7``, reached 4.37 ns after the edge
through its partition pin at 3.81 ns.

The Liberty views cannot hold a maximum delay, so the bound is delivered in
the SDC view of each mode and grade beside them, as given in the following
table. The bound does not depend on the grade, and the views of both
grades of a mode state it alike. In the ``capture`` views it is the
constraint ``set_max_delay 11700 -ignore_clock_latency -from [get_ports
scan_en]``, which replaces the one-period setup check from ``scan_en`` and
leaves its hold check. At the top it counts from the edge of ``scan_clk4``
at the block's pin. In the partition it counts from the edge of the
partition's ``scan_clk`` at its pin, which comes no later than the top's
edge, and the top's share is the input delay of the partition's
``scan_en``. The ``func`` and ``shift`` views state the bound in a comment
with its reason, because a constraint there would be wrong.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - SDC views
     - Bound given as
     - Notes
   * - ``wagga_rif/views/wagga_rif_capture_1000.sdc``,
       ``wagga_rif_capture_1200.sdc``
     - constraint
     - counts from the edge of ``scan_clk4`` at the block's pin
   * - ``rif_port/views/rif_port_capture_1000.sdc``,
       ``rif_port_capture_1200.sdc``
     - constraint
     - counts from the edge of ``scan_clk`` at the partition's pin
   * - ``wagga_rif/views/wagga_rif_func_1000.sdc``,
       ``wagga_rif_func_1200.sdc``,
       ``rif_port/views/rif_port_func_1000.sdc``,
       ``rif_port_func_1200.sdc``
     - comment
     - ``scan_en`` is held at 0 and never changes, so a maximum delay
       would allow it a change
   * - ``wagga_rif/views/wagga_rif_shift_1000.sdc``,
       ``wagga_rif_shift_1200.sdc``
     - comment
     - ``scan_en`` is held at 1, and its fall and rise around the capture
       cycle are timed in ``capture``
   * - ``rif_port/views/rif_port_shift_1000.sdc``,
       ``rif_port_shift_1200.sdc``
     - comment
     - ``scan_en`` is timed as a shift input against one period of
       ``scan_clk``, which a maximum delay would replace

7.5 Paths between groups
------------------------

In the capture cycle a register takes the values that its inputs hold at
its own edge. A register of an earlier group has already captured by then,
while a register of its own group or of a later group still holds its
loaded value. The paths of the block in the capture cycle are given in the
following table, with the setup window in which static timing checks each.

============================== ======================== ============== ============================================
Path                           The capturing register   Setup window   Examples
                               takes
============================== ======================== ============== ============================================
within group ``g``             the loaded value         one period     every path inside a partition, every path
                                                        (10 ns)        between the core and ring registers of the
                                                                       top
group ``g`` to a later group   the value that ``g``     2(h - g) ns    events (``ev_valid``, ``ev_data``) and
``h``                          captured in this cycle                  ``init_done`` from the partitions to the
                                                                       top, 8 ns from pair 0 to 2 ns from pair 3
group ``g`` to an earlier      the value loaded into    10 - 2(g - h)  broadcast (``bc_valid``, ``bc_data``),
group ``h``                    ``g``                    ns             ``rst_n`` and the slice registers from the
                                                                       top to the partitions, 2 ns to pair 0 to
                                                                       8 ns to pair 3
scan hop from ``u_port(2g)``   nothing, since           one period     carries data only while ``scan_en`` is 1,
to ``u_port(2g+1)``            ``scan_en`` is 0                        timed as in shift
============================== ======================== ============== ============================================

The ring-to-core synchronizers and the data held for them run on
``scan_clk4`` in test, so in capture they are paths of one clock. A
synchronizer flop takes its input's loaded value like any other register,
and the crossing bounds of the functional mode do not apply.

7.6 Masked bits
---------------

Two sets of bits are unknown or change inside their strobe window in every
pattern, so the outputs are masked at their strobe and the flops on unload.
They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Bits
     - Count
     - Cause
   * - outputs ``hdr0_ready``, ``hdr1_ready``, ``vrd0_valid``,
       ``vrd1_valid``, ``cpl0_valid``, ``cpl1_valid``
     - 6
     - gated in the partition with ``rst_n`` from ``u_slice0.port_rst_n`` or
       ``u_slice1.port_rst_n``, which are clocked by ``scan_clk4``. Their
       edge at 8 ns lies inside pair 0's strobe from 8 to 10 ns.
   * - flops ``u_port<N>/g_way[<W>].read_row[<B>]$_DFF_P_`` (N 0 to 7,
       W 0 to 3, B 0 to 127)
     - 4 x 128 in each partition, 4,096
     - clocked on the same pulse as the way's SRAM, so each takes the SRAM
       output of an earlier access, from an earlier pattern

The six outputs are masked in shift as well (section 7.2). The strobes of
pairs 1 to 3 lie 1.4 ns or more after the top's edge, so their 18 gated
outputs can be compared. Their paths from ``scan_clk4`` are timed in
capture at sign-off against the pair's clock pin, which the top's capture
constraints name as the reference of pairs 0 to 3 (+619.2 ps at SS for
``hdr2_ready`` on release 1.1's layout, build r5), and in the own flat
timing check against the pair's registers (+1,046.4 ps at SS, build r5).
At the top's sign-off the budgets of pairs 0 to 3 count from the edge at
the pair's clock pin, since the partitions are macros there; the flat
check counts them from the mean arrival at the pair's registers.

In capture the SRAMs' ``ce_in`` follows the functional logic, so a way
reads or writes on the capture pulse as its loaded state asks. Its
``read_row`` register is clocked on that same pulse and takes the SRAM
output of the access before it, never the row that the pattern reads or
writes. Every way's ``read_row`` is therefore unknown after capture in
every pattern and is masked on unload. The ECC stage behind it takes the
loaded value of ``read_row`` on the same pulse and stays known. SRAM read
coverage needs more than one capture pulse per group, which this sequence
does not have.

The hand-off file ``wagga_rif.capture_mask``, beside
``wagga_rif.chain_order``, lists the chain and position of every masked flop
and the six masked outputs.

8. SRAM view
============

The kit ships ``fakeram_256x128`` with one Liberty view at the typical corner
and no layout. The flow reads that view at SS, TT and FF alike. To cover the
missing corners, the partition's constraints derate the SRAM's cell delays by
10% (``set_timing_derate -early 0.90`` and ``-late 1.10`` on its library
cell) in place of the 5% given to every other cell, and the flat timing check
applies the same derate. The setup and hold checks at the SRAM's pins are
taken from the typical view unchanged.

Every figure that involves an SRAM arc at SS or FF is therefore an estimate:
the partition's READ and HASH stages, the hold at the SRAM inputs, the power
and the IR drop. The block's port arcs do not pass through an SRAM, because
every port is registered, so the Liberty views' boundary arcs do not rest on
the SRAM view. The GDS holds an empty cell for each SRAM, to be replaced by
the memory's own layout in the chip.

9. Hand-off files
=================

The files delivered to the chip are listed in the following table, with the
make target that builds each under ``build/`` and the run that checked it.
``make views`` builds them all from a clean checkout, and ``make check-ir``
the IR results. Each Liberty view is written in a session of its own with one
corner loaded, from constraints without the port driver. The Liberty views
are one set, written at the 1.2 GHz grade against which the layout is
built, because their arcs do not depend on the period. Each SDC view is one
mode's constraints at one grade, written from the layout with its reference
pins resolved, for timing the block's netlist with its SPEF. The views of
``func`` differ between the grades in the core period and the core-clock
port budgets, and at the top also in the bounds of the crossings between
``ring_clk`` and ``core_clk``, which are one core period. The views of shift
and capture carry the same constraints at both grades. The chip times the
block by its Liberty views.

The views check compares the port arcs of the timing models of every mode
with flat timing of the same build at SS and FF (header input setup and
hold, ready, verdict and completion clock to output, strip, ring and scan
ports). In release-1.1 no arc of either level is optimistic beyond the
check's tolerance of 0.005 ps. The largest difference is 58.9 ps at the top,
the setup of ``scan_in[19]`` in shift and capture at SS, and 5.8 ps in the
partition, the hold of the ready inputs at SS, both on the pessimistic side.
In func the largest difference at the top is 12.6 ps, the early clock to
output of ``hdr3_ready`` at SS. The check also reads every SDC view back,
with the clocks of its mode and, in ``func``, the core period of its grade.

.. list-table::
   :header-rows: 1
   :widths: 32 20 18 30

   * - File
     - Corners, modes
     - Make target
     - Checked by
   * - ``wagga_rif/final/wagga_rif.gds``, merged with the eight partitions
     - one
     - ``wagga_rif-final``
     - sign-off DRC and LVS (release-1.1, r5)
   * - ``rif_port/final/rif_port.gds``
     - one
     - ``rif_port-final``
     - sign-off DRC and LVS (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif.lef``
     - one
     - ``wagga_rif-views``
     - views-check (release-1.1, r5)
   * - ``rif_port/views/rif_port.lef``
     - one
     - ``rif_port-views``
     - read by the top's layout and sign-off (release-1.1), views-check
       (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif_SS.lib``, ``_TT``, ``_FF``
     - func at SS, TT, FF
     - ``wagga_rif-views``
     - views-check (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif_shift_SS.lib``, ``_TT``, ``_FF``
     - shift at SS, TT, FF
     - ``wagga_rif-views``
     - views-check (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif_capture_SS.lib``, ``_TT``, ``_FF``
     - capture at SS, TT, FF
     - ``wagga_rif-views``
     - views-check (release-1.1, r5)
   * - ``rif_port/views/rif_port_SS.lib``, ``rif_port_shift_SS.lib``, and
       each at TT and FF
     - func, shift at SS, TT, FF
     - ``rif_port-views``
     - views-check (release-1.1, r5)
   * - ``rif_port/views/rif_port_capture_SS.lib``, ``rif_port_all_SS.lib``,
       and each at TT and FF
     - capture, and all three modes in one view, at SS, TT, FF
     - ``rif_port-views``
     - the views of all modes time the top in its sign-off, views-check
       (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif.v``, ``rif_port/views/rif_port.v``
     - one
     - ``wagga_rif-views``, ``rif_port-views``
     - own scan shift and four-state reset simulations on the final netlists
       of the same layouts (r5), views-check (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif.scan_chains``,
       ``rif_port/views/rif_port.scan_chains``
     - one
     - ``wagga_rif-views``, ``rif_port-views``
     - own ``check-scan-wagga_rif``, all 20 chains, on the final chain file
       of the same layout (r5)
   * - ``wagga_rif/views/wagga_rif.chain_order``,
       ``rif_port/views/rif_port.chain_order``
     - one
     - ``wagga_rif-views``, ``rif_port-views``
     - views-check (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif.capture_mask``, the masked flops' chain
       positions and the six masked outputs (section 7.6)
     - capture
     - ``wagga_rif-views``
     - views-check against the chain order (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif_SS.spef``, ``_TT``, ``_FF``, and
       ``rif_port/views/rif_port_SS.spef``, ``_TT``, ``_FF``
     - SS, TT, FF
     - ``wagga_rif-views``, ``rif_port-views``
     - own ``check-flat`` on the final SPEF of the same layouts (r5),
       views-check (release-1.1, r5)
   * - ``wagga_rif/views/wagga_rif_func_1000.sdc``, ``_1200``, and
       ``rif_port/views/rif_port_func_1000.sdc``, ``_1200``
     - func at 1 GHz and 1.2 GHz
     - ``wagga_rif-views``, ``rif_port-views``
     - sign-off constraint checks on the source constraints of each grade
       (both levels at both grades, release run r11), views-check at both
       grades
   * - ``wagga_rif/views/wagga_rif_shift_1000.sdc``, ``_1200``, and
       ``rif_port/views/rif_port_shift_1000.sdc``, ``_1200``
     - shift, one view for each grade
     - ``wagga_rif-views``, ``rif_port-views``
     - sign-off constraint checks on the source constraints of each grade
       (both levels at both grades, release run r11), views-check at both
       grades
   * - ``wagga_rif/views/wagga_rif_capture_1000.sdc``, ``_1200``, and
       ``rif_port/views/rif_port_capture_1000.sdc``, ``_1200``
     - capture, one view for each grade
     - ``wagga_rif-views``, ``rif_port-views``
     - sign-off constraint checks on the source constraints of each grade
       (both levels at both grades, release run r11), views-check at both
       grades
   * - ``checks/ir/report.txt``
     - func at 1.25 times load, shift
     - ``check-ir``
     - own ``check-ir`` (r5)

Both levels are signed off in release-1.1, where the sign-off command gave
SIGNOFF PASS on each under the release bars in func, shift and capture.
Every own check passed in the same run except ``check-figures``, which
failed on the skew of the top's own registers against the flow's 30 ps tree
bound (37.6 ps on ``core_clk`` in func and 37.7 ps on ``scan_clk4`` in
shift, both at SS). The open items of release 1.1 are listed in *Wagga-RIF
releases*, section 3.5.

In release-1.2 (build r9, commit 0e40d73) the sign-off command gave
SIGNOFF PASS on each level under the release bars in func, shift and
capture, and every own check passed in the same run. The clock structure, the port budgets and the figures of
sections 3 and 4 that name build r9 come from that run. The open items of
release 1.2 are listed in ``signoff/pending`` and in *Wagga-RIF releases*,
section 2.4.

Release 1.3 is release 1.2 with an ECO on the top (*Wagga-RIF releases*,
section 1). The partition and its views are release 1.2's. The top's
views of release 1.3 have the same names and contents as the base's, under
``wagga_rif_eco/final`` and ``wagga_rif_eco/views`` in place of
``wagga_rif/final`` and ``wagga_rif/views``, and are built by ``make
eco-final eco-views``. Their netlist and chain files hold the 24 new
registers (section 7.1). The views check runs on them as on the base's
(``make eco-views-check``), and every own check of the top runs on the
ECO's layout (``make own-checks-eco-all``). These targets are those of
release 1.3's commit (4ffc709). From release 2.0 the change is part of the
RTL, and the ECO's targets have left the build.
