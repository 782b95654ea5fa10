.. ===========================================================================
.. release-1.2.rst : release run of both levels in three modes, r9
.. ===========================================================================

=====================================================
release-1.2: release run of both levels, r9
=====================================================

1. Run
======

Commit 0e40d73 was cloned into an empty checkout beside the project's
other folders, with an empty build tree (``r9``), and built by one command.

::

  make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The run built both levels to GDS, ran the sign-off command on the partition
and then on the top under the release bars in ``func``, ``shift`` and
``capture``, ran the own checks, the IR document and every bad-input case in
one pass, and wrote and checked the hand-off views. It took 57
minutes on 15 cores and ended with exit status 0. Two jobs of eight
threads each ran side by side where make found two ready, one more thread
than the machine has cores, as in releases 1.0 and 1.1. The thread count is
pinned, so the layouts repeat those of the recording build.

2. Verdicts
===========

The verdict of each part of the run is given in the following table.

============================== ============================================
Part                           Verdict
============================== ============================================
sign-off, ``rif_port``         SIGNOFF PASS, 30 checks passed (lock and
                               record included)
sign-off, ``wagga_rif``        SIGNOFF PASS, 31 checks passed (DRC, lock and
                               record included)
own checks                     every check passed, among them the strip's
                               tree (17.9 ps SS, 22.8 ps FF) and the offset
                               (-2.5 ps SS, +2.3 ps FF) of ``check-figures``
IR document                    written with 12 drop maps, IR PASS
bad-input cases                every case failed as expected
views and their check          42 results, 0 failed; no model arc optimistic
                               in any mode (the top's early tables now 2 ps
                               earlier); capture mask read back
============================== ============================================

The top's layout equals that of build b13, on which the top was recorded
(commit 0e40d73), and the partition's equals release run r8's, on which it
stands recorded: every sign-off figure of the run lies within 2% of
``runs/signoff.csv``. Excerpts are in ``runs/excerpts/release-1.2-*.txt``.

3. Earlier runs
===============

Runs r6, r7 and r8 of earlier commits of release 1.2 are recorded in
``runs/clock-structure-01.rst``, sections 5 and 6. The last of them, r8,
failed the top's ``record`` check and two own checks, and build b13 closed
those before this run.

4. After the run
================

The IR check's workload build ran under ``make -j2`` from the empty build
tree after its inputs existed, and IR passed at the first attempt, where
release 1.1's run had started it early once.

``make report-growth`` ran on the release build after the run: 468 hold
cells in each partition and 874 at the top, the same as build b13. The
port latencies of the integration notes, section 3.2, were measured on the
same build with ``checks/figures/port_latency.tcl``.
