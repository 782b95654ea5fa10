.. ===========================================================================
.. release-2.1.rst : release run of release 2.1 from a clean checkout, r13
.. ===========================================================================

====================================================
release-2.1: release run from a clean checkout, r13
====================================================

1. Run
======

Build b17 was started from an empty folder at commit a754688 on a new
machine. The top's ECO stage was built again on it at commits 72b83a9,
5ba229e (``runs/top-eco-02.rst``) and f94c456 (``runs/top-eco-03.rst``),
and the partition did not change. The tops' figures were then recorded on
b17 at f94c456 by ``signoff run ... --record`` with ``--only bench,size,
placement,macros,grid,exceptions,constrained,slack,power,routing,goals``,
and committed at 4d494a8. The sign-off command refuses ``--record``
together with ``--release``, so the records come from runs of their own.

The release run was then made on the same machine:

1. ``git clone`` of f94c456 into a new folder, with ``build`` a link to an
   empty folder (build r13), and ``make -j2 views THREADS=8``: both levels
   from synthesis to GDS and their views;
2. ``git pull`` to 4d494a8, which adds only the records, an empty
   ``signoff/pending`` and a run record, and ``make -k -j2 signoff
   SIGNOFF_FLAGS=--release THREADS=8``. Make found every layout up to date
   by content and built nothing again.

The partition's and the top's final DEF of r13 are byte for byte those of
b17.

2. Verdicts
===========

The verdict of each part is given in the following table.

============================== ============================================
Part                           Verdict
============================== ============================================
sign-off, ``rif_port``         SIGNOFF PASS under the release bars, 30
                               checks, record compared, setup +98.9 ps
                               SS, hold +5.8 ps FF
sign-off, ``rif_port_1200``    SIGNOFF PASS under the release bars, 30
                               checks, record compared, setup +13.9 ps
                               SS
sign-off, ``wagga_rif``        SIGNOFF PASS under the release bars, 31
                               checks, DRC and record included, setup
                               +139.9 ps SS, hold +6.4 ps FF, coverage
                               100% / 99.5%, mutants 90% / 100%
sign-off, ``wagga_rif_1200``   SIGNOFF PASS under the release bars, 31
                               checks, DRC and record included, setup
                               +46.9 ps SS against the +42 ps goal, hold
                               +6.4 ps FF, 164.9 mW
own checks                     every check passed: 20 chains shift, 9
                               reset groups clean, flat timing 0 of 12
                               sessions failed, flat setup +110.9 /
                               +48.7 ps at 1 / 1.2 GHz, level figures 0
                               failed (strip tree 20.6 / 19.9 ps at SS /
                               FF), IR PASS, equivalence in capture
bad-input cases                every case failed as expected
views and their check          48 results, 0 failed, no model arc
                               optimistic; every broken view failed its
                               check
============================== ============================================

The excerpts of the sign-off runs are in
``runs/excerpts/release-2.1-*.txt``, and the own checks' in
``runs/excerpts/release-2.1-own-checks.txt``.

3. Not run
==========

No stuck-at pattern generation was run, so capture coverage is not
measured. No Liberty view was written at 1 GHz. The layout of the first
fast-corner round of ``runs/top-eco-03.rst`` was not signed off.
