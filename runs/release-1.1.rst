.. ===========================================================================
.. release-1.1.rst : release run of both levels in three modes, r5
.. ===========================================================================

=====================================================
release-1.1: release run of both levels, r5
=====================================================

1. Run
======

Commit 69d0f37 was cloned into an empty checkout beside the project's
other folders, with an empty build tree (``r5``), and built by one command.

::

  make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The run built both levels to GDS, ran the sign-off command on the partition
and then on the top under the release bars in ``func``, ``shift`` and
``capture``, ran the own checks, the IR document and every bad-input case in
one pass, and wrote and checked the hand-off views. It took 38 minutes on
15 cores and ended with the exit status of the listed own-check miss.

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
own checks                     every check passed but ``check-figures``,
                               whose two failures are the top's tree skew
                               at SS (37.6 and 37.7 ps against 30 ps), listed
                               as ``figures-clock-skew``
IR document                    written with 12 drop maps, IR PASS
bad-input cases                every case failed as expected
views and their check          42 results, 0 failed; no model arc optimistic
                               in any mode; capture mask read back
============================== ============================================

The layouts equal those of build b8 on which both levels were recorded:
every sign-off figure of the run lies within 2% of ``runs/signoff.csv``.
Excerpts are in ``runs/excerpts/release-1.1-*.txt``.

3. Earlier starts
=================

Two earlier starts were stopped before they ended. The first ran in a
checkout outside the project's folders, where the sign-off command's lock
check had nothing to compare (N/A). The second ran before the equivalence
job gave the synthesis stages the partition's black box; on build b8 the
top's capture proof had found no answer in 900 s and in 1,800 s without
them, and took 13.7 s with them (``runs/capture-signoff-01.rst``).
