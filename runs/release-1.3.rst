.. ===========================================================================
.. release-1.3.rst : release run of the base and the ECO, r10
.. ===========================================================================

=====================================================
release-1.3: release run of the base and the ECO, r10
=====================================================

1. Run
======

Commit f3646be was cloned into an empty checkout beside the project's
other folders, with an empty build tree (``r10``), and built by one command.

::

  make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The run built release 1.2's two levels to GDS, patched copies of the RTL
and the testbench, synthesized the patched RTL as the ECO's reference,
ran the ECO on the base top's final database and built its GDS and views.
It ran the sign-off command under the release bars on ``rif_port``,
``wagga_rif`` and ``wagga_rif_eco`` in ``func``, ``shift`` and
``capture``, every own check with its bad-input cases on both top layouts,
the IR document, and wrote and checked the hand-off views of both tops.
It took 82 minutes on 15 cores and ended with exit status 0. Two jobs of
eight threads each ran side by side where make found two ready, as in
earlier releases, and the thread count is pinned, so the layouts repeat
those of the recording builds.

2. Verdicts
===========

The verdict of each part of the run is given in the following table.

============================== ============================================
Part                           Verdict
============================== ============================================
sign-off, ``rif_port``         SIGNOFF PASS, 30 checks passed
sign-off, ``wagga_rif``        SIGNOFF PASS, 31 checks passed (DRC, lock and
                               record included), setup +57.5 ps SS, hold
                               +1.9 ps FF in func
sign-off, ``wagga_rif_eco``    SIGNOFF PASS, 32 checks passed (frozen,
                               goals and record included), setup +57.0 ps
                               SS, hold +2.0 ps FF in func; 236 cells
                               added, 7 resized, none moved or removed
own checks, base               every check passed, flat setup +65.7 ps at
                               SS in func
own checks, ECO                every check passed, flat setup +67.5 ps at
                               SS in func, 20 chains shift
IR document                    written for the base, IR PASS; the ECO's IR
                               PASS at 0.98% VSS, 0.81% VDD
bad-input cases                every case failed as expected, on both tops
views and their check          42 results, 0 failed, for each top; no
                               model arc optimistic
============================== ============================================

The base's layouts equal release run r9's: the netlists of both levels are
those of build b14, and every sign-off figure of the base lies within 2% of
``runs/signoff.csv``. The ECO's netlist equals that of build b14, on which
the ECO was recorded (commit 5183f53). Excerpts are in
``runs/excerpts/release-1.3-*.txt``.

3. Not run
==========

No stuck-at pattern generation was run, so capture coverage is not
measured. The ECO's balance and offset rounds were not needed and did not
run. The IR document describes the base. The ECO's IR results stand in
the ECO's check folder, and the table of section 1.3 of *Wagga-RIF
releases* gives them.
