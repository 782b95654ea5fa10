.. ===========================================================================
.. release.rst : contents and state of each Wagga-RIF release
.. ===========================================================================

==================
Wagga-RIF releases
==================

0. Release 1.2, not completed
=============================

Release 1.2 was run once from a clean checkout (commit 87c588c, run
``release-1.2``, build r8, ``make -k -j2 signoff SIGNOFF_FLAGS=--release
THREADS=8``) and is not signed off. What changed from 1.1, each with its
record:

- the top's clock by structure: a partition trunk matched to the eight
  clock pins, a strip trunk behind the core clock mux with a tap per slice,
  free registers behind one buffer like the gated ones, the builder on the
  local trees alone, and measured balance rounds on the routed top
  (*runs/clock-structure-01*);
- the partition's minimum port delays derived from the top's shortest paths
  (specification, section 7.9), and the partition's sign-off entries
  carrying them;
- the flow's extraction reading the constraints again, so that the port
  budgets' reference registers are picked on extracted wires (header inputs
  from 10.7 ps to within 3.5 ps of sign-off on release 1.1's layout);
- the 18 gated outputs of pairs 1 to 3 timed at sign-off in capture;
- the IR workload build ordered under ``make -j2``; the ``scan_en`` bound
  in each mode's view SDC;
- findings D1 to D5 in the review table.

Figures of the run: ``rif_port`` SIGNOFF PASS (30 checks);
``wagga_rif`` 30 checks passed, ``record`` failed (its file holds release
1.1's figures); top setup SS +68.2 ps at sign-off, +72.0 ps flat; hold FF
+4.0 ps at sign-off, +7.8 ps flat; strip tree 31.8 ps SS and 33.9 ps FF;
offset -10.9 ps SS and -3.0 ps FF; port skew 24.7 ps SS. Open: the record
file, the strip's skew and offset bounds, and one views-check arc, each a row
of ``signoff/pending``. The hold cell count by class was not measured on the
release build (build b12: 1,263 top cells after the ECO, 485 in each
partition).

1. Release 1.1
==============

1.1 Release
-----------

Release 1.1 adds the capture cycle of a scan pattern to sign-off, as a third
mode ``capture`` at both levels, and closes the findings of a reading of
release 1.0. The RTL is unchanged from the freeze at 8dbed5d. Layout scripts
changed, each change with its reason in a run record. In the release run
the sign-off command gave SIGNOFF PASS on ``rif_port`` and then on
``wagga_rif`` under the release bars, in ``func``, ``shift`` and
``capture``. One own check fails as a listed miss, the top's tree skew
against the flow's own 30 ps bound (section 1.5).

1.2 Changes from release 1.0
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

1.3 Contents
------------

Release 1.1 holds the items of section 2.2, with the capture views,
``rif_port_all_CORNER.lib`` in place of ``rif_port_both_CORNER.lib``, and
``wagga_rif.capture_mask`` among the hand-off files (*Wagga-RIF
integration notes*, section 9).

1.4 Builds and figures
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

1.5 Open items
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

1.6 Reproducing the releases
----------------------------

Each release is repeated from its commit with ``build`` a link to an empty
folder outside the checkout, as given in the following commands. Release 1.0
builds from its own commit with its own scripts and ``runs/signoff.csv``.

.. code-block:: sh

   git checkout 69d0f37     # release 1.1
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8
   git checkout 52e0209      # release 1.0
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

2. Release 1.0
==============

2.1 Release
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
section 2.4.

2.2 Contents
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
open items                         ``signoff/pending`` and section 2.4
================================== =================================================

The source is the repository at the release commit. It builds every file
above from a clean checkout with the installed tools (``tools/README.rst``).

2.3 Builds and figures
----------------------

2.3.1 Source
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

2.3.2 Figures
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

2.4 Open items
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

2.5 Reproducing the release
---------------------------

The release run is repeated with the following commands, with ``build`` a
link to an empty folder outside the checkout.

.. code-block:: sh

   git checkout 52e0209
   make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The sign-off command compares the main figures with ``runs/signoff.csv``
within 2%, which the release run passed on both levels.
