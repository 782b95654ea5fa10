.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
Wagga-RIF design review
==========================

1. Findings
===========

The plan was reviewed before design work by reading it against the
requirements only. Each case was worked through the plan step by step, its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. The plan was then fixed, and the rules now stand in
*Wagga-RIF specification* and *Wagga-RIF interface*. Findings R1 to R11 come
from that review. S1 to S3 come from a second reading of the plan against the
requirements, also before design work. C1 to C5 come from a review of the
plan of release 1.1 (the ``capture`` mode, the hold repair and the flow's
timing reference) against the requirements and the released design.
D1 to D5 come from a reading of the plan of release 1.2 (the top's clock
structure and the hold budgets at the partition boundary) against the
requirements and the released design. The first version of that plan
clocked every partition register that takes an input port from an early
tap, as the SRAMs are clocked, and D1 to D3 show why that tap was dropped.
E1 to E5 come from a reading of the plan of release 1.3 (a functional ECO
on the released top) against the requirements, the released RTL and the
sign-off command's ECO checks. F1 to F5 come from a reading of the plan of
release 2.0 (the next spin, with release 1.3 in its RTL, hardened for a
1.2 GHz grade and signed off at both grades) and of the grade's limits
against the requirements and the released figures.

Each finding is listed in the following table. A testbench run is named by its
plusarg (``+workload``, ``+rule_latency`` and so on). A flow run is named by
its level and stage. The status column gives the state at the last landing. Runs ``reset_core``, ``reset_ring`` and ``scan`` replace the planned ``reset`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A rule moved from way 1 to way 3 hits in both ways for about 30 cycles
       while the old copy is removed. Every multiple hit was denied, so its
       posted writes were dropped and its reads got UR. Removing first opens a
       miss window instead.
     - serious
     - Several hitting ways are judged by the AND of their rights and egress
       vectors, and a multiple-hit event is counted.
     - ``multihit``: a rule is moved under a header every cycle, no deny is
       expected and one MULTI count per overlapping header.
     - passes (RTL)
   * - R2
     - A staging write one ring cycle after a commit could land while the core
       side, up to about 4 ns later, was still capturing. One rule's key and
       the next rule's rights were encoded together as a clean codeword.
     - serious
     - The core side answers each capture with an acknowledge toggle, and the
       ring node holds ``ring_in_ready`` low for staging and commit writes
       until it arrives (STATUS[1]).
     - ``rule_latency``: back-to-back rule loads with the ring phase swept,
       every row checked against the reference model. The sign-off crossing
       check does not judge data stability.
     - passes (RTL)
   * - R3
     - Counted from the ring commit, two synchronizer flip-flops, a capture
       and the planned engine, slice and partition stages gave 8 to 10 core
       cycles, over the 8 allowed.
     - serious
     - The ring side hashes and encodes while the rule is staged, the slice
       stage is dropped, and the centre drives the partitions' ``bc_``
       registers directly. A rule governs headers from e7, or e8 when the
       synchronizer resolves late.
     - ``rule_latency`` (``FIGURE rule_latency_max``), and flat timing of the
       broadcast path from the centre to ``u_port0`` and ``u_port7``.
     - bench passes (RTL, 7 cycles); flat timing passes at SS and FF in
       both modes (top-signoff-03)
   * - R4
     - A commit within about 40 core cycles of a core reset was overwritten
       by the table clear, or met it in the same single-port SRAM cycle.
     - serious
     - Each partition raises ``init_done`` after its clear, and the core side
       neither captures nor acknowledges a commit until all eight have.
     - ``reset_core`` and ``reset_ring``: a commit in the first ring cycle after a core reset ends,
       with rule rows below, at and above the clear pointer, then a matching
       header.
     - passes (RTL)
   * - R5
     - After one commit, a core reset alone cleared the core's last-seen
       toggle value, and two edges after release the old rule was written
       again. A ring reset alone cleared the ring toggle and could commit a
       half-staged rule. Read toggles returned stale data the same way.
     - serious
     - Each domain receives the other's reset through a synchronizer. During
       either reset and three cycles after, each toggle receiver reloads its
       last-seen value and acts on nothing. A ring reset clears staging.
     - ``reset_core`` and ``reset_ring``: each reset alone after one commit and after two, in
       mid-traffic, each followed by a ring read and a header in the first
       cycle after release.
     - passes (RTL)
   * - R6
     - The only clear of the counters and log was a core reset, which also
       erased the rules. With a denial every cycle, a log entry read as several
       words changed between words.
     - serious
     - Ring registers clear counters and free log entries. The log stops when
       full, has a valid bit per entry, and a read of an entry's first word
       snapshots the entry.
     - ``log``: a denied write every cycle, an entry read whole and checked
       for one header, a clear, then new entries.
     - passes (RTL)
   * - R7
     - An outcome queue of 16 entries of 169 bits is 2,704 flip-flops, about
       1,210 um2 with the output and compare registers, 63% of the 2,290 um2
       north band before repair and clock tree.
     - serious
     - The depth follows the credit loop, eight entries for at most seven
       headers in flight, and the queue also uses the top of the central
       channel.
     - ``rif_port`` global placement, utilization by region. ``backpressure``:
       long spells of ``vrd_ready`` and ``cpl_ready`` low, no loss or
       overflow, full rate otherwise.
     - passes (RTL, port-place-04)
   * - R8
     - A first synthesis has no tree, hold or port buffers, about 140,000
       cells. Matching that to the 184,000 placed cells picked six ways,
       48 SRAMs, three high, and a 2.2:1 die.
     - serious
     - The size is compared as placed, on cells and SRAM count together, each
       as a fraction of its target. The outline is derived again for the
       chosen ``WAYS``.
     - ``rif_port`` global placement, synthesized and placed cells reported
       beside the outline check.
     - recorded (port-place-04, top-place-03)
   * - R9
     - The kit's SRAM model stores the OR of old and new data and drives X
       after an idle edge. Rewriting rule R with rule N stored R|N, usually
       uncorrectable, sometimes miscorrected into a third rule.
     - minor
     - The project's own overwrite model is the macro's model in every
       simulation. ``ce_in`` is gated by the slot's use, and idle read data
       reaches no control output.
     - Four-state simulation with a header in the first ready cycle after
       reset. ``deny``: a row rewritten with a different key, the old key
       missing.
     - passes (RTL and netlists)
   * - R10
     - ``hdr_ready`` is a register with a synchronous reset, so on the first
       edge that sees ``rst_n`` low it still drove 1 and the header offered on
       that edge was lost. ``ring_in_ready`` did the same at a ring reset.
     - minor
     - Each ready is ANDed with its domain's registered reset.
     - ``reset_core`` and ``reset_ring``: an assertion that no transfer happens on an edge at which its
       domain is in reset, each reset alone in mid-traffic with valid held
       high.
     - passes (RTL), rule changed, see note
   * - R11
     - Sign-off requires a buffer at every switching top port, and the 1,296
       header ports land on the partitions' south edges, where the top had no
       rows. Each net would run about 215 um to the strip and back on M7.
     - minor
     - A band of full-width rows about 5 um tall under the partitions holds
       the header port buffers.
     - ``wagga_rif`` floorplan with port buffers and global route, and the
       sign-off electrical check of port buffers.
     - electrical passes (top routed)
   * - S1
     - A core reset with a rule commit outstanding left STATUS[1] high with no
       acknowledge to come, and the ring node held every later staging write,
       so the ring hung.
     - serious
     - The commit is cancelled, STATUS[2] is set until STATUS_CLEAR, and the
       ring stays usable.
     - ``reset_core`` and ``reset_ring``: a commit outstanding when a core reset begins, and one that
       finds the core in reset, each followed by STATUS reads and a new
       commit.
     - passes (RTL)
   * - S2
     - A commit accepted during the table clear waited at the core side until
       the clear ended, so it took effect far more than 8 cycles after the
       commit transfer, and the first headers after the clear missed the rule.
     - serious
     - A commit is held with ``ring_in_ready`` low until the tables are ready,
       through a synchronized ready (STATUS[0]) in the ring domain.
     - ``reset_core`` and ``reset_ring``: a commit offered during the clear, its acceptance edge
       checked against STATUS[0], and a header right after the rule latency.
     - passes (RTL)
   * - S3
     - Clearing a port's log erased denials that software had never read, and
       clearing a counter lost the events counted after its last read.
     - serious
     - LOG_FREE frees entries one by one. A counter clear subtracts the value
       last read, and keeps events on the clearing edge.
     - ``log``: a denied write every cycle across reads, frees and counter
       clears, every denial accounted for.
     - passes (RTL)
   * - C1
     - ``scan_en`` reaches every scan flop SE, clock gate SE and SRAM
       enable. It must fall after the top's last load edge (8.6 ns at SS at
       its registers) and before pair 0's capture edge (10.4 ns), and rise
       again between the top's capture edge and pair 0's first unload edge.
       Changed at group 0's input time it reaches groups 1 to 4 before their
       last scan bit, and at the top's input time after pair 0's capture
       edge. ``shift`` held it at 1 and no mode at 0 with the clocks
       running, so neither change was timed.
     - serious
     - Every shift clock stays low for one 10 ns idle period before and
       after the capture cycle, and ``scan_en`` changes only in them. Its
       paths from the pin to every end are bounded to 11.7 ns from the
       top's edge at both levels, 4.85 ns of it inside the partition, and
       sign-off reads the bound.
     - Sign-off of the bound at both levels in ``capture`` (release 1.1
       sign-off run). The tester sequence in *Wagga-RIF integration notes*,
       section 7.4.
     - closed: the bound passes at both levels in release-1.1
   * - C2
     - ``hdr0_ready``, ``hdr1_ready``, ``vrd0_valid``, ``vrd1_valid``,
       ``cpl0_valid`` and ``cpl1_valid`` are gated by the port reset
       registers of slices 0 and 1 on ``scan_clk4``. In capture their edge
       lands at 8.6 ns at SS, inside pair 0's strobe from 8.4 to 10.4 ns,
       and timed, the path misses setup by more than 0.55 ns before any
       cell delay.
     - serious
     - The tester masks these six outputs in ``capture`` as in ``shift``,
       and the false path from ``scan_clk4`` to them stays in the capture
       constraints with that reason beside it.
     - ``capture`` sign-off at both levels, with the false path matching
       paths (release 1.1 sign-off run). The masked outputs in *Wagga-RIF
       integration notes*, section 7.6.
     - closed in release-1.1; the exception covers all 24 gated outputs,
       and the own flat check times the 18 of pairs 1 to 3
   * - C3
     - A pattern that writes row R on its capture pulse also clocks
       ``read_row`` on that pulse, which takes the SRAM output of an
       earlier access, from an earlier pattern, and never row R. A pattern
       generator that predicts ``read_row`` expects wrong bits, and the
       result on silicon depends on the order of the patterns.
     - serious
     - Every way's ``read_row`` (4 x 128 flops in each partition) is
       unknown in every pattern and masked on unload. SRAM read coverage
       needs more than one capture pulse per group, which the sequence does
       not have.
     - The masked flops in *Wagga-RIF integration notes*, section 7.6, and
       in the hand-off file ``wagga_rif.capture_mask`` (release 1.1 run).
     - closed: the mask file of release-1.1 passes the views check
   * - C4
     - The flow's final report reads -0.9 ps of hold at the ring outputs in
       shift at FF, where sign-off passes. The flow's session holds SS and
       FF with one reference register for both, where sign-off takes one a
       corner, and the top's ECO took its reference before it added the
       balance buffers and repaired hold without reading the constraints
       again. With the top's hold at +2.7 ps at FF, a gap of that size can
       turn a pass in the flow into a failure at sign-off.
     - serious
     - The ECO reads the constraints again after the balance buffers and
       before any repair, with a reference for each corner, so that its
       hold repair works to sign-off's figure.
     - The flow's final report and sign-off compared on the port paths of
       both levels at FF, in run record flow-reference-01.
     - fixed as planned; a difference of up to 10.8 ps remains on port
       paths (flow-reference-01)
   * - C5
     - *Wagga-RIF specification*, section 8.5, made every change after
       freeze an ECO on the frozen database with the RTL and scripts left
       as they were. Removing the clock stage's extra hold buffers changes
       the clock stage, and a new partition width changes the outline.
     - minor
     - The freeze covers the RTL. Layout scripts change with their reasons
       and figures from run records, and sign-off's frozen check still
       compares each build's final database with its own routed database.
     - *Wagga-RIF specification*, section 8.5 as amended, and the frozen
       check in the release 1.1 run.
     - closed: the frozen check passes in release-1.1
   * - D1
     - An early clock grows about 1.7 times from FF to SS, as the SRAM
       clocks show (30 to 32 ps ahead at FF, 51 to 61 ps at SS). Clearing
       the header inputs' 23 ps hold deficit at FF and the 8 ps hold
       uncertainty takes about 31 ps of advance at FF, which becomes about
       52 ps at SS. The early registers then leave sign-off's window about
       the mean arrival for registers on port paths (50 ps if read as 5% of
       the period, 30 ps by the command's other figure) before any spread
       is counted. An advance that stays inside the window at SS clears
       only part of the hold at FF.
     - serious
     - No register takes an early tap. Hold at the inputs is met by minimum
       delays derived at the boundary and by a top clock structure whose
       offset from the partitions is bounded (*Wagga-RIF specification*,
       sections 7.6 and 7.9).
     - Sign-off's ``clocks`` check at both levels, and the own port skew
       figure at SS and FF (release 1.2 run).
     - fixed (release-1.2, build r9): sign-off's ``clocks`` check passes
       at both levels, and the port skew is 22.2 ps at SS and 13.0 ps at
       FF against 50 ps (own ``check-figures``)
   * - D2
     - ``hash_header <= in_header`` and ``hash_valid <= in_valid`` copy the
       input registers into balanced registers with no logic between, and
       these paths are already among the shortest of the released design
       (+6.0 ps in flat timing at FF). Launched 31 to 52 ps early, the 161
       copies in each partition miss hold by about 16 to 46 ps, 1,288
       failing ends over the eight partitions, where the tap was meant to
       remove 199 header hold cells from each. The broadcast register drives every SRAM
       ``wd_in`` directly, and an early clock on it takes back the SRAM
       clock's own advance, so the bare hold of +53.9 ps falls to +2 to
       +23 ps.
     - serious
     - Port registers stay on the balanced tree.
     - Hold cells counted by class (``make report-growth``) before and
       after the change (release 1.2 run).
     - fixed (release-1.2, build r9): every register stays on the
       balanced tree. ``make report-growth`` on the release build counts
       468 hold cells in each partition, 212 of them on the header inputs
       (356 in release-1.1), and 874 at the top, 787 of them on the event
       outputs into the slices and none on the header inputs (945 in
       release-1.1)
   * - D3
     - In the outcome queue, ``vrd_valid`` and ``cpl_valid`` load under a
       term that depends on ``vrd_ready`` and ``cpl_ready``, and the
       264 output data bits sit behind a clock gate enabled by the same
       term. Clocked early with the ready registers, these 266 output
       registers would need about 59 ps from clock to pin at FF to meet a
       minimum output delay of 0, where they have about 30 ps. Kept
       balanced while ``read_ptr`` moves early, the top's worst setup path
       (``cpl1_ready`` to ``read_ptr[2]``, +0.7 ps in flat timing at SS in
       release-1.1) loses the whole advance.
     - serious
     - The ready registers stay balanced. The ready inputs get a derived
       minimum input delay, and the partition repairs their hold on the
       branch that fails and not on the pin's net, so the ready's setup
       path into ``read_ptr`` carries no delay cell.
     - The top's setup slack at SS in ``func``, at sign-off and in flat
       timing, +50 ps or more. The partition's hold repair report on
       ``vrd_ready`` and ``cpl_ready`` (release 1.2 run).
     - fixed at the partition; partly at the top (release-1.2, build r9):
       the top's setup slack at SS in ``func`` is +57.5 ps at sign-off and
       +65.7 ps flat. The top still puts hold cells on the ready inputs'
       paths (eight on ``vrd_ready``, six on ``cpl_ready``, ``make
       report-growth``) for its own 8 ps margin, and its worst setup path
       runs from ``vrd7_ready`` through two of them into ``u_port7``
   * - D4
     - Each partition's ``core_clk`` pin takes the raw clock, while the
       strip's registers run on ``top_core_clk`` behind
       ``u_core_clock_mux``. Strip taps hung on the partition trunk would
       bypass the multiplexer, so chains 16 to 19 would not shift while
       ``core_clk`` is held at 0, and the netlist would no longer equal the
       RTL. A single trunk after the multiplexer would instead bring
       ``scan_clk4`` to the partitions' ``core_clk`` pins.
     - serious
     - Two trunks leave the centre, the raw one matched to the eight
       partition pins and the multiplexed one to the strip's taps. OCV acts
       on their unshared latency (about 500 ps at SS), and the margins are
       shown with it.
     - Equivalence of the final netlists with the RTL, the scan shift
       simulation through all 20 chains, and flat timing in ``func`` at SS
       (release 1.2 run).
     - fixed (release-1.2, build r9): sign-off's ``equiv`` check passes at
       both levels, the scan shift passes all 20 chains (own
       ``check-scan-wagga_rif``), and flat timing in ``func`` at SS is met
       by +65.7 ps
   * - D5
     - One skew figure over the registers of both levels fails even the
       tree of release 1.0. At SS the top's registers spanned 503.5 to
       533.5 ps and the partitions' 509.3 to 546.1 ps, 42.6 ps together
       against 30 ps. Each partition alone spans 18.8 ps, which would
       leave about 11 ps for the mismatch of the trunks, the strip's local
       trees and their offset.
     - serious
     - The strip's own tree is judged against 30 ps as before. The offset
       of the partitions' mean arrival from the strip's gets a bound of
       its own, 10 ps either way, derived from the margin of the port
       budgets (*Wagga-RIF specification*, section 7.6).
     - The own figures check at SS and FF, with the strip's tree skew
       against 30 ps and the row ``offset core_clk partition - top``
       against the bound. A bad-input case moves the strip's tree to an
       offset of +40 ps at SS and -40 ps at FF and must fail both rows
       (``tests/cases/figures_strip_offset``).
     - fixed (release-1.2, build r9): the strip's tree is 17.9 ps at SS
       and 22.8 ps at FF against 30 ps, the offset -2.5 ps at SS and
       +2.3 ps at FF against 10 ps, and the bad-input case fails both rows
       (own ``check-figures`` and its negative case in the release run)
   * - E1
     - Port 2's log is full and LOG_STATUS reads 0x0F. While the driver
       reads the four entries (about 600 core cycles), a denied write is
       lost at about cycle 200 and sets ``lost``. The driver then writes
       LOG_FREE 0x1F, and two edges later ``lost`` is 0, so the loss is
       never reported.
     - serious
     - Each slice holds a second register of the losses not yet read.
       Every loss sets it, and a LOG_STATUS read clears what it returns.
       LOG_FREE bit 4 clears ``lost`` only when that register is clear.
     - ``lost``: the loss between the read and LOG_FREE 0x1F, with ``lost``
       1 afterwards; a loss swept around the clearing edge and around the
       read's edge, each outcome checked against the value that the read
       returned.
     - passes (patched RTL and both netlists, sign-off ``bench`` and
       ``gatesim``, release-1.3, build r10)
   * - E2
     - Incremental routing moves neighbouring wires and the clock trunks
       too. The top holds +57.5 ps of setup at SS with its worst path
       through ``u_port7``'s pin arrival, and +1.9 ps of hold at FF.
     - minor
     - The ECO measures the partition pins, the strip's subtrees and the
       offset again on extracted wires, rebalances where they moved,
       repairs hold to 8 ps, and lists the clock nets whose wires changed.
     - Own ``check-figures`` and ``check-flat`` on the ECO's layout, and
       the list of changed clock nets.
     - fixed (release-1.3, build r10): subtrees moved 0.7 ps at most,
       flow offset +3.3 ps, flat offset -2.5 ps SS and +2.2 ps FF, strip
       tree 18.0 ps SS, flat setup +67.5 ps; 27 clock nets listed in
       eco-lost-01
   * - E3
     - A new free-tree register stitched beside a gated entry register by
       nearest neighbour splits that gate's walk into two hops across
       subtrees, where shift hold at FF has 23.0 ps of tree spread against
       it.
     - minor
     - Each slice's three registers go behind the last flop of the group
       of free registers that holds its ``log_free`` register, on that
       flop's own leaf clock net.
     - Own scan shift through all 20 chains of the ECO's netlist, and
       shift hold at FF at sign-off.
     - passes (release-1.3, build r10): 20 chains shift; shift hold
       +5.5 ps at FF at sign-off
   * - E4
     - ``runs/signoff.csv`` had no row for ``wagga_rif_eco``, so ``record``
       could not run and failed under ``--release``.
     - minor
     - The ECO's figures are recorded once from build b14, with pinned
       threads, before the release run.
     - ``record`` in the release run of the ECO.
     - fixed: recorded from build b14 (commit 5183f53); ``record``
       passes in release-1.3
   * - E5
     - The cones of ``return_out_data[4:0]`` take in the counter
       multiplexer, the snapshot words, the head multiplexer and the
       return chain. Copying the resynthesized cones would add far more
       than the planned gates and remove hundreds of start cells.
     - minor
     - A gate-level patch written by hand: one OR term at each of the five
       D pins, since the base multiplexer returns 0 at offset 0x05.
     - Sign-off ``frozen`` figures and ``equiv`` against the resynthesized
       patched RTL.
     - fixed (release-1.3, build r10): 236 cells added, 0 removed, 0
       moved, 7 resized; ``equiv`` passes
   * - F1
     - Release 1.2's worst top path, ``vrd7_ready`` into ``u_port7``'s
       outcome queue, had +57.5 ps at sign-off. At 1.2 GHz it loses 168 ps
       of period and gains 75 ps as its input delay falls from 450 to
       375 ps, which leaves about -34 ps. With the partition's budgets
       derived as at 1 GHz, the partition repairs its side only to 0 ps,
       and the top owns a port buffer and about 20 um of wire, so the path
       stays near -25 ps against the +42 ps goal.
     - serious
     - At 1.2 GHz each maximum budget of the partition is the top's
       arrival at the pin in flat timing, with the trunks' OCV and the
       offset in it, plus the 42 ps goal (*Wagga-RIF specification*,
       section 10.2). The ready cones gain the difference inside the
       partition.
     - The ``wagga_rif_1200`` goal on setup at SS in ``func`` at sign-off,
       and the own ``check-flat-setup-goal`` at 1.2 GHz on the top's own
       paths and every path through a partition pin. A bad-input case
       0.01 ps short of the goal must fail
       (``tests/cases/flat_setup_goal``).
     - partly met (release run r11): the derived budgets are in the
       constraints (commit e6ba950), and the partition signs off at
       1.2 GHz against them with +13.9 ps. Flat setup at 1.2 GHz is
       +44.1 ps, so the own check passes. Sign-off reads +40.0 ps on
       ``cpl5_ready`` into ``u_port5``, behind a ``BUFx2`` hold cell that
       sign-off's later reading of the partitions' clock at FF asks for
       (``runs/grade-close-01.rst``). The miss is listed in
       ``signoff/pending``
   * - F2
     - With an eighth pipeline stage, the testbench finds no outcome seven
       cycles after the first header and fails every run. The queue then
       needs a ninth entry to keep full rate, and the stage and entry cost
       about 300 um2 against the about 150 um2 that the locked partition
       outline leaves, so utilization leaves 54.0% +- 0.5.
     - serious
     - No stage is added. If ECC cannot close by threshold and sizing, the
       syndrome moves into READ (32 registers, masked in ``capture`` like
       ``read_row``, with READ's margin an estimate on the SRAM's typical
       view).
     - The locked testbench's runs at both grades, which fail any outcome
       not taken by t + 7 while both readies are high (``FIGURE
       verdict_latency_max``). Setup by stage on the first placement at
       1.2 GHz (``make rif_port-stages``, run record grade-place-01). The
       partition utilization row of the own ``check-figures``.
     - fixed (build b15): no stage is added and the syndrome stays in ECC,
       with HASH at +92.5 ps and ECC at +96.9 ps on the first placement.
       ``bench`` passes in the partition's sign-off at both grades with a
       verdict latency of 7, and utilization is 54.06%. The move into READ
       was not needed and is not built
   * - F3
     - A rule governs headers 7 edges after the commit, or 8 when the first
       synchronizer flip-flop resolves late. A register added on the
       broadcast makes that 8 and 9, and simulation, which never resolves
       late, would still read 8.
     - minor
     - The broadcast stays one cycle from the centre to every ``bc_``
       register.
     - ``rule_latency`` with the ring phase swept, which fails unless the
       first header judged by the new rule is accepted at e7 exactly
       (``FIGURE rule_latency_max``), and flat timing of the broadcast into
       the partitions at 1.2 GHz.
     - passes (build b15): the broadcast's RTL is unchanged.
       ``rule_latency`` passes in the partition's sign-off at both grades
       with 7 cycles, and the broadcast into the partitions meets setup at
       SS in ``func`` at 1.2 GHz by +76.4 ps in flat timing (own
       ``check-flat``)
   * - F4
     - Shortening the strip trunk by 160 ps saves 8 ps of OCV but moves the
       offset by 160 ps against its 10 ps bound, which costs setup on the
       partitions' outputs into the strip and hold on the broadcast inputs.
     - minor
     - OCV is lowered only by shortening both trunks together, and two
       unshared trunks carry about 50 ps of it, not 25 ps. The clock
       structure of release 1.2 stays, and the ECO stage repairs the valid
       outputs against the 40 ps of trunk OCV that flat timing puts on them
       (``trunk_ocv``).
     - The own ``check-figures`` at 1.2 GHz at SS and FF, with the strip's
       tree against 30 ps and the offset against 10 ps. Its bad-input case
       moves the strip's tree to an offset of +40 ps at SS and -40 ps at FF
       and must fail both rows (``tests/cases/figures_strip_offset``).
     - passes (release run r11): both trunks are those of release 1.2.
       The strip's tree is 11.8 ps at SS and 28.5 ps at FF against 30 ps,
       the offset -2.9 ps at SS and -1.4 ps at FF against 10 ps, and the
       bad-input case fails both offset rows
   * - F5
     - The locked ``scan_clk`` entries named ``shift`` only, so the capture
       mode's 10 ns period and its 300 ps and 8 ps uncertainty were held
       only by the project's own configuration, which could set them
       kinder.
     - minor
     - The locked entries of both grades and both levels name ``shift`` and
       ``capture``.
     - ``lock`` and ``sdc`` in the sign-off of each of the four
       configurations, and in CI's early run of all four at every landing.
     - fixed (release run r11): ``lock`` and ``sdc`` pass in the
       sign-off of all four configurations

R10 was settled differently from the plan. Each port now takes its reset
from a register in the strip above it, so that the reset reaches the ready
and valid gates within the partition's 200 ps budget. A header offered at
the first core edge after ``rst_core_n`` falls is therefore accepted and then
lost with the rest of the port's state, and ready and valid are low from
that edge on. No transfer happens at an edge at which the port's logic is in
reset, which is the rule R10 asked for.

2. Budgets recomputed
=====================

The budgets in the following table were recomputed in the review and hold.
Each is the plan's estimate until the run named beside it measures it.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - Budget
     - Recomputed
     - Measured by
     - Status
   * - Plain stage logic at SS
     - about 790 ps
     - ``rif_port`` placement timing
     - planned
   * - Hash, six XOR levels in RVT
     - about 390 ps
     - ``rif_port`` placement timing
     - planned
   * - ECC syndrome and correction in RVT, the tightest stage, LVT where
       needed
     - about 640 ps
     - ``rif_port`` placement timing
     - planned
   * - Broadcast from the centre to the farthest partition, repeated M6
     - about 190 ps
     - flat timing of the broadcast path
     - planned
   * - Verdict and completion outputs
     - about 230 ps of 550 ps
     - ``wagga_rif`` floorplan with port buffers
     - planned
   * - SRAM input hold at FF with the 50 ps clock advance
     - about 27 ps left
     - ``rif_port`` hold at FF after clock tree
     - planned
   * - IR at the workload's power, bumps modelled over the pad
     - 1.3% top, 0.2% partition, against 1.9% and 0.5%
     - IR runs of both levels, func and shift
     - planned

No run has been made yet, so every figure above is an estimate. A change of
the architecture is reviewed the same way before it is made.
