.. ===========================================================================
.. release.rst : contents and state of each Wagga-RIF release
.. ===========================================================================

==================
Wagga-RIF releases
==================

1. Release 2.1
==============

1.1 Release
-----------

Release 2.1 is release 2.0 with one change of function, made after freeze
for a failing test: a ring reset that drops the response of a counter or
``LOG_STATUS`` read no longer lets a later COUNTER_CLEAR or LOG_FREE bit 4
remove what software has not read (*Wagga-RIF interface*, section 6.4). The
partition is built from release 2.0's RTL and scripts and gives the same
layout. The top is laid out again, and its ECO stage now balances the strip
tree at FF as well as at SS. In release run ``release-2.1`` (build r13, from
a clean checkout) the sign-off command gave SIGNOFF PASS under the release
bars in ``func``, ``shift`` and ``capture`` on all four configurations:
``rif_port`` and ``rif_port_1200`` with 30 checks, ``wagga_rif`` and
``wagga_rif_1200`` with 31, DRC and record included. Setup at SS in ``func``
is +139.9 ps at 1 GHz and +46.9 ps at 1.2 GHz against the +42 ps goal, and
hold at FF +6.4 ps. Every own check passed at both grades and every
bad-input case failed as expected. The views check gave 48 results with none
failed and no model arc optimistic, and ``signoff/pending`` is empty.

1.2 Changes from release 2.0
----------------------------

The changes are given in the following table, each with its reason and the
record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Record
   * - ``rtl/rif_slice.sv`` forgets every read through the core side's
       quiet window of a reset: each counter's last-read value returns to
       0 and every kept loss is unread again. ``rtl/wagga_rif.sv`` takes
       ``core_quiet`` to every slice
     - run ``reset_ring`` failed on the RTL of release 2.0: a read cut by a
       ring reset 0 to 11 core cycles after its transfer left a clear that
       removed an unread count or loss
     - specification, section 8.5
   * - ``tb/rif_model.sv`` forgets its reads at a ring reset, and
       ``tb/wagga_rif_tb.sv`` adds the test of cut reads to run
       ``reset_ring`` (ports 3 and 6, every counter and the log status,
       the ring reset swept over the core cycles after the read's
       transfer)
     - the test that fails before the change; it runs inside
       ``reset_ring`` because the sign-off command takes at most 12 runs
     - specification, section 8.5
   * - the top's ECO stage puts a hold cell in front of every scan hop
       under 16 ps of hold at FF (38 cells)
     - sign-off read one hop between slices 0.6 ps under hold at FF, which
       the flow read at +10.3 ps
     - *top-eco-02*
   * - the slew repair after the hold round sizes its new buffers for setup
     - it put a ``BUFx2`` on ``bc_data[123]`` into ``u_port0``, and flat
       timing at 1.2 GHz fell to +29.2 ps
     - *top-eco-02*
   * - the top's ECO stage takes a round after the balance rounds at SS:
       the subtrees more than 8 ps ahead of the median at FF get, together,
       the buffers and thresholds that leave the wider corner's range of
       subtree means narrowest
     - the strip tree was 30.1 ps wide at FF against the own 30 ps bound
       (17.4 ps at SS); two subtrees near the tree's root were 10 to 14 ps
       early at FF. Now 20.6 ps at SS and 19.9 ps at FF
     - *top-eco-03*
   * - ``eco/`` holds release 1.3's ECO again, outside the build and CI, to
       be run at commit 4ffc709
     - the scripts and patches of an ECO that the layout no longer needs
       stay in the tree
     - none
   * - the ``func`` crossing entry from a ring lockup latch to ``scan_out``
       leaves ``signoff/wagga_rif_common.toml``
     - every chain of the new strip ends on a core-clock register, and the
       entry matched nothing
     - *top-eco-02*
   * - the two tops' sign-off runs take turns under a file lock
     - together they ran out of memory in release run r11
     - *release-2.0*
   * - eleven sentences of the specification, interface and integration
       notes are corrected or completed (events on ``ev_``, commits during
       a core reset, log words after a free, reads of write-only
       registers, commits after a ring reset and others)
     - each was false of the design or left a rule to be guessed
     - none

1.3 Builds and figures
----------------------

Build b17 was started from an empty folder at commit a754688. The top's
ECO stage was built again at commits 72b83a9, 5ba229e and f94c456
(``runs/top-eco-02.rst``, ``runs/top-eco-03.rst``), and the partition did
not change. The tops were recorded on b17 in runs of their own. Release run
``release-2.1`` then built both levels from a clean clone of f94c456 into
an empty folder (build r13), with layouts equal to b17's, and ran ``make -k
-j2 signoff SIGNOFF_FLAGS=--release THREADS=8`` at 4d494a8, which adds only
the records and a run record (``runs/release-2.1.rst``). The figures of the
layouts are given in the following table. SRAM arcs, power and IR rest on
the SRAM's typical-only view and are estimates.

=================================== ================= ================= ==========================
Figure                              ``rif_port``      ``wagga_rif``     Source on r13
=================================== ================= ================= ==========================
cells synthesized                   10,534            33,694            sign-off ``size``
cells as placed, final              12,499            42,574            sign-off ``placement``
hold cells of the ECO stage         398               1,038 and 39 on   flow logs, ``6_eco``
                                                      scan hops (13
                                                      made smaller)
RVT / LVT / SLVT share of cells     45.5 / 52.1 /     74.2 / 18.1 /     own ``check-figures``
                                    2.5%              7.7%
leakage at SS                       0.156 mW          0.567 mW, top     own ``check-ir``
                                                      logic alone
power at the workload, 1 / 1.2 GHz  16.2 / 19.2 mW    139.4 / 164.9 mW, sign-off ``power``
                                                      8 partitions      (estimate)
hold at FF, func                    +8.2 ps           +6.4 ps           sign-off ``slack``
setup at SS, func, 1 / 1.2 GHz      +98.9 / +13.9 ps  +139.9 / +46.9 ps sign-off ``slack``
strip tree skew, SS / FF            none              20.6 / 19.9 ps    own ``check-figures``
utilization                         54.06%            84.95% of core    own ``check-figures``,
                                                                        sign-off
=================================== ================= ================= ==========================

1.4 Open items
--------------

The items that stand open in release 2.1 are listed in the following
table. ``signoff/pending`` is empty. The items of release 2.0 (section 2.4)
stand unless the table says otherwise, and the top's setup goal at 1.2 GHz
is met at sign-off and in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause and state
   * - extraction of the clock trunks
     - sign-off reads the partitions' trunks about 7% heavier, and the
       strip's trunk branches up to 11 ps apart from the flow at FF
     - The top's hold repair keeps 6 ps more at the partitions' clock pins
       and 8 ps more on scan hops. A data path between strip registers on
       two trunk branches keeps only the 8 ps margin. The cause of the
       difference was not traced.
   * - strip tree balanced on samples
     - 20.6 / 19.9 ps at SS / FF, against 30 ps
     - The balance rounds judge each subtree on 16 of its registers, and
       the round at FF takes at most three early subtrees. The flow's
       planned range of subtree means (19.1 ps) and the own check's skew
       over every register differ by the subtrees' own spread.
   * - surviving mutants, top
     - 3 of 30 (90%, at least 85%)
     - The request synchronizer's output of ``u_core_access`` inverted, a
       log entry's clock gate fed an inverted clock, and a constant bit in
       a counter's saturation hold. No better test has been written for
       them yet.
   * - cut reads at the slice
     - not exercised
     - In every trial the read reached its slice before the core side saw
       the ring reset, so a cut read that never reaches a slice is not
       exercised. The rule gives the same result for it.
   * - capture coverage
     - not measured
     - No stuck-at pattern generation was run.


1.5 Reproducing the releases
----------------------------

Release 2.1 is built by ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of its commit, with ``build`` a link to an
empty folder outside the checkout. The layout of both levels is built
against the grade in ``GRADE``, whose default, 1200, is the released one.
Release 2.0 and release 1.3 are built from their own commits with their
own scripts and ``runs/signoff.csv``, as given in the following commands,
and the older releases as section 2.5 gives. Release 1.3's ECO, kept in
``eco/`` outside the build, runs only at 4ffc709, where its make files and
sign-off configuration stand in place.

.. code-block:: sh

   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8    # release 2.1, GRADE=1200
   git checkout 904ea35     # release 2.0
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 4ffc709     # release 1.3, with release 1.2 as its base
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8


2. Release 2.0
==============

2.1 Release
-----------

Release 2.0 carries release 1.3's function in its RTL and is hardened for
a 1.2 GHz grade of ``core_clk`` (0.832 ns) on the same microarchitecture,
floorplan and outline. One layout of each level, built against 1.2 GHz, is
signed off at 1 GHz (``rif_port``, ``wagga_rif``) and at 1.2 GHz
(``rif_port_1200``, ``wagga_rif_1200``) in ``func``, ``shift`` and
``capture``. In the release run
(``release-2.0``, build r11, commit 904ea35) the sign-off command gave
SIGNOFF PASS under the release bars on ``rif_port``, ``rif_port_1200`` and
``wagga_rif``, and every own check and its bad-input case passed at both
grades. ``wagga_rif_1200`` passed every check but its setup goal, +40.0 ps
at SS in ``func`` against +42 ps at sign-off, which flat timing meets with
+44.1 ps. The miss stands in ``signoff/pending`` (section 2.4). The
sign-off of ``wagga_rif`` was stopped by the kernel for lack of memory
while both tops ran side by side, and was run again alone on the same
build tree (``runs/release-2.0.rst``). The RTL
needed no change for the grade, and the pipeline, floorplan, outline and
clock structure are those of release 1.3.

2.2 Changes from release 1.3
----------------------------

The changes are given in the following table, each with its reason and the
record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Record
   * - ``rtl/rif_slice.sv`` takes release 1.3's RTL patch (``lost``, the
       unread losses, the registered clear and ``LOG_STATUS`` on the return
       data). ``tb/wagga_rif_tb.sv`` and ``tb/rif_model.sv`` are the locked
       patched copies, and run ``lost`` joins the design file
     - an RTL change after freeze, whose reason is the released ECO, since
       every later spin must carry its change of function
     - specification, section 8.5
   * - ``eco/`` and ``signoff/wagga_rif_eco.toml`` leave the build, with the
       ECO's patches, scripts, own checks and CI steps
     - the change is part of the RTL, and release 1.3 is built from its
       commit
     - specification, section 9
   * - ``constraints/grade_1000.tcl`` and ``constraints/grade_1200.tcl``
       set the core period and the maximum delay of every core-clock port.
       The functional SDC of each level reads the grade named by
       ``RIF_GRADE`` through ``constraints/grade.tcl``, and each mode keeps
       one SDC file. The crossings between ``core_clk`` and ``ring_clk``
       are bounded to one core period of the grade
     - the grades differ only in the period and the core-clock budgets,
       which keep their share of the period (header input 292 ps,
       ``hdr<p>_ready`` 250 ps, verdicts, completions and their readies
       375 ps at 1.2 GHz)
     - specification, section 10.1
   * - ``designs/rif_port_1200.json`` and ``designs/wagga_rif_1200.json``,
       written by ``designs/grade.py`` from the 1 GHz design files with the
       core period at 0.832 ns. CI fails when they are out of date
     - the testbench runs at the grade's period, whose half period its
       1 ps step holds exactly
     - specification, section 10.1
   * - four sign-off configurations: ``rif_port`` and ``wagga_rif`` at
       1 GHz, ``rif_port_1200`` and ``wagga_rif_1200`` at 1.2 GHz, each
       with its grade's locked limits and the level's common settings
       (``signoff/*_common.toml``). The layout of each level is built once
       against the grade in ``GRADE`` (1200), and each top reads the
       partition's report of its own grade
     - one layout of each level is signed off at both grades
     - specification, section 10
   * - the locked ``scan_clk`` entries of both grades and both levels name
       ``shift`` and ``capture``, and the configurations' own capture clock
       entries are removed
     - the capture mode's period and uncertainty were held only by the
       project's own configuration, which could set them kinder
     - design review, F5
   * - thresholds: synthesis and the layout up to global routing map logic
       to RVT and LVT. The repair on global routes, and at the top the ECO
       stage's setup repair, may also take SLVT. Flops, latches and clock
       gates stay on the clock tree's threshold (LVT in the partition, RVT
       for the top's flops), and no clock gate takes SLVT
     - logic moves to a faster threshold only on the paths that need it,
       in the order RVT, LVT, SLVT, and the SLVT share stays within 35%
     - specification, section 10.3
   * - the partition's DC clock gates (``ICGx*DC``) are barred, and its
       repair on global routes keeps 15 ps in hand (5 ps before)
     - a DC gate takes about 80 ps of enable setup at SS against 45 ps for
       ``ICGx2`` to ``ICGx5``, and the ready inputs' gate of the outcome
       queue read -19.1 ps at sign-off behind an ``ICGx8DC``. Sign-off read
       that path 4 ps worse than the routed flow
     - grade-close-01, section 2
   * - the partition's outline stays at release 1.2's 77.814 x 190.62 um,
       and the width that the floorplan derives is only reported beside it
     - the die of 15,125 um2 is locked, and the top's die, channels and
       pins stay. Synthesis at 0.832 ns took 9 um2 of the about 150 um2
       that the outline leaves
     - specification, section 10.4; grade-place-01
   * - the partition's maximum budgets at 1.2 GHz are the top's share of
       each path at the pin in flat timing, with the trunks' OCV and the
       offset in it, plus the 42 ps goal, rounded up to 5 ps (ready inputs
       495 ps, broadcast 550 ps, events 280 ps). The partition's figures
       give the worst setup slack of each pin group
     - the partition repairs its side of a boundary path only to 0 ps, so
       the top keeps +42 ps through a partition pin only if the budget
       leaves it (finding F1)
     - specification, section 10.2; design review, F1
   * - the top's setup repair after the tree, on global routes and in the
       ECO stage works to the grade's goal and 10 ps more (52 ps at
       1.2 GHz)
     - the top keeps 5% of the period as setup margin at SS in ``func``,
       +42 ps at 1.2 GHz, at sign-off and in flat timing
     - specification, section 10.1
   * - the top's ECO stage repairs ``vrd<p>_valid`` and ``cpl<p>_valid``
       against a budget 40 ps tighter (``trunk_ocv``) and then sets the
       budget back
     - flat timing counts these outputs from a register behind a
       partition's trunk, so they carry the OCV of both unshared trunks,
       which the top's own timing leaves out (``vrd7_valid`` +18.7 ps flat
       against +57.0 ps in the flow)
     - grade-place-01, section 5; design review, F4
   * - ``BUFx2`` joins the top's hold cells as the smallest step of delay.
       After the hold repair, the ECO stage gives every new hold cell on a
       path under the setup margin the cell of least delay that keeps the
       hold margin in every mode and corner
     - the hold repair put an ``HB1xp67`` (about 45 ps at SS) on the ready
       inputs of ports 0 to 3, which left flat setup at 1.2 GHz at +39.7 ps
       against +42 ps. Three of 942 new hold cells became ``BUFx2``, and
       flat setup rose to +52.4 ps (build b15)
     - grade-close-01, sections 3 and 4
   * - in ``func`` the scan inputs of ring registers reached from core
       registers, and the reverse, are bounded by one core period without
       clock latency, with hold left to ``shift``
     - at 1.2 GHz the edges of the two clocks come within 8 ps of each
       other (-619.4 ps on the first ECO stage). A false path, tried first,
       left the crossing without a bound and failed sign-off's
       ``constrained`` check
     - grade-place-01, section 4; grade-close-01, section 3
   * - own flat timing in ``func``, ``shift`` and ``capture`` at SS and FF
       at both grades, each session checked against its grade, and the
       setup goal (+50 ps at 1 GHz, +42 ps at 1.2 GHz) on the top's own
       paths and every path through a partition pin, with the worst path
       through each group of partition pins. Bad-input cases for a session
       of the other grade and for each grade's goal
     - sign-off times each level on the other's views, so a path through
       a partition pin is timed whole only in flat timing
     - specification, section 10.1; design review, F1
   * - own IR check at 1.25 times the workload's power at both grades, with
       the workload run at the grade's period and an active SRAM at 2.5 mW
       at 1 GHz and 3.0 mW at 1.2 GHz (0.1 mW disabled)
     - IR with both levels is judged at each grade
     - *Wagga-RIF IR results*, section 1
   * - SDC views of each mode and grade, read back by the views check with
       the grade's period. One set of timing models, written at 1.2 GHz,
       is compared with flat timing at both grades
     - the chip times the block at either grade
     - integration notes, section 9
   * - a setup report of the partition by pipeline stage (``make
       rif_port-stages``)
     - whether ECC and HASH close at 1.2 GHz without a new stage (finding
       F2)
     - grade-place-01, section 3
   * - CI makes an early run of all four configurations, on the placed
       partition and the synthesized top of the 1.2 GHz build
     - every configuration's constraints are checked on every landing
     - design review, F5

The microarchitecture, the pipeline, the floorplan and the clock structure
are those of release 1.3. No stage is added, the syndrome stays in ECC, and
the broadcast stays one cycle from the centre to every ``bc_`` register
(findings F2 and F3, specification, section 10.5).

2.3 Builds and figures
----------------------

The release run is one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of commit 904ea35 into an empty build
tree (``r11``), described in ``runs/release-2.0.rst``. The figures beside
release 1.3's, grade by grade, are in the README's section 1. The figures
of the layouts themselves are given in the following table. SRAM arcs,
power and IR rest on the SRAM's typical-only view and are estimates.

=================================== ================= ================= ==========================
Figure                              ``rif_port``      ``wagga_rif``     Source in release-2.0
=================================== ================= ================= ==========================
cells synthesized                   10,534            34,627            sign-off ``size``
cells as placed, final              12,499            43,589            sign-off ``placement``
hold cells of the ECO stage         398               1,115 (16         flow logs, ``6_eco``
                                                      trimmed)
RVT / LVT / SLVT share of cells     45.5 / 52.1 /     76.1 / 16.5 /     own ``check-figures``
                                    2.5%              7.4%
leakage at SS                       0.156 mW          0.545 mW, top     own ``check-ir``
                                                      logic alone
power at the workload, 1 / 1.2 GHz  16.2 / 19.2 mW    139.3 / 164.8 mW  sign-off ``power``
                                                      with 8 partitions (estimate)
hold at FF, func                    +8.2 ps           +3.6 ps           sign-off ``slack``
setup at SS, func, 1 / 1.2 GHz      +98.9 / +13.9 ps  +133.0 / +40.0 ps sign-off ``slack``
utilization                         54.06%            84.99% of core    own ``check-figures``,
                                                                        sign-off
=================================== ================= ================= ==========================

The partition's utilization and outline, the die and the channels are
those of release 1.3, and the first synthesis at 0.832 ns took 9 um2 more
than at 1.0 ns (specification, section 10.4).

2.4 Open items
--------------

The items that stand open in release 2.0 are listed in the following
table. ``signoff/pending`` holds one row, the top's setup goal at
1.2 GHz. The items of release 1.3 that concerned the ECO's separate top no
longer apply.

============================ ============================== ==================================================
Item                         Figure                         Cause and state
============================ ============================== ==================================================
timing views of one grade    written at 1.2 GHz only        The Liberty views of both levels are one set,
                                                            written at the 1.2 GHz grade against which the
                                                            layout is built. The 1 GHz sign-off of
                                                            ``wagga_rif`` and a chip at 1 GHz read the same
                                                            views, on the argument that their arcs do not
                                                            depend on the period. The views check compares
                                                            them with flat timing at both grades. No Liberty
                                                            view is written at 1 GHz.
SRAM corners                 typical view only              Every SS and FF figure that involves an SRAM arc,
                                                            the power and the IR drop are estimates. At
                                                            1.2 GHz an active SRAM is counted at 3.0 mW, the
                                                            specification's 2.5 mW at the same energy per
                                                            access.
header budgets at 1.2 GHz    292 ps in, 250 ps for          Scaled to the share of the period at 1 GHz, on the
                             ``hdr<p>_ready``               assumption that the transaction layer runs on
                                                            ``core_clk``. The integrator must confirm them
                                                            (*Wagga-RIF interface*, section 7.3).
top setup goal at 1.2 GHz    +40.0 ps at sign-off, +44.1 ps The ready inputs of ports 4 to 7 carry a BUFx2
                             flat, against +42 ps           hold cell after their input buffer, which sign-
                                                            off's later reading of the partitions' clock at FF
                                                            asks for, and BUFx2 is the smallest step of delay.
                                                            The goal is met in flat timing and missed by 2.0
                                                            ps at sign-off, on cpl5_ready. The next attempt, a
                                                            lower minimum budget on the partition's ready
                                                            inputs, needs both levels rebuilt (runs/grade-
                                                            close-01.rst).
extraction of the trunks     sign-off reads about 7% more   Sign-off put the partitions' clock pins about 12
                             capacitance on the partitions' ps later at FF than the flow did, which cost the
                             trunk nets                     header inputs 11 ps of hold. The top's hold repair
                                                            keeps 6 ps more at the partitions' clock pins for
                                                            it. The cause of the difference was not traced.
offset bound at 1.2 GHz      +2.1 ps flat over the goal,    An offset anywhere within the 10 ps bound can move
                             against 14.6 ps                a boundary path by up to 14.6 ps at 1.2 GHz
                                                            (specification, section 10.2). The bound alone
                                                            therefore does not keep the +42 ps goal, and the
                                                            own flat check judges the goal on each layout as
                                                            built.
locked cell limits           42,000 partition and 32,000    The locked limits of both grades are twice the
                             top, against 21,000 and        specification's sizes, as in release 1.3.
                             16,000
gated outputs of pair 0 in   six outputs untimed from       Slices 0 and 1 gate them at 8 ns, inside pair 0's
capture                      ``scan_clk4``                  strobe, so the tester masks them in every pattern
                                                            (``constraints/wagga_rif_capture.sdc``).
unread losses at a core      not visible at the ports       The bench cannot see the unread losses apart from
reset                                                       ``lost``, which the same reset clears. The RTL
                                                            clears both, and equivalence carries that to the
                                                            netlists.
LOG_STATUS read in the       error bit, data 0              A read in the first cycle after a core reset is
first cycle after a core                                    answered with the error bit (interface, section
reset                                                       6.1), so the value 0 is checked by later reads.
capture coverage             not measured                   No stuck-at pattern generation was run.
spare cells                  none                           They would cost partition utilization that the
                                                            specification fixes. A later change of function
                                                            is an all-layer ECO, as in release 1.3.
============================ ============================== ==================================================

2.5 Reproducing the releases
----------------------------

Release 2.0 is built by one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of its commit, with ``build`` a link to an
empty folder outside the checkout. The layout of both levels is built against the grade
in ``GRADE``, whose default, 1200, is the released one, and the run signs
it off at both grades. Releases 1.3 to 1.0 are built from their own commits
with their own scripts and ``runs/signoff.csv``, as given in the following
commands. The run of release 1.3 also rebuilds release 1.2 as its base.

.. code-block:: sh

   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8    # release 2.0, GRADE=1200
   git checkout 4ffc709     # release 1.3, with release 1.2 as its base
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 0e40d73     # release 1.2
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 69d0f37     # release 1.1
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 52e0209     # release 1.0
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

3. Release 1.3
==============

3.1 Release
-----------

Release 1.3 is release 1.2 with one functional change, made as an ECO on
the released top's routed database. Each port gets ``LOG_STATUS`` at offset
0x05 (the log's valid bits and a sticky ``lost`` bit) and ``LOG_FREE`` bit
4, which clears ``lost`` only for losses that a ``LOG_STATUS`` read has
returned (*Wagga-RIF interface*, sections 6.2, 6.4 and 9). Before it, a
denial that found the log full was counted but left no trace that software
could tie to the log. The released RTL, testbench, model and flow scripts
of release 1.2 are unchanged, so the same checkout builds and signs off
release 1.2 and proves the ECO against it. In the release run the
sign-off command gave SIGNOFF PASS on ``rif_port``, ``wagga_rif`` (the
base) and ``wagga_rif_eco`` under the release bars, in ``func``, ``shift``
and ``capture``, and every own check and its bad-input case passed on both
top layouts in the same run.

3.2 Changes from release 1.2
----------------------------

The changes are given in the following table, each with its reason and the
record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Record
   * - ``eco/rif_slice.patch``: three registers a slice (``lost``, the
       losses not yet read, and the registered clear) and one OR term at
       each of ``return_out_data[4:0]``; make applies it to a copy, which is
       synthesized for the top alone as the ECO's reference netlist
     - a lost denial left no trace, and LOG_FREE bit 4 must not erase a
       loss that software never read (finding E1)
     - design review, E1
   * - ``eco/wagga_rif_tb.patch`` and ``eco/rif_model.patch``: the model
       tracks the valid bits, ``lost`` and the unread losses; run ``lost``
       and checks in ``workload``, ``log``, ``reset_core`` and
       ``reset_ring``
     - the new register's cases, its same-edge outcomes and each reset
       alone; the released bench and model stay locked
     - design review, E1
   * - ``eco/eco.tcl`` and ``eco/patch.tcl``: the gate-level patch on the
       base's final database, no base cell moved, new registers behind
       the last flop of each slice's log-register group, incremental
       routing, subtrees, pins and offset measured again, hold to 8 ps,
       changed clock nets listed
     - an all-layer ECO that moves no start cell, since the base has no
       spare cells (findings E2, E3, E5)
     - eco-lost-01
   * - ``signoff/wagga_rif_eco.toml``: the top's locked limits, a
       ``[frozen]`` table against the base's final DEF (pins, pin order,
       outline, placement) and the ECO's goals
     - the ECO's own sign-off, with the base's limits
     - eco-lost-01
   * - own checks of the top run on the ECO's layout too, in a folder of
       their own, with bad-input cases on the ECO's top; the flat check's
       +50 ps setup goal at both tops
     - every own check on both top layouts
     - release-1.3
   * - CI runs the ECO's lock, design, bench, coverage and mutants on the
       patched copies
     - the patched bench is checked on every landing
     - release-1.3

The ECO is an all-layer ECO: the base has no spare cells, so new cells
take free sites and every layer may carry new wires. No start cell is
moved or removed. Spare cells for a metal-only change are left for a later
derivative.

The new cells of slices 1 to 3 are shown highlighted in the strip in the
following picture (``make eco-final``, from the release build).

.. image:: images/wagga_rif_eco_cells.png
   :width: 600

3.3 Builds and figures
----------------------

The release run is one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of commit f3646be into an empty build
tree (``r10``). Its figures are given in the following table, the ECO's
beside the base's where they differ. SRAM arcs, power and IR rest on the
SRAM's typical-only view and are estimates.

================================= ============== ============================ =================================
Figure                            Target         Base / ECO                   Source in release-1.3
================================= ============== ============================ =================================
sign-off, ``rif_port``            PASS           SIGNOFF PASS, three modes    sign-off command, release bars
sign-off, ``wagga_rif``,          PASS           SIGNOFF PASS / SIGNOFF       sign-off command, release bars
``wagga_rif_eco``                                PASS, three modes
ECO cells added, removed, moved   400, 0, 0      236, 0, 0 (7 resized, 831    sign-off ``frozen``, ``goals``
                                                 nets routed again)
pins, pin order, outline,         unchanged      unchanged                    sign-off ``frozen``
placement of the base
top setup SS, func                +50 ps         +57.5 / +57.0 ps             sign-off ``slack``
top hold FF, func                 0 ps           +1.9 / +2.0 ps               sign-off ``slack``
top setup SS, hold FF, shift      0 ps           +446.3 / +445.5 ps,          sign-off ``slack``
and capture                                      +5.7 / +5.5 ps
flat timing, func SS setup,       +50 ps, 0 ps   +65.7 / +67.5 ps,            own ``check-flat``,
worst hold                                       +7.8 / +7.8 ps               ``check-flat-setup-goal``
strip tree, ``core_clk``          30 ps          17.9 / 18.0 ps SS,           own ``check-figures``
                                                 22.8 / 22.9 ps FF
offset, partitions less strip     10 ps either   -2.5 / -2.5 ps SS,           own ``check-figures``
                                  way            +2.3 / +2.2 ps FF
scan shift, chains 16 to 19       no lost bit    2,610 2,606 2,609 2,604 /    own ``check-scan-wagga_rif``
                                                 2,616 2,612 2,615 2,610,
                                                 20 of 20 chains pass
IR at 1.25 times load, both       3%             0.97 / 0.98% VSS,            own ``check-ir``
levels                                           0.81 / 0.81% VDD (estimate)
power at the workload, SS         none           139.7 / 139.6 mW (estimate)  sign-off ``power``
cells, final                      184,000        142,530 / 142,766            12,458 x 8 + 42,866 / 43,102
================================= ============== ============================ =================================

The partition's figures, the benches' rates and latencies, coverage,
mutants, the die and the partition outline are those of release 1.2
(section 4.3) and are the same on both tops. The ECO's development runs
and its figures before and after are in *runs/eco-lost-01*.

3.4 Open items
--------------

The items that stand open in release 1.3 are listed in the following
table. The first is the one row of ``signoff/pending``. The open items of
release 1.2 in section 4.4 stand for both tops unless the table says
otherwise.

============================ ============================== ==================================================
Item                         Figure                         Cause and state
============================ ============================== ==================================================
locked cell limits           42,000 partition and 32,000    The locked limits are twice the specification's
(``limits-cells``)           top, against 21,000 and        sizes. The size check passes under either.
                             16,000
ECO's top hold at FF         +2.0 ps at sign-off, +7.8 ps   Met. As in release 1.2 it is the smallest margin,
in ``func``                  flat                           on the partitions' header inputs.
balance and offset rounds    not exercised                  Subtrees moved 0.7 ps at most and the offset
of the ECO                                                  stayed within its aim, so the ECO resized no clock
                                                            cell. Those rounds may move a neighbour of a
                                                            resized cell, which the frozen check would show.
unread losses at a core      not visible at the ports       The bench cannot see the unread losses apart from
reset                                                       ``lost``, which the same reset clears. Equivalence
                                                            with the patched RTL covers the reset.
LOG_STATUS read in the       error bit, data 0              A read in the first cycle after a core reset is
first cycle after a core                                    answered with the error bit (interface, section
reset                                                       6.1), so the value 0 is checked by later reads.
capture coverage             not measured                   No stuck-at pattern generation was run.
============================ ============================== ==================================================

3.5 Reproducing the releases
----------------------------

Release 1.3 is repeated from its commit with ``build`` a link to an empty
folder outside the checkout. The same run rebuilds release 1.2 as the base.

.. code-block:: sh

   git checkout f3646be     # release 1.3, with release 1.2 as its base
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

4. Release 1.2
==============

4.1 Release
-----------

Release 1.2 gives the top a clock built by structure and derives the hold
budgets at the partition's boundary, to win back the setup margin that
release 1.1 gave up and to bring the top's tree within the flow's own
bound. The RTL is unchanged from the freeze at 8dbed5d, and the locked
limits and the top's constraints are unchanged. In the release run the
sign-off command gave SIGNOFF PASS on ``rif_port`` and then on
``wagga_rif`` under the release bars, in ``func``, ``shift`` and
``capture``, and every own check and its bad-input case passed in the same
run.

4.2 Changes from release 1.1
----------------------------

The changes are given in the following table, each with its reason and the
record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Record
   * - two trunks of fixed ``BUFx12f`` buffers from the north centre: one
       matched to the eight partition clock pins, one behind the core clock
       mux to a tap per slice and one for the centre units; each tap's free
       registers behind one buffer like the gated ones; the tree builder on
       the local trees alone
     - release 1.1's tree came from the builder with a 95 ps limit and was
       balanced afterwards; six attempts gave 30.0 to 60.4 ps, and the
       partitions' registers were clocked 30 to 37 ps after the strip's mean
     - clock-structure-01, sections 2 and 3
   * - the partitions' mean register latency behind the pin written beside
       each corner's timing view (``rif_port_<corner>.clock``), and the
       strip's mean set against it on the routed top
     - a timing view gives only the earliest and latest clock path
     - clock-structure-01, section 2
   * - balance rounds on the routed top: the subtrees and the partition
       trunk's last buffers to a planned aim within the sizes' reach, the
       strip-to-partition offset in rounds that read the sizes' reach, the
       ring in shift
     - routed wires move the trees; aiming at the latest subtree left
       subtrees up to 29 ps apart at the smallest gate size, and the offset
       rounds stalled at -5.6 ps (r8)
     - clock-structure-01, sections 3 and 6
   * - the partition's minimum input and output delays derived from the
       top's shortest paths at FF (specification, section 7.9), and the
       partition's sign-off entries carrying them
     - every minimum was 0, so the partition padded inputs for a minimum
       that its pins never see, and the top padded the ready inputs on the
       pin nets (finding D3)
     - clock-structure-01, section 4
   * - every extraction reads the scenes' constraints again
     - the port budgets' reference registers were picked on the wires of
       the stage before; header-input hold at FF read up to 10.7 ps better
       than sign-off
     - clock-structure-01, section 1; flow-reference-01
   * - pairs 0 to 3 take their clock pin as the reference in capture, and
       only pair 0's six gated outputs stay masked
     - the 18 gated outputs of pairs 1 to 3 can be timed at sign-off
     - capture-signoff-01
   * - the IR workload build waits for its inputs and locks its folder
     - release 1.1's run started it once before its inputs existed
     - release-1.2
   * - the ``scan_en`` bound in each mode's view SDC
     - the timing models leave the bound out
     - integration notes, section 9
   * - the top's early clock-to-output tables 2 ps earlier, in place of 1 ps
     - ``scan_out[7]`` read 1.49 ps late against flat timing (r8)
     - clock-structure-01, section 6

4.3 Builds and figures
----------------------

The release run is one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of commit 0e40d73 into an empty build
tree (``r9``). Its figures are given in the following table. SRAM arcs,
power and IR rest on the SRAM's typical-only view and are estimates.

================================= ============== ============================ =================================
Figure                            Target         Release 1.2                  Source in release-1.2
================================= ============== ============================ =================================
sign-off, ``rif_port``            PASS           SIGNOFF PASS, three modes    sign-off command, release bars
sign-off, ``wagga_rif``           PASS           SIGNOFF PASS, three modes    sign-off command, release bars
partition setup SS, hold FF,      0 ps           +82.7, +7.6 ps (estimate)    sign-off ``slack``
func
partition setup SS, hold FF,      0 ps           +321.1, +7.6 ps              sign-off ``slack``
capture
top setup SS, func                +50 ps         +57.5 ps (1.1: +5.5)         sign-off ``slack``
top hold FF, func                 0 ps           +1.9 ps (1.1: +4.1)          sign-off ``slack``
top setup SS, hold FF, shift      0 ps           +446.3, +5.7 ps              sign-off ``slack``
top setup SS, hold FF, capture    0 ps           +446.3, +5.7 ps              sign-off ``slack``
``scan_en`` bound, capture        11.7 ns        7.46 ns to spare SS,         own ``check-flat``
                                                 8.59 ns FF
flat timing, worst of three modes +50 ps setup   +65.7 ps setup (func SS),    own ``check-flat``
                                  at SS, 0 ps    +7.8 ps hold (FF)
                                  hold
equivalence in capture            proved         proved, 5.3 s partition,     own ``check-equiv-capture``
                                                 17.2 s top
hold cells, partition and top     none           468 and 874 (447 and 1,374   ``make report-growth``
                                                 in release 1.1)
partition utilization             54.0% +- 0.5   54.01%                       own ``check-figures``
strip tree, ``core_clk``,         30 ps          17.9, 17.9 ps SS,            own ``check-figures``
``scan_clk4``                                    22.8, 23.0 ps FF
offset, partitions less strip     10 ps either   -2.5 ps SS, +2.3 ps FF       own ``check-figures``
                                  way
insertion, strip and partitions'  none           555.9 and 553.4 ps SS,       own ``check-figures``
registers, ``core_clk``                          312.6 and 314.9 ps FF
                                                 (1.1: 509.7 and 516.0 SS,
                                                 298.1 and 305.6 FF)
port skew, ``core_clk``           50 ps          22.2 ps SS, 13.0 ps FF       own ``check-figures``
partition outline                 15,125 um2     77.814 x 190.62 um,          sign-off ``placement``
                                                 14,833 um2
die                               153,000 um2,   682.182 x 220.05 um,         sign-off ``goals``
                                  about 3:1      150,114 um2, 3.10:1
IR at 1.25 times load, both       3%             0.97% VSS, 0.81% VDD         own ``check-ir``
levels                                           (estimate)
power at the workload, SS         none           139.7 mW (estimate)          sign-off ``power``
cells, final                      184,000        142,530 (77%)                12,458 x 8 + 42,866
================================= ============== ============================ =================================

The benches, coverage, mutants, scan shift, reset, channels and SLVT share
of the same run are given in the README's table. The hold cells were counted by
``make report-growth`` on the release build after the run. In each
partition 212 of the 468 sit on the header inputs (356 in release 1.1). At
the top none sits on the header inputs (945 in release 1.1), 787 sit on the
partitions' event outputs into the slices, and 14 on the ready inputs.

Two earlier runs of release 1.2's scripts did not pass: r7 (commit
3b474c2) failed the top's ``electrical`` check (``ring_clk`` port
unbuffered, ``test_mode`` at the core clock mux 327 ps against 320), and r8
(commit 87c588c) failed the top's ``record`` check and missed the strip's
skew and offset bounds (*runs/clock-structure-01*, section 5).

4.4 Open items
--------------

The items that stand open in release 1.2 are listed in the following
table. The first is the one row of ``signoff/pending``.

============================ ============================== ==================================================
Item                         Figure                         Cause and state
============================ ============================== ==================================================
locked cell limits           42,000 partition and 32,000    The locked limits are twice the specification's
(``limits-cells``)           top, against 21,000 and        sizes. The size check passes under either.
                             16,000
top hold at FF in ``func``   +1.9 ps at sign-off, +7.8 ps   Met. The flow's own reading is +7.9 ps, within its
                             flat                           8 ps margin of sign-off's; the header inputs of
                                                            ``u_port1`` are the worst ends.
ready inputs at the top      14 hold cells, worst setup     The top pads ``vrd_ready`` and ``cpl_ready`` for
                             path through two of them       its own 8 ps hold margin; setup stays +57.5 ps at
                                                            sign-off (finding D3, partly fixed).
offset read three ways       flow +3.3 ps, flat -2.5 ps     The flat check reads the partitions' registers
                             at SS                          from the netlist, about 2.5% shorter behind the
                                                            pin than a database session; the flow aims at
                                                            +2 ps to allow for it (*runs/clock-structure-01*,
                                                            section 6).
balance judged at SS         strip tree 22.8 ps at FF       FF follows from the like structure; the flow does
                             against 17.9 ps at SS          not balance at FF.
gated outputs of pair 0 in   six outputs untimed from       Slices 0 and 1 gate them at 8 ns, inside pair 0's
capture                      ``scan_clk4``                  strobe, so the tester masks them in every pattern
                                                            (``constraints/wagga_rif_capture.sdc``).
capture coverage             not measured                   No stuck-at pattern generation was run.
SRAM corners                 typical view only              Every SS and FF figure that involves an SRAM arc,
                                                            the power and the IR drop are estimates.
thread count                 two jobs of eight threads      The release run used ``make -j2`` with
                             on 15 cores                    ``THREADS=8``, as releases 1.0 and 1.1, so it
                                                            could ask for 16 threads at once.
============================ ============================== ==================================================

4.5 Reproducing the releases
----------------------------

Each release is repeated from its commit with ``build`` a link to an empty
folder outside the checkout, as given in the following commands. Releases
1.1 and 1.0 build from their own commits with their own scripts and
``runs/signoff.csv``.

.. code-block:: sh

   git checkout 0e40d73     # release 1.2
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 69d0f37     # release 1.1
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 52e0209     # release 1.0
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

5. Release 1.1
==============

5.1 Release
-----------

Release 1.1 adds the capture cycle of a scan pattern to sign-off, as a third
mode ``capture`` at both levels, and closes the findings of a reading of
release 1.0. The RTL is unchanged from the freeze at 8dbed5d. Layout scripts
changed, each change with its reason in a run record. In the release run
the sign-off command gave SIGNOFF PASS on ``rif_port`` and then on
``wagga_rif`` under the release bars, in ``func``, ``shift`` and
``capture``. One own check fails as a listed miss, the top's tree skew
against the flow's own 30 ps bound (section 5.5).

5.2 Changes from release 1.0
----------------------------

The changes are given in the following table, each with its reason and the
record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Record
   * - mode ``capture`` at both levels: shift waveforms with ``test_mode``
       at 1, ``scan_en`` free and bounded to 11.7 ns from the top's edge,
       every gated ready and valid output untimed from ``scan_clk4``, the
       scan hop timed, the shift clocks related
     - a stuck-at pattern's capture cycle was timed in neither signed-off
       mode (findings C1 and C2 of the plan's review)
     - capture-signoff-01
   * - the partition's timing view of each corner holds the arcs of every
       mode (``rif_port_all``)
     - the top's sign-off reads one view a corner
     - capture-signoff-01
   * - the partition's input hold repaired at the ECO stage on extracted
       wires, every hold repair with delay cells, and the partition
       0.81 um narrower (77.814 um)
     - the clock stage gave the inputs about 400 buffers more than their
       budgets need, with plain buffers, and the final utilization then
       fell outside 54.0% +- 0.5
     - port-hold-02
   * - a mode of its own for each mode and corner in the flow, the top's
       ECO reading its constraints again after the balance buffers
     - one reference register served both corners, against sign-off's one
       a corner (finding C4)
     - flow-reference-01
   * - own checks in capture: flat timing at SS and FF with the 18 gated
       outputs of pairs 1 to 3, and an equivalence run with ``test_mode``
       1 and ``scan_en`` 0 at both levels; the flow's port-path hold beside
       sign-off's (``make report-reference``)
     - the capture cycle had no check of its own, and the flow's hold
       reference had no comparison with sign-off's
     - capture-signoff-01, flow-reference-01
   * - views of ``capture`` at SS, TT and FF, the capture SDCs, and the
       capture mask beside the chain order, with every mode's models
       compared with flat timing
     - the chip times and tests the block in capture too (finding C3)
     - capture-signoff-01
   * - integration notes section 7 on the capture protocol; the mode table,
       the size as built and the freeze rule in the specification; C1 to
       C5 in the review table; IR inputs named within the build tree
     - the pattern generator and the chip need the protocol, and the
       documents stated the first estimates and a freeze that forbade
       layout script changes (finding C5)
     - this section

5.3 Contents
------------

Release 1.1 holds the items of section 6.2, with the capture views,
``rif_port_all_CORNER.lib`` in place of ``rif_port_both_CORNER.lib``, and
``wagga_rif.capture_mask`` among the hand-off files (*Wagga-RIF
integration notes*, section 9).

5.4 Builds and figures
----------------------

The release run is one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of commit 69d0f37 into an empty build tree
(``r5``), as in release 1.0. Its figures are given in the following table.
SRAM arcs, power and IR rest on the SRAM's typical-only view and are
estimates.

================================= ============== ============================ =================================
Figure                            Target         Release 1.1                  Source in release-1.1
================================= ============== ============================ =================================
sign-off, ``rif_port``            PASS           SIGNOFF PASS, three modes    sign-off command, release bars
sign-off, ``wagga_rif``           PASS           SIGNOFF PASS, three modes    sign-off command, release bars
partition setup SS, hold FF,      0 ps           +90.7, +6.2 ps (estimate)    sign-off ``slack``
func
partition setup SS, TT, FF,       0 ps           +321.4, +503.0, +605.9 ps    sign-off ``slack``
capture
partition hold SS, TT, FF,        0 ps           +25.3, +14.9, +6.2 ps        sign-off ``slack``
capture
top setup SS, hold FF, func       0 ps           +5.5, +4.1 ps                sign-off ``slack``
top setup SS, hold FF, shift      0 ps           +632.9, +5.1 ps              sign-off ``slack``
top setup SS, TT, FF, capture     0 ps           +632.9, +963.4, +994.9 ps    sign-off ``slack``
top hold SS, TT, FF, capture      0 ps           +23.9, +14.9, +5.1 ps        sign-off ``slack``
``scan_en`` bound, capture        11.7 ns        7.28 ns to spare SS,         own ``check-flat``
                                                 8.47 ns FF
flat timing, worst of three modes 0 ps           +0.7 ps setup (func SS),     own ``check-flat``
                                                 +6.0 ps hold (FF)
equivalence in capture            proved         proved, 4.7 s partition,     own ``check-equiv-capture``
                                                 11.7 s top
hold cells, partition and top     none           447 and 1,374 (768 and       ``make report-growth``
                                                 1,196 in release 1.0)
partition utilization             54.0% +- 0.5   54.04%                       own ``check-figures``
top tree skew, ``core_clk``,      30 ps          37.6, 37.7 ps SS (miss),     own ``check-figures``
``scan_clk4``                                    25.2, 25.3 ps FF
port skew, ``core_clk``           50 ps          38.8 ps SS, 25.2 ps FF       own ``check-figures``
partition outline                 15,125 um2     77.814 x 190.62 um,          sign-off ``placement``
                                                 14,833 um2
die                               153,000 um2,   682.182 x 220.05 um,         sign-off ``goals``
                                  about 3:1      150,114 um2, 3.10:1
IR at 1.25 times load, both       3%             0.92% VSS, 0.82% VDD         own ``check-ir``
levels                                           (estimate)
power at the workload, SS         none           139.4 mW (estimate)          sign-off ``power``
cells, final                      184,000        142,817 (78%)                12,475 x 8 + 43,017
================================= ============== ============================ =================================

The benches, coverage, mutants, scan shift, reset, channels and SLVT share
of the same run are given in the README's table. The hold cells were counted
by ``make report-growth`` on the release build after the run.

5.5 Open items
--------------

The items that stand open in release 1.1 are listed in the following
table. The first two are the rows of ``signoff/pending``.

============================ ============================== ==================================================
Item                         Figure                         Cause and state
============================ ============================== ==================================================
locked cell limits           42,000 partition and 32,000    The locked limits are twice the specification's
(``limits-cells``)           top, against 21,000 and        sizes. The size check passes under either.
                             16,000
top tree skew                37.6 ps SS for ``core_clk``,   The tree moved with the new placement, and two
(``figures-clock-skew``)     37.7 ps for ``scan_clk4``      balance attempts did not bring it under the flow's
                                                            own 30 ps bound (``runs/top-eco-01.rst``, section
                                                            5). Sign-off's clock checks pass.
top setup margin at SS       +5.5 ps sign-off, +0.7 ps      The hold of ``vrd_ready`` and ``cpl_ready`` into
                             flat                           the partitions now takes delay cells at the top,
                                                            which cost setup at SS (``runs/port-hold-02.rst``).
flow against sign-off        up to 10.8 ps optimistic on    The reference per corner did not remove the whole
                             header inputs, 40 ps           difference (``runs/flow-reference-01.rst``).
                             pessimistic on ring outputs
gated outputs of pairs 1     18 outputs untimed from        Timed by the own flat check in capture instead
to 3 in capture              ``scan_clk4`` at sign-off      (``runs/capture-signoff-01.rst``).
``scan_en`` bound in the     not carried                    The timer that writes the models leaves the
timing models                                               maximum delay out. The bound is signed off on the
                                                            layouts.
capture coverage             not measured                   No stuck-at pattern generation was run.
IR workload build under      one early failure in the       The IR check's workload simulator build stopped
``make -j2``                 release run                    once early in the run (no build log yet) and was
                                                            built again later in the same run, where IR
                                                            passed. The make wiring was not changed.
SRAM corners                 typical view only              Every SS and FF figure that involves an SRAM arc,
                                                            the power and the IR drop are estimates.
============================ ============================== ==================================================

5.6 Reproducing the releases
----------------------------

Each release is repeated from its commit with ``build`` a link to an empty
folder outside the checkout, as given in the following commands. Release 1.0
builds from its own commit with its own scripts and ``runs/signoff.csv``.

.. code-block:: sh

   git checkout 69d0f37     # release 1.1
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 52e0209      # release 1.0
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

6. Release 1.0
==============

6.1 Release
-----------

Release 1.0 delivers Wagga-RIF, the requester ID filter of an eight-port PCIe
Gen5 switch in ASAP7 at 1 GHz, as one hard block ``wagga_rif`` with eight
copies of the port partition ``rif_port``. It is the first release to chip
integration and holds the full design, with every view that the chip needs
to place, route, time and check the block.

Both levels are signed off. In the release run the sign-off command gave
SIGNOFF PASS on ``rif_port`` and then on ``wagga_rif``, each under the
release bars, where nothing may stand open, and every check of the
project's own passed in the same run. The items that stay open are listed in
section 6.4.

6.2 Contents
------------

The release holds the items of the following table. Paths of built files
count from the build tree of the release run.

================================== =================================================
Item                               Contents
================================== =================================================
hand-off files                     GDS, LEF, Liberty of each mode and corner,
                                   netlists, chain order files, SPEF of each
                                   corner and SDC of each mode, of both levels,
                                   as listed in *Wagga-RIF integration notes*,
                                   section 9
IR results                         *Wagga-RIF IR results* with the drop maps in
                                   ``doc/images``, written by ``make ir-report``
documents                          *Wagga-RIF specification*, *Wagga-RIF
                                   interface*, *Wagga-RIF integration notes*,
                                   *Wagga-RIF design review* and this release
                                   section
sign-off excerpts                  the verdict of every check of each level's
                                   sign-off run and the reports of the own
                                   checks, in ``runs/excerpts``
run records                        the table of runs (``runs/runs.csv``), the
                                   sign-off figures (``runs/signoff.csv``) and
                                   one record of each run that decided something
open items                         ``signoff/pending`` and section 6.4
================================== =================================================

The source is the repository at the release commit. It builds every file
above from a clean checkout with the installed tools (``tools/README.rst``).

6.3 Builds and figures
----------------------

5.3.1 Source
~~~~~~~~~~~~

The release run is one ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean checkout of the release commit into an empty build
tree. It builds both levels to GDS, runs the sign-off command on the
partition and then on the top, runs the own checks, the IR document and the
bad-input cases, and writes and checks the hand-off files. Its source and
verdicts are given in the following table.

============= ========= ========== ================= ============================
Level         Build     Commit     Run               Verdict
============= ========= ========== ================= ============================
RTL           frozen    8dbed5d                      *Wagga-RIF specification*,
                                                     section 8.5
``rif_port``  r4        52e0209    release-1.0       SIGNOFF PASS, release bars
``wagga_rif`` r4        52e0209    release-1.0       SIGNOFF PASS, release bars
============= ========= ========== ================= ============================

Every own check, the IR document, every bad-input case, the views and their
check passed in the same run, and the make target ended without error.

5.3.2 Figures
~~~~~~~~~~~~~

The targets and the release run's figures are given in the following table.
The timing of the partition includes the SRAM's arcs, and power and IR count
the SRAM at fixed figures, so those rows rest on the SRAM's typical-only
view and are estimates.

================================= ============== ============================ =================================
Figure                            Target         Release 1.0                  Source in release-1.0
================================= ============== ============================ =================================
sign-off, ``rif_port``            PASS           SIGNOFF PASS                 sign-off command, release bars
sign-off, ``wagga_rif``           PASS           SIGNOFF PASS                 sign-off command, release bars
header rate, lowest port          99.9% or more  100.0%                       bench ``workload``
verdict latency                   8 cycles       7 cycles                     bench ``workload``
rule latency from the ring        8 cycles       7 cycles                     bench ``rule_latency``
lines, branches covered           90%            100%, 99.5% (top),           sign-off ``coverage``
                                                 100%, 100% (partition)
mutants caught, all, control      85%, 70%       90%, 100% (top),             sign-off ``mutants``
                                                 100%, 100% (partition)
partition setup SS, hold FF       0 ps           +86.8, +7.0 ps (estimate)    sign-off ``slack``
top setup SS, hold FF, func       0 ps           +85.7, +2.7 ps               sign-off ``slack``
top setup SS, hold FF, shift      0 ps           +560.5, +5.0 ps              sign-off ``slack``
flat timing, worst of both modes  0 ps           +74.25 ps setup (func SS),   own ``check-flat``
                                                 +6.07 ps hold (shift FF)
core clock latency at the         none           514 to 541 ps SS,            ``port_latency.tcl`` on the
partitions' port registers                       279 to 308 ps FF             flat timing inputs
scan shift, 20 chains             no lost bit    20 of 20, chain 18           own ``check-scan-wagga_rif``
                                                 inverting
unknowns after reset              none           9 groups clean               own ``check-xreset-netlist``
partition utilization             54.0% +- 0.5   53.61%                       own ``check-figures``
channel between partitions        12 um          6.05 um                      own ``check-figures``
SLVT share, partition and top     35%            0.0%, 0.0%                   own ``check-figures``
port skew, ``core_clk``           50 ps          17.0 ps SS, 19.0 ps FF       own ``check-figures``
top tree skew, ``core_clk``       30 ps          30.0 ps SS, 21.6 ps FF       own ``check-figures``
top tree skew, ``scan_clk4``      30 ps          30.0 ps SS, 27.1 ps FF       own ``check-figures``
partition outline                 15,125 um2     78.624 x 190.62 um,          sign-off ``placement``
                                                 14,987 um2
die                               153,000 um2,   686.016 x 220.05 um,         sign-off ``goals``
                                  about 3:1      150,958 um2, 3.12:1
IR at 1.25 times load, both       3%             0.94% VSS, 0.90% VDD         own ``check-ir``
levels                                           (estimate)
IR in shift, both levels          3%             0.27% VSS, 0.17% VDD         own ``check-ir``
                                                 (estimate)
power at the workload, SS         none           139.8 mW (estimate)          sign-off ``power``
router violations, DRC            0              0, 0                         sign-off ``routing``, ``drc``
cells, final                      184,000        144,119 (78%)                12,685 x 8 + 42,639
SRAMs                             32             32                           ``WAYS`` = 4
================================= ============== ============================ =================================

The core clock latency was measured for the integration notes on the flat
timing inputs of the release build, as described in *Wagga-RIF integration
notes*, section 3.2. The scan, reset, flat timing, figures and IR checks are
the project's own checks, and their reports are excerpted in
``runs/excerpts/release-1.0-own-checks.txt``.

6.4 Open items
--------------

The items that stand open in release 1.0 are listed in the following table.
The first is the row of ``signoff/pending``. None is an item of the sign-off
command or a failing own check.

============================ ============================== ==================================================
Item                         Figure                         Cause and state
============================ ============================== ==================================================
locked cell limits           42,000 partition and 32,000    The locked limits are twice the specification's
(``limits-cells``)           top, against 21,000 and        sizes. The size check passes under either.
                             16,000
top tree skew at its bound   30.0 ps SS for ``core_clk``    Met with no margin after five balance attempts
                             and ``scan_clk4``              (``runs/top-eco-01.rst``). The step of one balance
                                                            buffer (21 to 32 ps) limits a finer balance.
top hold margin              +2.7 ps at FF (func), +5.0 ps  Positive at every corner, but small. The worst end
                             (shift)                        is a header input of a partition
                                                            (``hdr1_data[27]``), whose budget starts at 0 ps
                                                            from the mean clock arrival. The flow's final report
                                                            reads -0.9 ps at the ring outputs in shift against
                                                            its reference register, where sign-off and flat
                                                            timing count from the mean arrival and pass.
partition hold buffers       about 400 more than the        The clock stage repairs the header and broadcast
                             input budgets need             inputs on placement estimates and gives them more
                                                            delay than their budgets need, with plain buffers
                                                            where delay cells would serve
                                                            (``runs/port-hold-01.rst``).
capture cycle                not timed                      Shift mode holds ``scan_en`` at 1, and no signed-off
                                                            mode times a capture cycle.
SRAM corners                 typical view only              Every SS and FF figure that involves an SRAM arc,
                                                            the power and the IR drop are estimates.
============================ ============================== ==================================================

6.5 Reproducing the release
---------------------------

The release run is repeated with the following commands, with ``build`` a
link to an empty folder outside the checkout.

.. code-block:: sh

   git checkout 52e0209
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The sign-off command compares the main figures with ``runs/signoff.csv``
within 2%, which the release run passed on both levels.
