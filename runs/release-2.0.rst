.. ===========================================================================
.. release-2.0.rst : release run at both grades, r11
.. ===========================================================================

==============================================
release-2.0: release run at both grades, r11
==============================================

1. Run
======

Commit 904ea35 was cloned into an empty checkout beside the project's
other folders, with an empty build tree (``r11``), and built by one command.

::

  make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The run built both levels to GDS against the 1.2 GHz grade, ran the
sign-off command under the release bars on ``rif_port``, ``rif_port_1200``,
``wagga_rif`` and ``wagga_rif_1200`` in ``func``, ``shift`` and
``capture``, every own check with its bad-input case, the IR document, and
wrote and checked the hand-off views of both levels at both grades. It
took 95 minutes on 15 cores and ended with exit status 2, because
``wagga_rif_1200`` is not signed off and the sign-off of ``wagga_rif`` was
stopped (section 2). The top's
routed and ECO databases equal those of build b16 byte for byte, on which
the tops were recorded.

2. Verdicts
===========

The verdict of each part of the run is given in the following table.

============================== ============================================
Part                           Verdict
============================== ============================================
sign-off, ``rif_port``         SIGNOFF PASS, 30 checks passed, record
                               compared, setup +98.9 ps SS, hold +5.8 ps FF
sign-off, ``rif_port_1200``    SIGNOFF PASS, 30 checks passed, setup
                               +13.9 ps SS, hold +5.8 ps FF
sign-off, ``wagga_rif``        stopped by the kernel for lack of memory
                               (``make: *** [signoff.mk:41:
                               signoff-wagga_rif] Killed``) about four
                               minutes in, while both tops ran side by
                               side; run again alone on the same build
                               tree with the same command, from
                               20:34 to 21:22: SIGNOFF PASS, 31
                               checks passed (DRC, levels, goals and
                               record included), setup +133.0 ps SS, hold
                               +3.6 ps FF in func
sign-off, ``wagga_rif_1200``   SIGNOFF FAIL on ``goals`` alone, 30 checks
                               passed (DRC, levels and record included):
                               setup +40.0 ps SS in func against +42 ps,
                               hold +3.6 ps FF
own checks, both grades        every check passed, flat setup +125.7 ps
                               (1 GHz) and +44.1 ps (1.2 GHz) at SS in
                               func, 20 chains shift
IR document                    written at both grades, every case PASS
bad-input cases                every case failed as expected
views and their check          48 results, 0 failed; every broken view
                               failed its check
============================== ============================================

The top's routed and ECO databases equal those of build b16, and every
recorded figure of the four sign-off runs lies within 2% of
``runs/signoff.csv``. The sign-off excerpts are in
``runs/excerpts/release-2.0-*.txt`` and the own checks' in
``runs/excerpts/release-2.0-own-checks.txt``.

The setup goal of ``wagga_rif_1200`` is missed on ``cpl5_ready`` into
``u_port5``, behind the port's input buffer and a ``BUFx2`` hold cell, and
three more ready inputs of ports 4 to 6 lie within 1.5 ps of it
(``runs/grade-close-01.rst``, section 5).

3. Not run
==========

No stuck-at pattern generation was run, so capture coverage is not
measured. No Liberty view was written at 1 GHz. Excerpts are in
``runs/excerpts/release-2.0-*.txt``, written by ``runs/excerpt.py``.
