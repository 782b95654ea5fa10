.. ===========================================================================
.. specification.rst : architecture, floorplan and budgets of Wagga-RIF
.. ===========================================================================

=========================
Wagga-RIF specification
=========================

1. Design
=========

Wagga-RIF is the requester ID filter of an eight-port PCIe Gen5 switch. It
checks every request TLP header against the rule table of its port before the
crossbar sees it, in ASAP7 at a core clock of 1 GHz. A port takes one header
per cycle. Each header is looked up by requester ID, PASID and 2 MB address
region in four skewed-hash ways of 256 rules, one 256x128 SRAM per way, with
every rule row protected by a SEC-DED code. An allowed request leaves with its
egress permission vector. A denied non-posted request is answered with an
Unsupported Request completion, in order with the other outcomes of its port,
and a denied posted write is dropped and counted. Software writes rules and
reads counters and the violation log over a 200 MHz register ring.

The ports, data formats, register map, timing, reset behaviour and collision
rules seen from outside are defined in *Wagga-RIF interface*. This
specification gives the architecture behind them, with its floorplan, clocking
and budgets.

The block is built in two levels. The partition ``rif_port`` is hardened once
and placed eight times (``u_port0`` to ``u_port7``) in one row. The top
``wagga_rif`` holds the partitions, the register ring node, the update engine,
the deny counters and the violation log. The names in the following table are
fixed for the whole design, and the sign-off limits use them.

=================================== ==========================================
Item                                Name
=================================== ==========================================
top module and sign-off level       ``wagga_rif``
partition module and sign-off level ``rif_port``
sign-off modes                      ``func``, ``shift``, ``capture``
clocks at the top                   ``core_clk``, ``ring_clk``,
                                    ``scan_clk0`` to ``scan_clk4``
clocks at the partition             ``core_clk``, ``scan_clk``
resets at the top                   ``rst_core_n``, ``rst_ring_n``
port prefixes at the top            ``hdr<p>_``, ``vrd<p>_``, ``cpl<p>_``,
                                    ``ring_in_``, ``ring_out_``, ``scan_``
sizing parameter                    ``WAYS``, 3 to 6, planned 4
=================================== ==========================================

1.1 Partition ports
-------------------

The top-level ports are listed in *Wagga-RIF interface*, section 2, and the
partition's ports in the following table. The partition's header, verdict and
completion streams are those of one port without the port number. Headers
enter on its south edge, and every other pin is on its north edge, which faces
the top strip.

=============== ===== ===== ====== ===============================================
Port            Dir   Width Edge   Description
=============== ===== ===== ====== ===============================================
``core_clk``    in    1     north  core clock
``scan_clk``    in    1     north  shift clock of the partition's scan group
``test_mode``   in    1     north  1 selects ``scan_clk``
``scan_en``     in    1     north  1 shifts the chains
``scan_in``     in    4     north  chain inputs
``scan_out``    out   4     north  chain outputs, through lockup latches
``rst_n``       in    1     north  core reset, active low, already synchronized
``hdr_valid``   in    1     south  header offered
``hdr_data``    in    160   south  header, as ``hdr<p>_data``
``hdr_ready``   out   1     south  header accepted
``vrd_valid``   out   1     north  allowed request offered
``vrd_data``    out   168   north  egress vector and header
``vrd_ready``   in    1     north  allowed request taken
``cpl_valid``   out   1     north  UR completion offered
``cpl_data``    out   96    north  completion header
``cpl_ready``   in    1     north  completion taken
``bc_valid``    in    1     north  broadcast for this partition
``bc_data``     in    141   north  broadcast (section 4.2)
``ev_valid``    out   1     north  event of one header
``ev_data``     out   115   north  event (section 4.4)
``init_done``   out   1     north  table clear finished
=============== ===== ===== ====== ===============================================

2. Clocks, resets and modes
===========================

The block has two functional clocks and five shift clocks, listed in the
following table. The hold uncertainty is 8 ps for every clock.

================ ========= ================ ===================================== ===========
Clock            Frequency Enters           Drives                                Setup unc.
================ ========= ================ ===================================== ===========
``core_clk``     1 GHz     north, centre    partitions, update engine core side,  30 ps
                                            counters and log
``ring_clk``     200 MHz   west             ring node and update engine ring side 150 ps
``scan_clk<g>``  100 MHz   west             scan group ``g`` in test              300 ps
================ ========= ================ ===================================== ===========

``ring_clk`` is asynchronous to ``core_clk``, and every signal between the two
domains crosses through a synchronizer wrapper. The core clock follows from
32 GT/s on a 32-bit lane datapath.

The block is signed off in the three modes of the following table. Both
setup and hold are closed in each. The shift clocks have a 10 ns period,
and ``scan_clk<g>`` rises at 2g ns in it. ``capture`` is the capture cycle
of a scan pattern between its last load shift and its first unload shift.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 22 14 22

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Held at 0
     - Uncertainty, setup and hold
   * - func
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
     - ``scan_clk0`` to ``scan_clk4``, ``scan_in``
     - 30 ps core, 150 ps ring, 8 ps
   * - shift
     - 1
     - 1 at the top, a timed input at the partition
     - ``scan_clk0`` to ``scan_clk4``, staggered
     - ``core_clk``, ``ring_clk``
     - 300 ps, 8 ps
   * - capture
     - 1
     - free at both levels, bounded to 11.7 ns from its pin
     - ``scan_clk0`` to ``scan_clk4``, staggered
     - ``core_clk``, ``ring_clk``
     - 300 ps, 8 ps

In ``capture`` both the core and the ring registers of the top run on
``scan_clk4``, so the ring-to-core crossings are paths of one clock, timed
at the full period for setup and hold without the crossing bounds of
``func``. The exceptions of ``capture`` are given in the following table
with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Level
     - Reason
   * - maximum delay of 11.7 ns from ``scan_en``, without clock latency
     - both
     - ``scan_en`` changes only in an idle period of 10 ns around the
       capture cycle, 2 ns after the top's edge, and must settle at every
       scan flop, clock gate and SRAM enable before the next edge of pair 0,
       less 300 ps of tester skew. The bound replaces the one-period setup
       check, and the hold check stays.
   * - false path from ``scan_clk4`` to ``hdr0_ready``, ``hdr1_ready``,
       ``vrd0_valid``, ``vrd1_valid``, ``cpl0_valid`` and ``cpl1_valid``
     - ``wagga_rif``
     - These outputs are gated by the port reset registers of slices 0 and
       1, whose edge at 8 ns lies inside pair 0's strobe from 8 to 10 ns,
       and the tester masks them in every pattern, as in shift. The 18
       gated outputs of pairs 1 to 3 are strobed 1.4 ns or more after that
       edge and are timed. At the top the partitions are macros, so the
       mean arrival of ``scan_clk0`` to ``scan_clk3`` finds no register,
       and the constraints name each pair's clock pin as the reference of
       its budgets. Without it sign-off counted every budget of pairs 1 to
       3 from the strip's registers that launch the 18 outputs.
   * - false path from ``rst_n`` to ``hdr_ready``, ``vrd_valid``,
       ``cpl_valid`` and ``ev_valid``
     - ``rif_port``
     - Both budgets of this arc count from the pair's own edge, and they
       cannot hold it. The top times it through the partition's timing
       model instead.
   * - maximum delay of 1 ns from ``rst_core_n`` and ``rst_ring_n`` to their
       synchronizers, no hold check
     - ``wagga_rif``
     - The pins are asynchronous, as in ``func`` and ``shift``, and are held
       high in test.

Each partition has a clock multiplexer at its clock entry that selects
``scan_clk`` when ``test_mode`` is 1, and the top has one for its core
registers and one for its ring registers. Clock gates, synchronizers, clock
multiplexers, lockup latches and SRAMs are instantiated only through wrappers.

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at their
pins. Each is synchronized in its own domain. Every other register has a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
reset. The partition receives ``rst_n`` already synchronized. The behaviour of
each reset alone is given in section 5.

3. Partition pipeline
=====================

3.1 Stage budget
----------------

A header takes seven stages from its input handshake (edge 0) to its output
handshake (edge 7), which leaves one of the eight allowed cycles for wire or
repair. The logic available in a plain register-to-register
stage at SS, 0.63 V, 100 C is derived in the following table. The 5% OCV is
applied as a late derate on the launch path.

========================================== =========
Item                                       ps
========================================== =========
clock period                               1000
setup uncertainty                          -30
scan flip-flop setup                       -36
launch path allowed                        934
launch path after 5% derate (934 / 1.05)   889
scan flip-flop clock to output             -95
logic and wire                             794
plain stage budget                         790
========================================== =========

The last 4 ps are left for the derate on the part of the clock tree that
launch and capture do not share. All stage figures in this section are the
plan's estimates for RVT cells and are replaced by the first synthesis and
placement runs (section 8.4).

3.2 Stages
----------

The stages are given in the following table. Edge ``n`` is the ``core_clk``
edge ``n`` cycles after the header's input handshake.

===== ======= ============================================ ===========================
Edge  Stage   Work                                         Budget
===== ======= ============================================ ===========================
0     IN      input register, field extract                input path 650 ps
1     HASH    type decode, four hashes to the SRAM address six XOR levels, 390 ps
              pins
2     READ    SRAM read, raw rows registered without logic SRAM clock to output 240 ps
3     ECC     syndrome and single-bit correction of four   about 640 ps
              rows
4     CMP     four key and epoch compares, rights and      about 350 ps
              egress fields
5     VERDICT hit count, rights against type, deny reason, about 400 ps
              completion header, event
6     OUT     outcome queue, output registers              output path 550 ps
===== ======= ============================================ ===========================

The input path is what is left of the cycle after the top's header input delay
of 350 ps, and the output path what is left after the 450 ps output delay of
the verdict and completion ports. Their split between the top and the
partition is given in section 7.9.

The HASH stage ends at the SRAM inputs, whose setup is 55 ps, and the SRAM
clock is taken 50 ps ahead of the register clock (section 7.6). This leaves
1000 - 30 - 55 - 50 = 865 ps, 824 ps after the derate and 729 ps after clock
to output. The densest row bit of the planned hash matrices has 51 taps, so a
balanced tree of two-input XORs is six levels deep, about 390 ps. The
remaining 339 ps carry the wire from the input registers to the four SRAMs at
the partition's west and east edges.

The READ stage has the SRAM's clock to output of 240 ps, which is the typical
view of the macro plus 10%. It is an estimate, because the kit has no slow or
fast view of the SRAM. The stage also gains the 50 ps clock advance, and its
raw rows go to registers beside the SRAM read pins without logic.

The ECC stage is the tightest. Every syndrome bit is the XOR of 64 codeword
bits (section 3.3), six XOR levels, and the column match, correction and
uncorrectable flag add three to four levels, for about 640 ps in RVT. This
leaves 150 ps of the stage budget. LVT cells are used in this stage where the
placed timing needs them.

3.3 Rule row, code and hashes
-----------------------------

A rule row is one 128-bit codeword of a (128,120) Hsiao SEC-DED code. Its
fields, the code's columns and the syndrome rules are defined in *Wagga-RIF
interface*, section 4.3. The 80-bit key is defined in section 4.1 of that
document, and the hash matrix of each way in section 4.2. One hash module
serves the partitions and the update engine, so a row index is always computed
by the same logic. The column weights (56 of weight 3, 56 of weight 5, 8 of
weight 7 and the 8 check bits) put exactly 64 ones in each row of the check
matrix, so every syndrome bit is a tree of the same depth.

3.4 Verdict
-----------

Every header reads one row in each way. The verdict rules, the reason codes
and where each outcome leaves are given in *Wagga-RIF interface*, section 4.4.
When several ways hit, their rights and egress vectors are ANDed and a
multiple-hit event is counted, so that software can move a rule from one way
to another without a window in which its traffic is denied. A single-bit error
is corrected in the lookup and reported, and the SRAM row is left for software
to rewrite. An uncorrectable row in any way denies the header.

The kit's behavioural model of ``fakeram_256x128`` stores the OR of old and
new data on a write. The project's own model overwrites the row and is used as
the macro's model in every simulation. ``ce_in`` is high only in a slot that
reads or writes, and read data of an idle slot never reaches a control output.

3.5 Outcome queue and header ready
----------------------------------

Outcomes leave in header order across ``vrd_`` and ``cpl_`` from one in-order
outcome queue of eight entries in front of the output register. The queue is
bypassed when it is empty, and a denied posted write takes no place in it.
``hdr_ready`` is a register, so no stage ever stalls, and it is computed as a
credit. It is set for the next cycle only if fewer than nine headers are
counted against the nine places of the queue and the output register. The
count holds the headers in the six stage registers from IN to VERDICT, the
outcomes held in the queue and the output register, and one header that may
be accepted on the same edge under the old value of ``hdr_ready``. The ready
inputs are left out of the count, so the ready register has no path from an
input pin.

At most seven headers are on their way to the outputs at any time, six in the
stage registers and one accepted under the old ready. At full rate with both
ready inputs high, the count settles at eight (those seven and the outcome in
the output register), so ``hdr_ready`` stays high, and no back-pressure of any
length can overflow the nine places. An entry holds 169 bits (the larger
verdict word and a kind bit), so the queue has 1,352 flip-flops.

``hdr_ready`` is also low in the write slot of a rule write (section 4.3),
during the table clear after a core reset, and while ``rst_n`` is low. It is
ANDed with the registered reset so that no header is accepted on the edge at
which a reset takes hold.

4. Top: rule update, counters and log
=====================================

4.1 Commit across the clock domains
-----------------------------------

The ring node sits at the west end of the top strip in the ring domain.
Software stages a rule in ring registers and writes the commit register, as
given in *Wagga-RIF interface*, section 6.3. The ring side of the update
engine hashes the staged key for the chosen way and encodes the row while the
rule is staged, because it has a 5 ns cycle, and XORs the error-injection mask
into the encoded row at the commit.

The commit transfer flips a commit toggle, and the encoded row, row index, way,
kind and port mask are held for the crossing. The core side at the centre of
the strip synchronizes the toggle with two flip-flops, captures the held data
on the next edge, and answers with an acknowledge toggle that crosses back
through its own synchronizer. STATUS[1] is high from the commit transfer until
the acknowledge arrives. While it is high, the ring node holds
``ring_in_ready`` low for every write to a staging register or to COMMIT, so
the held data never change while the core side captures them.

4.2 Broadcast
-------------

The core side sends each captured commit to the partitions as one ``bc_``
transfer, driven straight from the centre into the ``bc_`` input register of
every partition (345 um at most). ``bc_valid`` is raised only for the
partitions selected by the port mask. The fields of ``bc_data`` are given in
the following table.

============ ======= ===========================================================
Field        Bits    Contents
============ ======= ===========================================================
kind         140:139 0 rule write, 1 epoch change, 2 completer ID
way          138:136 way of a rule write
row          135:128 row index of a rule write
payload      127:0   codeword of a rule write, epoch in [27:0], or completer ID
                     in [15:0]
============ ======= ===========================================================

``bc_valid`` pulses must be at least seven core cycles apart. The commit
handshake keeps them further apart.

4.3 Rule latency
----------------

The rule latency is counted from edge e1, the first ``core_clk`` edge after
the ``ring_clk`` edge of the commit transfer. The steps are given in the
following table.

====== ================== =================================================
Edge   Where              Action
====== ================== =================================================
e1, e2 centre             commit toggle synchronizer
e3     centre             capture of the held rule, acknowledge toggle
e4     partition          ``bc_`` input register
e5     partition          ``hdr_ready`` register low for the write slot
e6     partition          no header accepted
e7     partition          SRAM write in the HASH slot left empty at e6
====== ================== =================================================

A header accepted at e7 or later reads the new row, and a header accepted at
e5 or earlier reads the old one. When the first synchronizer flip-flop resolves
late, every step moves one edge later. Since e1 lies at most one core cycle
after the commit transfer, a rule governs every lookup that enters 8 core
cycles or more after the commit transfer. Every partition applies a broadcast
at the same edge, so the reference model is exact for every port.

A port loses exactly one header slot for each rule write that its port mask
selects. An epoch change or a completer ID change takes no slot and applies to
headers accepted from e7 on. Several commits are applied in commit order, each
as a full crossing of its own. The testbench measures the latency from the
commit transfer on the ring, with the phase of the ring clock swept.

4.4 Counters and log
--------------------

Each slice of the strip above a partition holds that port's five deny
counters and its violation log. The partition reports an event on ``ev_`` for
each header that is denied, hits several ways, or meets a corrected or
uncorrectable row, with the fields of the following table. The slice adds the
timestamp.

============= ======= ================================================
Field         Bits    Contents
============= ======= ================================================
address       114:53  address[63:2]
privileged    52      privileged-mode bit
PASID         51:32   PASID
requester ID  31:16   requester ID
Fmt and Type  15:8    Fmt and Type of the header
reason        7:5     reason code
uncorrectable 4       a way had an uncorrectable row
corrected     3       a way had a corrected row
multiple hit  2       several ways hit
UR            1       UR completion sent
drop          0       posted write dropped
============= ======= ================================================

The counters are 32 bits and saturate. A counter clear subtracts the value
that the last ring read of that counter returned, so an event counted after
that read is kept, and so is an event on the clearing edge. A denied header is
written into the lowest free entry of the four-entry log, and the log stops
when all entries are valid. Software frees entries one by one with LOG_FREE,
so a denial that software has not read is never erased. Reading the first word
of an entry takes a snapshot of the whole entry, so its five words always
belong to one header. The timestamp comes from a 32-bit free-running counter
in each slice, and every slice leaves reset on the same edge, so timestamps
are equal across ports. The exact register behaviour is given in *Wagga-RIF
interface*, section 6.4.

From release 1.3 each slice also records lost denials. A denial that finds
no free entry, after the frees of its own edge, sets ``lost`` and also a
second register of losses not yet read. A read of LOG_STATUS (offset 0x05)
returns the four valid bits and ``lost`` and clears the unread losses, except
one on its own edge. LOG_FREE bit 4 clears ``lost`` only when no loss is
unread, so the clear follows the counters' rule: nothing is removed that
software has not read. Each slice holds three new registers (``lost``,
``unread`` and the registered clear ``status_clear``, decoded like the other
write masks). The read-return register takes LOG_STATUS as one more OR term,
since every other read returns 0 at offset 0x05. The change is made as an
ECO on the routed top of release 1.2 (section 9).

Ring reads of core-domain registers are sent as a read request broadcast along
the strip and answered on a pipelined 32-bit read-return chain to the centre.
The result crosses to the ring domain as held data with a synchronized toggle.

5. Reset of each domain alone
=============================

Each domain can be reset while the other runs. No port accepts a transfer on
an edge at which the logic behind it is in reset, because every ready output
is ANDed with its domain's registered reset. The effect of each reset alone is
given in the following table.

============================ ===================================== ==================================
Item                         Core reset alone                      Ring reset alone
============================ ===================================== ==================================
rule tables                  cleared with the all-zero row         kept, lookups go on
epochs, completer IDs        cleared                               kept
counters, log, timestamp     cleared                               kept
last-read counter values     zero                                  zero
lost (1.3)                   cleared                               kept
unread losses (1.3)          cleared                               every kept loss unread again
staged rule, injection mask  kept                                  cleared
STATUS                       [3] set, [0] low until the clear ends cleared
ready outputs                ``hdr<p>_ready`` low, and low for the ``ring_in_ready`` low
                             256-cycle clear after it
valid outputs                ``vrd<p>_valid`` and ``cpl<p>_valid`` ``ring_out_valid`` low
                             low
commit outstanding           cancelled, STATUS[2] set              carried out only if the core side
                                                                   captured it before it saw the
                                                                   ring reset
ring read waiting            answered with the error bit           dropped with the ring node
============================ ===================================== ==================================

5.1 Table clear
---------------

After a core reset each partition writes the all-zero codeword into every row
of every way (256 cycles) with ``hdr_ready`` low, and then raises
``init_done``, and ``hdr_ready`` one edge later. The all-zero row is a valid codeword with the valid bit clear.
STATUS[0] rises in the ring domain once all eight partitions report
``init_done``, through a synchronizer. A commit offered during the clear is
held with ``ring_in_ready`` low until STATUS[0] rises. As a second guard, the
core side neither captures nor acknowledges a commit before every partition
reports ``init_done``, so no rule write can meet the clear in one SRAM.

5.2 Commits and reads around a core reset
-----------------------------------------

A commit that finds the core domain in reset, or that is outstanding when a
core reset begins, is cancelled. Nothing is written, STATUS[1] falls and
STATUS[2] is set until STATUS_CLEAR is written, so the ring stays usable and
software can see that it must commit again. A ring read of a core-domain
register that waits across a core reset, or that arrives during one, is
answered with the error bit set and data 0.

5.3 Crossings during and after a reset
--------------------------------------

Each domain receives the other's reset through a synchronizer. While either
domain is in reset, and for three cycles of the receiving clock after it ends,
the receiving end of every toggle loads its last-seen value from its
synchronizer and acts on nothing. Without this, a core reset alone would clear
the last-seen value of the commit toggle, and the core side would replay the
last commit two edges after release. A ring reset alone would likewise invent
a commit or a read response.

The ring node holds ``ring_in_ready`` low for a commit or a core-domain
register access until its own window of three ring cycles has ended, because
a toggle flipped earlier could reach the other end while that end still
reloads its last-seen value. The commit or read would then be lost, with
STATUS[1] or the read left waiting for good. Since the core side only answers
the ring, this one rule covers both directions. A commit or core-domain access
that finds the core domain in reset is not held, and fails at once as given in
section 5.2.

6. Test modes and scan
======================

Scan shifts in five groups, each on its own shift clock. Group ``g`` (0 to 3)
is ``u_port(2g)`` and ``u_port(2g+1)`` on ``scan_clk<g>``, and group 4 is the
top on ``scan_clk4``. The rising shift edges of groups 0 to 4 lie at 0, 2, 4,
6 and 8 ns of the 10 ns period, so that each edge switches the flip-flops of
one group only, at most two partitions, which the wafer-sort probes can
supply.

Each partition has four chains. Each chain leaves the partition through a
lockup latch on the partition's own shift clock, which gives the next
partition of the group half a period of hold margin against the skew between
the two clock trees. The top joins chain ``k`` of ``u_port(2g)`` to chain
``k`` of ``u_port(2g+1)`` and brings it out as ``scan_in[4g+k]`` and
``scan_out[4g+k]``. Chains 16 to 19 hold the top's own registers, in both the
core and the ring domain, and all of them shift on ``scan_clk4``.

No chain crosses from one group to another. If a register on an earlier edge
fed one on a later edge, the later register would capture the value that its
predecessor had just taken, and one bit would be lost. Static timing sees that
path as an ordinary 2 ns path with setup and hold met, so only the scan shift
simulation through every chain would find it.

In shift mode every SRAM is disabled, so the shift IR case counts 0.1 mW per
SRAM. The chains are stitched in the layout, and the chain order is written
with the netlists. The scan flip-flop has an inverted output only, so a chain
whose count of inversions is odd returns its input inverted. The chain order
file gives each chain's length and polarity, and the tester and the
testbench compare each chain with its own polarity.

The capture cycle of a pattern keeps the stagger. After the last load shift
every shift clock stays low for one idle period, in which ``scan_en`` falls.
Each group then takes one rising edge in group order, and a second idle
period, in which ``scan_en`` rises, comes before the unload. A register
therefore takes the captured value of an earlier group and the loaded value
of its own group and of a later group. In capture the SRAMs follow the
functional logic, and each way's ``read_row`` register, clocked on the same
pulse as its SRAM, takes the output of an earlier access. It is masked on
unload in every pattern, as are the six valid and ready outputs of pair 0,
which the port reset registers of the strip gate. The tester sequence, the
bound on ``scan_en`` and the masked bits are given in *Wagga-RIF integration
notes*, section 7.

7. Floorplan and clocking
=========================

Every size in this section is the plan's estimate or derived from it. The
measured sizes are given in section 8.4.

7.1 Partition outline
---------------------

The partition size follows from its four SRAMs and the planned cell area at
54% utilization, where utilization counts the SRAMs with the cells. The
derivation is given in the following table.

============================================== ==============
Item                                           Value
============================================== ==============
SRAM ``fakeram_256x128``                       16.72 x 84 um
four SRAMs                                     5,617 um2
standard cells, about 21,000                   3,000 um2
area at 54% (8,617 / 0.54)                     15,960 um2
height, two SRAMs and two bands (168 + 35)     203 um
width (15,960 / 203)                           79 um
central channel (79 - 2 x 16.72)               45.6 um
============================================== ==============

The 35 um of bands is split as about 29 um for the north band (2,290 um2) and
about 6 um for the south band. The channel between the SRAM columns is about
40 um clear of the SRAM keep-outs.

7.2 Die outline
---------------

The die is one row of eight partitions between a top strip on the north side
and a band of rows on the south side. Its width is 8 x 79 + 7 x 6 = 674 um of
partitions and channels, with about 8 um at each end for the boundary, so
about 690 um. Its height is 203 um of partition, 20 um of strip and 5 um of
south band, 228 um, and about 7 um of boundary brings it to about 235 um. This gives about
690 x 235 um, a ratio of 2.9 to 1, and an area of 0.162 mm2.

Channels between partitions are 6 um wide, and 12 um at most. They
hold no rows, because rows under 14 um wide beside a macro get no taps, and
most of each channel's length runs between the SRAM columns of two
partitions.

7.3 Inside the partition
------------------------

The four SRAMs stand in two columns against the west and east edges, two
high, with their pins (M4, on one long edge) facing the central channel. Each
is flipped so that its address and clock pins are at its south end and its
read data at its north end. Headers enter at the south band, where the IN and
HASH stages sit. The read data feed the ECC stages beside the upper ends of
the SRAMs, and CMP and VERDICT sit at the top of the channel. The outcome
queue and output registers fill the north band and the top of the channel,
next to the output pins. The ``hdr_ready`` register is placed by the south
pins, and the queue's free count reaches it across the partition height within
its cycle.

7.4 Top strip and south band
----------------------------

The strip is about 20 um tall across the whole width. It holds the ring node
at the west end, the core side of the update engine at the centre, and one
slice above each partition. The verdict and completion nets cross the strip to
the north edge on M5 and M7 through their port buffers in the strip. The south
band is about 5 um of full-width rows under the partitions and holds the
buffers of the 1,296 header ports (162 per port), which sign-off requires at
every switching top port. Without the band, each header net would run about
215 um up to the strip and back.

7.5 Pins
--------

The pins on each edge are counted in the following table. The ASAP7 vertical
layers M5 and M7 have pitches of 48 nm and 64 nm.

========================= ====== ======== ====================================
Edge                      Pins   Length   Use of tracks
========================= ====== ======== ====================================
partition south           162    79 um    one pin in 10 M5 tracks
partition north           540    79 um    one pin in 3 M5 tracks
top south                 1,296  632 um   under their partitions, in port order
top north                 2,146  690 um   one pin in 6.7 M5 tracks
top west                  181    235 um   ring, ring clock and reset, test
========================= ====== ======== ====================================

``core_clk`` and ``rst_core_n`` sit at the centre of the north edge.

7.6 Clock distribution
----------------------

``core_clk`` enters at the centre of the north edge and splits at once into
two trunks, so the longest branch of each runs half the 690 um strip. The
partition trunk carries the raw clock to the eight partitions' ``core_clk``
pins, and each partition's own tree starts at the clock multiplexer behind
its pin. The strip trunk starts behind ``u_core_clock_mux`` and carries
``top_core_clk`` to the strip's registers. The multiplexer passes
``scan_clk4`` in test, so ``scan_clk4`` reaches the strip through the same
multiplexer and trunk. The two cannot be one trunk, because strip registers
on the partition trunk would bypass the multiplexer and a single trunk after
it would bring ``scan_clk4`` to the partitions' pins. ``ring_clk`` drives
only the ring node and the ring side of the update engine, both at the west
end.

Both trunks are binary trees of fixed ``BUFx12f`` buffers in the strip's
free rows. A script in the clock stage finds their loads by query and places
the buffers before legalization, each at the midpoint of the pins that it
serves, so every branch of a trunk has the same buffers and about the same
wire. The trunks are given in the following table.

========== ===================== ========================= ==============================================
Trunk      Source                Levels                    Loads
========== ===================== ========================= ==============================================
partition  ``core_clk`` port     root, then 2, 4 and 8     ``core_clk`` pins of ``u_port0`` to
                                 taps                      ``u_port7``
strip      ``u_core_clock_mux``  root, then 2, 4 and 8     one tap a slice, at the centroid of the
                                 taps, and a centre tap    slice's registers, and the centre tap for the
                                 behind as many buffers    units at the centre
========== ===================== ========================= ==============================================

Sinks of no unit, such as the strip's lockup latches, are taken by the
nearest tap.

The tree builder builds only the local trees and leaves both trunks as
they are. It works first behind every clock gate, and then below the
strip's taps and behind the ring clock multiplexer, so that the second pass
counts the latency of the gated trees. The builder keeps a skew limit of
95 ps, because its limit holds a reserve of about 84 ps for legalizing and
routing. The routed trees are judged by the figures below, not by that
limit.

The local trees differ in latency, and the centre tap stands next to the
root. Each tap drives its slice's clock gates directly and its free
registers behind one buffer of their own, so every register of the strip
sits behind one cell and one local tree. The taps are evened out on
placement estimates in the clock stage, by whole buffers at the inputs of
the tap buffers and then by the tap buffers' size. Routing moves the trees
again, so the balance is made once more on the routed and extracted top in
the ECO stage, in rounds that each judge the extraction of the round
before:

- the subtrees behind each clock gate and free buffer are brought to one
  aim by whole buffers at their clock inputs and then by the sizes of their
  driving cells and of those buffers. Each subtree's reach by size is read
  first. The aim is the time that leaves the largest miss smallest when
  each subtree takes the count of buffers, in or out, whose reach lies
  nearest it. The partition trunk's last buffers, one a pin, are balanced
  the same way;
- buffers after the core clock multiplexer set the strip's mean arrival at
  SS against the partitions' mean register latency. They are counted at the
  step that the round before measured and sized within the reach that each
  round reads, and whole buffers go in or out only where sizes cannot reach.
  For each partition, the mean register latency is the arrival at its pin
  plus the mean latency of its registers behind the pin. The partition's
  functional timing session of each corner writes this mean beside its
  timing view (``rif_port_<corner>.clock``), and the top moves it by the
  view's own change of latency with the slew at the pin. The flow's session
  reads the offset about 6 ps higher at SS than flat timing, which reads
  the partitions' registers from the netlist, and flat timing at FF reads
  6 to 8 ps above its SS figure. The flow therefore takes its own reading
  to +2 ps, which puts both corners of flat timing about equally either
  side of the designed 0 ps (*runs/clock-structure-01*, section 6);
- in shift mode, buffers after the ring clock multiplexer bring the ring
  registers to the strip's arrival of ``scan_clk4``, measured again on the
  new wires, shortened where the ring comes late and sized where it comes
  early.

No clock cell is sized below ``BUFx4f`` or ``ICGx2``, and the trunks'
buffers keep their size: a slow edge costs far more at SS than at FF and
would move the strip against the partitions between the corners. Hold is
repaired once, after this balance.

The trunks share only the clock port, so OCV acts on their unshared
latency, about 500 ps at SS from the port to the registers on either side
of a path between the strip and a partition. The top's margins are timed
with it. Its setup slack at SS in ``func`` must be +50 ps (5% of the period)
or more, and is +57.5 ps at sign-off and +65.7 ps in flat timing in
release-1.2 (build r9). Its hold slack at FF is +1.9 ps at sign-off and
+7.8 ps flat (build r9).

The trees are judged on the routed and extracted top at SS and FF by the
two figures of the following table, which the project's figures check
reports from flat timing. Latencies count from the top's clock port. The
strip's tree of ``scan_clk4`` in shift is held to the same 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Bound
     - SS
     - FF
   * - strip's own tree, the spread of the strip's ``core_clk`` registers
       (``skew core_clk top``)
     - 30 ps
     - 17.9 ps (build r9)
     - 22.8 ps (build r9)
   * - offset, the partitions' mean arrival less the strip's
       (``offset core_clk partition - top``)
     - 10 ps either way
     - -2.5 ps (build r9)
     - +2.3 ps (build r9)

The designed offset is 0 ps, and its bound of 10 ps is the share that the
minimum delays of section 7.9 keep for it, so hold at the boundary holds
for any offset up to the bound. The maximum budgets must cover it too. A
partition whose mean arrival is early takes setup time from its inputs, and
one whose mean arrival is late takes it from its outputs. The partition's
maximum budgets of section 7.9 keep a margin of 20 ps over the top's
external delay and the estimated port buffer and wire, 10 ps on
``hdr_ready``, and the pins toward the strip keep far more (about 165 ps on
the broadcast inputs). The top's constraints keep the external delays of
the requirement. The bound therefore fits in every margin, with nothing to
spare on ``hdr_ready``. The least setup slack on a path through a
partition pin is +65.7 ps at SS in flat timing, from ``vrd7_ready`` into
``u_port7`` (build r9), against the worst of the whole block at the same
figure.

Each partition's own spread (27.2 ps at SS and 19.6 ps at FF in
release-1.2, build r9, counted from the top's clock port) is the
partition's figure, judged against the partition's own 30 ps bound, and is
not added to the top's.

SRAM clocks are taken ahead of the register tree by about 50 ps. The SRAM
inputs need 50 ps of hold, and the advance meets it without long buffer chains
on the address and data nets. The READ stage gains the same 50 ps. At FF, about
27 ps of the advance remains as hold margin (plan estimate).

7.7 Layers
----------

The routing and supply layers are given in the following table.

========= ============ ==============================================
Level     Signals      Supply
========= ============ ==============================================
rif_port  M1 to M6     own grid, supply pins brought out on M6
wagga_rif M1 to M7     M7 straps down to the partitions, M8 and M9
                       mesh to the bumps
========= ============ ==============================================

7.8 Power grid and IR drop
--------------------------

VDD and VSS bumps stand on a 50 um pitch for each rail over the whole block,
about 65 per rail over 0.162 mm2. Each bump is modelled as source points along
the M9 straps under its pad, and not as one point, which would read about
twice the drop.

The static IR limit is 3% per rail at 1.25 times the power of all eight ports
taking a header every cycle with rule writes streaming. Static drop is linear
in current, so this is 2.4% at the workload's own power. The drops of the two
levels add, so the limit is shared out as given in the following table. The
same split is used in shift mode at random-fill activity, where it leaves
0.6% of the 3% unused.

=============== ========== ================================================
Level           IR limit   Plan review estimate
=============== ========== ================================================
``wagga_rif``   1.9%       1.3% at 1.6 W/mm2, bumps modelled over the pad
``rif_port``    0.5%       0.2% at 1.6 W/mm2
sum             2.4%
=============== ========== ================================================

Each SRAM is counted at 2.5 mW when active and 0.1 mW when disabled.

7.9 Partition port budgets
--------------------------

The partition's port budgets are derived from the top's external delays. Each
partition pin sees the top's delay plus the part of the cycle used by the
top's port buffer and wire, plus a margin. The buffer and wire are estimated
at about 50 ps, one port buffer at SS and at most about 20 um of wire, and the
margin is 20 ps, or 10 ps on ``hdr_ready``, a single net whose buffer is
placed at the pin. The functional budgets are given in the following table.

============================== ==== ======== ============ ================
Partition pin                  Dir  Top      Outside the  Partition budget
                                    external partition
                                    delay
============================== ==== ======== ============ ================
``hdr_valid``, ``hdr_data``    in   350 ps   70 ps        input 420 ps
``hdr_ready``                  out  300 ps   60 ps        output 360 ps
``vrd_valid``, ``vrd_data``    out  450 ps   70 ps        output 520 ps
``vrd_ready``                  in   450 ps   70 ps        input 520 ps
``cpl_valid``, ``cpl_data``    out  450 ps   70 ps        output 520 ps
``cpl_ready``                  in   450 ps   70 ps        input 520 ps
============================== ==== ======== ============ ================

The pins toward the strip get 450 ps each way but for ``rst_n``, as given
in the following table with the path outside the partition. The broadcast
path is the plan review's estimate of about 190 ps on repeated M6 from the
centre to the farthest partition, which with 95 ps of clock to output leaves
165 ps of the 450 ps. ``rst_n`` comes from the port reset register of the
slice directly above and gates the ready and valid outputs within the cycle,
so its budget is kept at 200 ps.

============================== ==== ====================================== ================
Partition pin                  Dir  Path outside the partition             Partition budget
============================== ==== ====================================== ================
``bc_valid``, ``bc_data``      in   centre register, up to 345 um          input 450 ps
``rst_n``                      in   slice register directly above          input 200 ps
``ev_valid``, ``ev_data``      out  slice register directly above          output 450 ps
``init_done``                  out  AND of eight at the centre             output 450 ps
============================== ==== ====================================== ================

The minimum delays of the functional budgets are derived from the top's
shortest paths at FF. A minimum input delay is the top's shortest path outside the
partition, counted from the strip's mean clock arrival through the port
buffer and wire or from the strip register and wire. From it are taken the
designed offset of the partitions' mean arrival after the strip's, which is
0 ps, the bound on that offset, 10 ps (section 7.6), and the 8 ps hold
margin that the top's repair keeps for the difference between the flow's
extraction and sign-off's. The result can be negative. A minimum output
delay is the top's shortest path from the pin to its capture, less the
capture's hold time and less the same bound and margin, except toward the
slice registers, where the margin is left to the top: ``rst_n`` reaches
``ev_valid`` through two gates, and that path would take the input's and
the output's margins at once. At an
output port of the top the capture's hold time is the port's minimum delay
of 0. A capture register that is clocked after the strip's mean arrival
lags on the top's tree, and the hold that the lag costs is the top's to
repair. The shortest input paths were measured on the routed top of the present
clock structure (build ``b10``, stage ``6_eco``, ``func`` at FF), and the
output paths on release 1.1's routed top (build ``r5``, stage ``5_route``,
``func`` at FF). Each result was rounded down, as given in the following
table. The budgets took four builds (*runs/clock-structure-01*):

- ``b9``: the top's margin left out (2, 3, 40, 20, 5 and -15 ps in the order
  of the table). The top then padded ``vrd_ready`` and ``cpl_ready`` on their
  pin nets to reach its own 8 ps, which cost the ready's setup path into
  ``read_ptr`` 42.6 ps at SS (+40.4 ps of slack in the flow).
- ``b10`` and ``b11``: the margin in, with the input paths of release 1.1's
  top. ``rst_n`` got 15 ps from a 34.0 ps path, and the partition padded it
  on its pin net with 90 ps of delay cells at SS, which cut ``ev_valid``'s
  setup slack to +25.7 ps through the two gates between them.
- ``b12`` on: the input paths of ``b10``'s routed top, as in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 6 36 14 14

   * - Partition pin
     - Dir
     - Shortest path outside, at FF
     - Less offset (0 ps), bound (10 ps) and top margin (8 ps)
     - Minimum delay
   * - ``hdr_valid``, ``hdr_data``
     - in
     - port buffer and wire, 15.5 ps
     - -2.5 ps
     - input -3 ps
   * - ``vrd_ready``, ``cpl_ready``
     - in
     - port buffer and wire, 18.7 ps
     - 0.7 ps
     - input 0 ps
   * - ``bc_valid``, ``bc_data``
     - in
     - broadcast register and wire, 51.9 ps
     - 33.9 ps
     - input 33 ps
   * - ``rst_n``
     - in
     - slice reset register and wire, 45.6 ps
     - 27.6 ps
     - input 27 ps
   * - ``hdr_ready``, ``vrd_valid``, ``vrd_data``, ``cpl_valid``,
       ``cpl_data``
     - out
     - wire and port buffer to the output port, 16.2 ps, less a hold of
       0 ps
     - -1.8 ps
     - output -2 ps
   * - ``ev_valid``, ``ev_data``, ``init_done``
     - out
     - wire to the slice register, 0.8 ps, less its hold of 5.3 ps
     - -14.5 ps (bound only)
     - output -15 ps

Each level repairs the share of hold that it owns. The partition repairs
hold inside against these budgets, on the branch that fails. Its repair
inserts delay before the failing loads only and never on the pin's net, so
the setup path from ``vrd_ready`` and ``cpl_ready`` into ``read_ptr`` of the
outcome queue carries no delay. The top repairs what its own tree and wires
add beyond these paths.

In shift mode every partition port is budgeted 2.0 ns each way against
``scan_clk``, because the top drives and samples each of them from registers
or lockup latches on the same shift clock. ``scan_en`` is timed as an input
with the same budget.

In capture mode the stream and scan pins keep the budgets of shift, because
the tester drives and strobes them as in shift. The pins toward the strip
meet registers of the top, which capture on ``scan_clk4`` at 8 ns, and are
budgeted for the pair that has the least time, as derived in the following
table. Each budget counts from the pair's own edge.

============================== ==== ================ ==================================================
Partition pin                  Dir  Budget           Derivation
============================== ==== ================ ==================================================
``rst_n``, ``bc_valid``,       in   input 8.8 ns,    pair 0 takes the top's loaded value at its next
``bc_data``                         1.2 ns inside    edge, 2 ns after the top's edge, of which the
                                                     top's path takes 0.8 ns
``ev_valid``, ``ev_data``,     out  output 8.8 ns,   the top takes pair 3's captured value 2 ns after
``init_done``                       1.2 ns inside    pair 3's edge, of which the top's path takes
                                                     0.8 ns
``scan_en``                    in   input 6.85 ns,   the tester changes it 2 ns after the top's edge,
                                    4.85 ns inside   and it must settle 9.7 ns later, half of which
                                                     goes to the top's wires
============================== ==== ================ ==================================================

The minimum delays of shift and capture stay at 0, because those budgets
count from tester edges 2 ns apart. The one exception is ``scan_en`` in
capture, whose minimum is the 2 ns after the top's edge at which the tester
changes it.

The partition is delivered with a timing model of each mode and corner, and
with one model of each corner that holds the arcs of all three modes
(``rif_port_all``), timed against ``core_clk`` and against ``scan_clk``.
The two clocks never meet in a path, because the clock entry passes one of
them. The top is timed in every mode by that model, so that the scan hop
from one partition to the next is timed at the top in shift mode. Beside
the models of each corner stands the mean latency of the partition's
registers behind its clock pin, which the top's clock balance reads
(section 7.6).

Every budget counts from the mean clock arrival at the registers of its own
level, as sign-off measures port budgets. The budgets of the two levels add up
only if the top's own registers and the partitions' registers see the clock
at the same mean time. The strip's mean arrival is therefore set to the
partitions' mean register latency, and the margins of the maximum and the
minimum delays cover an offset up to the bound of section 7.6. Flat timing
across the hierarchy checks every boundary path in the end.

8. Sizing and budgets
=====================

8.1 Size and the WAYS rule
--------------------------

The requirement states the block's size as placed: about 184,000 cells and
32 SRAMs. It estimated a partition of about 21,000 cells placed eight times
and a top of about 16,000, and the plan started from these estimates. A
first synthesis has no clock tree, hold buffers or port buffers and counts
far fewer cells (about 140,000 in all), so it is never compared with the
placed figure. The first synthesis counts the cells, and the first placement
of each level measures the growth to placed cells.

``WAYS`` is then set within 3 to 6 to bring the block nearest its size, judged
on placed cells and SRAM count together, each as a fraction of its target. One
step of ``WAYS`` moves the SRAM count by a quarter (8 of 32), so ``WAYS``
stays at 4 unless the placed cell count is off by more than that. The outline
is then derived again for the chosen value, at 3:1 and 54%.

``WAYS`` is set at 4, and the planned size is now the design as built
(section 8.4).

8.2 Threshold voltage mix
-------------------------

Synthesis maps to RVT cells. LVT cells are allowed where timing needs them,
first in the ECC stage. SLVT cells are at most 35% of the cells of each level,
checked on the placed design of each.

8.3 Reported figures
--------------------

The figures that sign-off and the project's own scripts report are listed in
the following table with their targets.

============================== ============================== =====================
Figure                         Source                         Target
============================== ============================== =====================
``bench_header_rate_pct``      workload run, lowest port      99.9% of the cycles
                                                              not taken by rule
                                                              writes, or more
``bench_verdict_latency_max``  any run with output ready high 8 cycles or fewer
``bench_rule_latency_max``     rule latency run, ring phase   8 core cycles or
                               swept                          fewer
partition utilization          floorplan check                54%
channel width                  floorplan check                12 um at most
SLVT share                     placed design, each level      35% at most
shift hold, chain integrity    scan shift simulation, flat    no lost bit, hold
                               timing                         met in ``shift``
IR drop                        IR runs, func and shift        3% per rail with
                                                              both levels
============================== ============================== =====================

8.4 Size as built and measured figures
--------------------------------------

The size of the block as built in the release run release-1.1 (build
``r5``) is given in the following table, beside the requirement's size and
the first estimates. Cells are counted without taps and fill, and the top's
cells are its own, without the partitions.

============================== =========== ========= =========== ======== ========
Item                           Requirement First     Synthesized Placed   Final
                                           estimate
============================== =========== ========= =========== ======== ========
``rif_port`` cells                         21,000    10,444      11,845   12,475
``wagga_rif`` own cells                    16,000    34,575      40,946   43,017
block cells, eight partitions  184,000     184,000   118,127     135,706  142,817
and the top
SRAMs                          32          32        32          32       32
============================== =========== ========= =========== ======== ========

The block has 78% of the requirement's cells and 100% of its SRAMs. By the
rule of section 8.1 ``WAYS`` stays at 4, because one more way would take the
SRAMs to 125% while the cells moved by less than a quarter. The eight
partitions are 68,200 cells under their first estimate and the top is
27,017 over its own. The reasons are given in the following table, each
with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Estimate
     - Reason for the difference
     - Run
   * - partition, 21,000
     - The partition's logic synthesized to about half the estimate, 10,225
       cells and 1,809 um2 of cells at the first synthesis, where the
       outline estimate of section 7.1 assumed about 3,000 um2. The growth
       from synthesis is 1.12 to placement and 1.21 to the final stage,
       where the estimate assumed the plan review's 1.31 (140,000
       synthesized to 184,000 placed cells).
       Hold repair only at ends that miss their margin took the final cells
       from 13,391 to 12,685 (768 hold buffers in place of 1,474), and
       repair of the input ports on extracted wires with delay cells to
       12,475 (447 hold cells).
     - port-synth-01, port-fp-01, port-hold-01, port-hold-02
   * - top, 16,000
     - The eight strip slices, which hold the deny counters and violation
       logs, synthesized to 31,592 cells (3,879 to 3,992 each), twice the
       whole estimate. The top's 10,433 registers alone are two thirds of
       the estimate. The update engine (2,414 cells) and the ring node and
       core access (499) make up most of the rest.
     - release-1.0 (synthesis report), top-place-01
   * - top growth, synthesis to placement
     - Placement added 6,251 cells, among them a buffer at every switching
       port (3,575, with the 1,296 header port buffers in the south band),
       806 repeaters on the broadcast from the centre and 490 buffers of
       the ``scan_en`` tree.
     - release-1.0, top-growth-01
   * - top growth, placement to final
     - The clock tree, hold repair and repeaters added 2,071 cells, among
       them 1,374 hold cells, of which 945 delay the header inputs for the
       partitions' registers, which are clocked after the strip's reference
       register. Before hold repair was limited to ends that miss their
       margin, hold buffers alone added 15,647 (build b4).
     - top-growth-01, top-eco-01, port-hold-02

The other figures measured by synthesis and layout are entered in the
following table, each with its run. Figures that rest on the SRAM's
typical-only view are estimates.

============================== ============ ================= ===========================
Figure                         First        Measured          Run
                               estimate
============================== ============ ================= ===========================
``rif_port`` outline           79 x 203 um  77.814 x 190.62   release-1.1
                                            um (14,833 um2)
die outline                    690 x 235 um 682.182 x 220.05  release-1.1
                                            um (3.10:1,
                                            150,114 um2)
partition utilization          54%          54.04%            release-1.1
SLVT share                     35% at most  0% and 0%         release-1.1
IR drop, ``rif_port``          0.2%         0.32% (estimate)  release-1.1, sign-off
IR drop, ``wagga_rif``         1.3%         0.42% (estimate)  release-1.1, sign-off
============================== ============ ================= ===========================

The outcome queue's register count, the ECC and HASH stage delays and the
broadcast path were not measured on their own. Their stages meet the 1 ns
period in the partition's sign-off at SS with 90.7 ps to spare (release-1.1).

The partition's outline follows section 7.1 with the growth measured from
the scan netlist's cell area to the final cells and taps, at the height
that the SRAM columns and bands set. The first signed-off layout measured
1.16 in place of the plan's 1.25. Release 1.1 repairs the partition's input
hold on extracted wires with delay cells (run port-hold-02), which took the
final utilization to 53.43% on the old outline, outside the check's half
point. The growth was measured again at 1.12, and the width followed from
78.624 to 77.814 um.

8.5 RTL freeze
--------------

The freeze covers the RTL, which is frozen at commit 8dbed5d, the last
commit that changed ``rtl/``. The first whole sign-off runs of both levels
called for no RTL change. The outline of section 8.4 is the one to be added
to the sign-off limits of each level, and coverage joins the checks run on
every landing. A change of function asked for after freeze needs a reason
from a report, a review or a failing test, and is made as an ECO on the
frozen database, with the frozen RTL left as it is.

The layout scripts can change after freeze. Each change is justified by a
run record in ``runs/`` with its figures before and after. Where a change
takes the partition's utilization outside 54.0% +- 0.5, its outline is
derived again as in section 7.1 and the top follows. Sign-off's frozen
check still compares each build's final database with the routed database
of the same build, so it holds wherever the scripts rebuild that database.

Release 2.0 changes the frozen RTL once, after freeze: release 1.3's ECO
(section 9) is folded into ``rtl/rif_slice.sv`` as the RTL patch that the
ECO applied to a copy, and the testbench and model are the patched copies
that sign-off's lock holds. The reason is the released ECO, whose change of
function every later spin must carry. The 1.2 GHz grade needed no RTL
change (section 10.5), so release 2.0's RTL is frozen at commit 9b11782,
the fold.

Release 2.1 changes the RTL once more, for a failing test. A ring reset
could drop the response of a counter or ``LOG_STATUS`` read that its slice
had already taken, and a later clear then removed what software had not
read. Each slice now forgets its reads through the core side's quiet window
of a reset (section 5), and run ``reset_ring`` of the testbench cuts such
reads at every core cycle after their transfer. The change lies in the
top's slices, so the partition is built from release 2.0's RTL and scripts,
and the top is laid out again. Release 2.1's RTL is frozen at commit a754688.

9. Release 1.3 ECO
==================

The ``LOG_STATUS`` change of section 4.4 is made as the ECO that section
8.5 calls for. This section describes release 1.3, whose scripts and
patches are in its commit, 4ffc709; from release 2.0 on the change is part
of the RTL. The RTL patch is applied to a copy
of the frozen RTL, and the copy is synthesized for the top alone. That
netlist is not laid out. It is the reference against which sign-off proves
the patched layout equal. The testbench and model are patched in copies
the same way, so the locked bench of release 1.2 still runs on the frozen
RTL.

The layout ECO starts from the base top's final database and removes its
fill. Each slice gets three scan registers and 22 gates written by hand,
with an inverter where a signal's right sense runs only far away. The base
read multiplexer returns 0 at offset 0x05, so one AO21 at each D pin of
``return_out_data[4:0]`` adds the status term exactly, and no gate of the
base is removed. Each new cell stands beside the registers that it reads,
and the event registers, which start the counters' adders, take one new
load beside them. The registers join the leaf clock net of the last flop of
their slice's log-register group and are stitched behind that flop, so
that no scan hop crosses between clock subtrees.

Every cell of the base keeps its place. New cells are legalized with the
others locked, and the repairs keep each resized cell's footprint. The
changed nets are routed incrementally. Because the router also moves
neighbouring wires, the subtrees' mean arrivals, the partition pins and
the offset of section 7.6 are measured again on extracted wires, a subtree
that moved by more than 1 ps is sized again, and the offset is brought
back within 3 ps of its +2 ps target. Setup is repaired to the ECO's goal
of +50 ps at SS, hold to the flow's 8 ps margin, and the clock nets whose
wires changed are listed. Fill and the base's final stage follow.

The ECO's sign-off configuration includes the top's locked limits and
compares the result with the base's final DEF: pins, pin order, outline
and placement must be unchanged. Its own goals are at most 400 cells added,
none removed or moved, and setup at SS in ``func`` of +50 ps or more.

10. The 1.2 GHz grade
=====================

Release 2.0 carries release 1.3's change in its RTL and is hardened for a
second speed grade, ``core_clk`` at 1.2 GHz (0.832 ns), on the same
microarchitecture, floorplan and outline. One layout of each level is built
against the 1.2 GHz grade and signed off at both grades. The period is
0.832 ns and not 0.833 ns, so that the testbench's half period is exact at
its 1 ps step.

10.1 Grades and constraints
---------------------------

Each mode has one SDC file. The functional constraints of both levels read
the grade from ``RIF_GRADE`` (1000 or 1200) and take the core period and the
maximum delay of every core-clock port from the grade's file
(``constraints/grade_1000.tcl``, ``constraints/grade_1200.tcl``), so the two
grades differ in nothing else. The crossings between the core and ring
domains are bounded to one core period of the grade. Shift and capture do
not depend on the grade. A design file per grade gives the testbench its
period (``designs/grade.py`` writes the 1.2 GHz files from the 1 GHz ones).

Uncertainty, OCV, the ring's budgets, the test modes, utilization, channels,
layers, IR shares and the SLVT limit are those of the 1 GHz grade. The
top's core-clock budgets keep their share of the period, rounded up to the
next picosecond, as given in the following table.

=============================================== ========== ========== =====
Ports                                           1 GHz      1.2 GHz    Share
=============================================== ========== ========== =====
``hdr<p>_valid``, ``hdr<p>_data`` in            350 ps     292 ps     35%
``hdr<p>_ready`` out                            300 ps     250 ps     30%
``vrd<p>_*``, ``cpl<p>_*`` out                  450 ps     375 ps     45%
``vrd<p>_ready``, ``cpl<p>_ready`` in           450 ps     375 ps     45%
=============================================== ========== ========== =====

The top keeps 5% of the period as setup margin at SS in ``func``: +50 ps at
1 GHz and +42 ps at 1.2 GHz, at sign-off and in flat timing, on the top's
own paths and on every path through a partition pin. Partition-internal
paths need 0 ps, and hold at FF needs 0 ps in every mode at both grades.

10.2 Partition budgets at 1.2 GHz
---------------------------------

The partition repairs its side of a boundary path only to 0 ps, so a
boundary path keeps the top's margin only if the partition's budget leaves
it. At 1.2 GHz each maximum budget is therefore the top's share of the path
at the pin plus the 42 ps goal, rounded up to 5 ps. The top's share is
measured in flat timing, where it holds the trunks' OCV and the offset of
the layout, as the partition's budget plus the partition's own slack on the
worst path through the pin group less the flat slack of the same path. The
shares were measured on build b15 with the first estimate of the budgets,
as given in the following table.

============================== ==== ======= ========== ========= ========= ========
Partition pins                 Dir  1 GHz   First      Partition Flat      1.2 GHz
                                            estimate   slack     slack
============================== ==== ======= ========== ========= ========= ========
``hdr_valid``, ``hdr_data``    in   420 ps  422 ps     +95.1 ps  +160.4 ps 400 ps
``vrd_ready``, ``cpl_ready``   in   520 ps  545 ps     -25.9 ps  +69.3 ps  495 ps
``bc_valid``, ``bc_data``      in   450 ps  450 ps     +110.3 ps +56.0 ps  550 ps
``ev_*``, ``init_done``        out  450 ps  350 ps     +131.9 ps +247.8 ps 280 ps
``hdr_ready``                  out  360 ps  352 ps     +82.9 ps  +113.6 ps 365 ps
``rst_n``                      in   200 ps  150 ps     +5.5 ps   +45.3 ps  150 ps
``vrd_valid``, ``vrd_data``,   out  520 ps  487 ps     +5.5 ps   +45.3 ps  487 ps
``cpl_valid``, ``cpl_data``
============================== ==== ======= ========== ========= ========= ========

The first estimate took release 1.3's flat timing at 1 GHz and moved each
stream pin by the change of the top's external delay. It put the ready
inputs 50 ps too late, because release 1.3 padded them for hold at the top,
and the broadcast 100 ps too early. The worst path through ``rst_n`` runs
on through the partition to a valid output, so the two pins share one path.
Their budgets keep the first estimate, whose sum the flat path meets with
+45.3 ps. The scan pins keep 450 ps, since no path reaches them in
``func``. The minimum budgets do not depend on the grade and stay those of
section 7.9.

The offset bound of section 7.6 stays at 10 ps. The minimum budgets, one set
for both grades, keep it for hold. On the setup side the shares above hold
the offset of the measured layout (-4.6 ps at SS), so an offset anywhere
within the bound moves a boundary path by at most 14.6 ps. The least flat
boundary margin over the 42 ps goal must therefore be 14.6 ps or more for
the bound to hold without a further check, and the own flat check judges
the goal on the layout as built.

10.3 Thresholds
---------------

Flops, latches and clock gates stay on the clock tree's threshold (LVT in
the partition, RVT for the top's flops). Synthesis and the layout up to
global routing take RVT and LVT for logic. The repair on global routes, and
at the top the ECO stage's setup repair, may then also take SLVT, so logic
moves from RVT to LVT and then to SLVT only on the paths that need it. The
partition's DC clock gates are barred, because their enable setup at SS is
about 80 ps against 45 ps for ``ICGx2`` to ``ICGx5``. The shares, leakage
at SS and hold at FF of each level are given in the release notes of
release 2.0.

10.4 Area
---------

The partition's outline stays at release 1.2's 77.814 x 190.62 um, whose
die of 15,125 um2 is locked. The first synthesis at 0.832 ns gave 10,476
cells and 7,352.8 um2 with the SRAMs, against 10,448 cells and 7,343.7 um2
at 1.0 ns, so the grade took 9 um2 of the about 150 um2 that the outline
leaves. The final utilization is 54.06% (build b15).

10.5 Pipeline and clock
-----------------------

No stage is added, and the syndrome stays in ECC: on the first placement at
1.2 GHz, HASH had +92.5 ps and ECC +96.9 ps (*runs/grade-place-01*). The
broadcast stays one cycle from the centre to every ``bc_`` register. The
clock structure of release 1.2 is kept, with both trunks unchanged.
Outline, partition placement, channels, pins, SRAM columns, densities and
bands are those of release 1.3.
