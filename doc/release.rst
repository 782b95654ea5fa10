.. ===========================================================================
.. release.rst : contents and state of Wagga-RIF release 1.0
.. ===========================================================================

=========================
Wagga-RIF release 1.0
=========================

1. Release
==========

Release 1.0 delivers Wagga-RIF, the requester ID filter of an eight-port PCIe
Gen5 switch in ASAP7 at 1 GHz, as one hard block ``wagga_rif`` with eight
copies of the port partition ``rif_port``. It is the first release to chip
integration and holds the full design, with every view that the chip needs
to place, route, time and check the block.

The block is not signed off. The partition passed sign-off in its last whole
run, and the top passed every check but one, which stands as an open item of
the sign-off tool (section 4). The release is made from the best routed
layouts of both levels, as the requirements allow where an item stays open.

2. Contents
===========

The release holds the items of the following table. Paths of built files
count from the build tree of the release run.

================================== =================================================
Item                               Contents
================================== =================================================
hand-off files                     GDS, LEF, Liberty of each mode and corner,
                                   netlists, chain order files, SPEF of each
                                   corner and SDC of each mode, of both levels,
                                   with the IR report, as listed in *Wagga-RIF
                                   integration notes*, section 9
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
open items                         ``signoff/pending`` and section 4
================================== =================================================

The source is the repository at the release commit. It builds every file
above from a clean checkout with the installed tools (``tools/README.rst``).

3. Builds and figures
=====================

3.1 Source
----------

The release run has not been made yet. The latest whole sign-off runs of the
two levels, from which every figure below comes, are given in the following
table. The release run replaces each row with its own commit, build tree and
runs.

============= ========= ========== ================= ============================
Level         Build     Commit     Run               Verdict
============= ========= ========== ================= ============================
RTL           frozen    8dbed5d                      *Wagga-RIF specification*,
                                                     section 8.5
``rif_port``  b3        162dc01    port-signoff-01   SIGNOFF PASS
``wagga_rif`` b4        3cf5931    top-signoff-03    SIGNOFF OPEN, LVS wells
                                                     (a ``tool:`` row)
============= ========= ========== ================= ============================

Build b4 holds the partition of build b3 unchanged. Three later changes are not
in these builds: the partition is sized from its measured growth to
78.624 x 190.62 um at 54% (commit 6a5a3ea), both levels use the regular-Vt
tap cell (same commit), and each level writes a chain order file with its
views (commit bcc34d3). The outline, pin positions, chain lengths and every
layout figure of the release therefore come from its own run.

3.2 Figures
-----------

The targets and today's figures are given in the following table, each with
the build and run that measured it. The timing of the partition includes the
SRAM's arcs, and power and IR count the SRAM at fixed figures, so those rows
rest on the SRAM's typical-only view and are estimates. The release run
replaces every figure of this table with its own.

================================= ============== ============================ =================================
Figure                            Target         Today                        Build and run
================================= ============== ============================ =================================
sign-off, ``rif_port``            PASS           PASS                         b3, port-signoff-01
sign-off, ``wagga_rif``           PASS           OPEN (LVS wells)             b4, top-signoff-03
header rate, lowest port          99.9% or more  100.0%                       b4, top-signoff-03, ``workload``
verdict latency                   8 cycles       7 cycles                     b4, top-signoff-03, ``workload``
rule latency from the ring        8 cycles       7 cycles                     b4, top-signoff-03,
                                                                              ``rule_latency``
lines, branches covered           90%            100%, 99.5%                  b4, top-signoff-03
mutants caught, all, control      85%, 70%       90%, 100%                    b4, top-signoff-03
partition setup, hold (SS, FF)    0 ps           +86.3, +7.9 ps (estimate)    b3, port-signoff-01
top setup, hold, func             0 ps           +19.6, +16.4 ps              b4, top-signoff-03
top setup, hold, shift            0 ps           +567.8, +16.4 ps             b4, top-signoff-03
flat timing, worst of both modes  0 ps           +5.05 ps setup (func SS),    b4, own ``check-flat``
                                                 +8.83 ps hold (func FF)
core clock latency at the         none           513 to 575 ps SS,            b4, ``port_latency.tcl``
partitions' port registers                       275 to 332 ps FF
scan shift, 20 chains             no lost bit    20 of 20, chain 18           b4, own ``check-scan-wagga_rif``
                                                 inverting
unknowns after reset              none           9 groups clean               b4, own ``check-xreset-netlist``
partition utilization             54%            52.8%                        b3, port-signoff-01
channel between partitions        12 um          6.37 um                      b4, own ``check-figures``
SLVT share, partition and top     35%            0.0%, 0.0%                   b4, own ``check-figures``
port skew, ``core_clk``           50 ps          39.9 ps                      b4, own ``check-figures``
top clock skew, ``core_clk``      30 ps          48.4 ps SS, 38.2 ps FF       b4, own ``check-figures``
partition outline                 15,125 um2     80.46 x 190.62 um,           b3, port-signoff-01
                                                 15,337 um2
die                               153,000 um2,   702.97 x 220.05 um,          b4, top-signoff-03
                                  about 3:1      154,689 um2, 3.19:1
IR at 1.25 times load, both       3%             0.87% VSS, 0.77% VDD         b4, own ``check-ir``
levels                                           (estimate)
IR in shift, both levels          3%             0.22% VSS, 0.12% VDD         b4, own ``check-ir``
                                                 (estimate)
power at the workload, SS         none           136.5 mW (estimate)          b4, own ``check-ir``
router violations, DRC            0              0, 0                         b3 and b4, both sign-off runs
cells as placed                   184,000        164,490 (89%)                b3 and b4, 13,361 x 8 + 57,602
SRAMs                             32             32                           ``WAYS`` = 4
================================= ============== ============================ =================================

The core clock latency was measured for these notes on the flat timing
inputs of build b4, as described in *Wagga-RIF integration notes*, section
3.2. The scan, reset, flat timing, figures and IR checks are the project's
own checks of ``make own-checks``, and their reports are excerpted in
``runs/excerpts/own-checks-b4.txt``.

4. Open items
=============

The items that stand open today are listed in the following table. The
first three are the rows of ``signoff/pending``. The release run closes or
confirms each, and a row that no longer fails is taken out of
``signoff/pending``.

============================ ============================== ==================================================
Item                         Figure today                   Cause and state
============================ ============================== ==================================================
LVS n-wells of the top       2,288 n-wells without a tap,   Sign-off's well check reports 286 untapped wells
(``wagga_rif:lvs:wells``)    all inside the partitions      inside each partition, although its run notes that
                             (b4, top-signoff-03)           it does not check inside ``rif_port`` and the
                                                            partition's own run passes the same drawing. It
                                                            stands as a ``tool:`` row. Commit 6a5a3ea gives the
                                                            partition the tap cell that the top uses.
top clock skew               48.4 ps SS, 38.2 ps FF against The flow's bound on the top's tree is missed. Port
(``figures-clock-skew``)     30 ps (b4, own check)          skew (39.9 ps against 50 ps) and sign-off's clock
                                                            checks pass.
locked cell limits           42,000 partition and 32,000    The locked limits are twice the specification's
(``limits-cells``)           top, against 21,000 and        sizes. The size check passes under either.
                             16,000
outline goals                15,337 um2 against 15,125 um2  The goals were added after builds b3 and b4. The
                             (b3), 154,689 um2 against      flow now sizes the partition to 54%, which the
                             153,000 um2 (b4)               release run builds and judges.
views check, chain order     not run                        ``make views-check`` loads every view and compares
files                                                       the timing models with flat timing. It and the
                                                            chain order files were added after build b4 and
                                                            have not run on a whole build.
capture cycle                not timed                      Shift mode holds ``scan_en`` at 1, and no signed-off
                                                            mode times a capture cycle.
SRAM corners                 typical view only              Every SS and FF figure that involves an SRAM arc,
                                                            the power and the IR drop are estimates.
============================ ============================== ==================================================

5. Release run
==============

The release run is one ``make signoff`` from a clean checkout of the release
commit into a build tree of its own, followed by ``make views-check``. It
builds both levels to GDS, runs the sign-off command on the partition and
then on the top, runs the own checks with their bad-input cases, and writes
the hand-off files. The port latency figures are measured again with
``checks/figures/port_latency.tcl`` on that build's flat timing inputs.

The run updates the following statements, which today rest on builds b3 and
b4:

* the source table and the figures of section 3,
* the open items of section 4 and ``signoff/pending``,
* the outline, pin positions, port latencies, chain lengths, scan
  latencies, bump counts and IR results in *Wagga-RIF integration notes*,
  sections 2, 3, 6 and 7, and the runs named in its section 9,
* the table of targets in the README, ``runs/runs.csv``,
  ``runs/signoff.csv`` and the excerpts in ``runs/excerpts``, with a record
  of the run in ``runs/``.
