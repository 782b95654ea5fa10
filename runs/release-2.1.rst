.. ===========================================================================
.. release-2.1.rst : release sign-off at both grades, build b17
.. ===========================================================================

=================================================
release-2.1: release sign-off at both grades, b17
=================================================

1. Run
======

Build b17 was started from an empty folder at commit a754688 on a new
machine, and the top's ECO stage was built again at commits 72b83a9 and
5ba229e (``runs/top-eco-02.rst``). The partition was built once and did
not change. All runs below were made on b17 at commit 5ba229e, in this
order:

- the partition's sign-off under the release bars at both grades, with its
  record of release 2.0 compared;
- the tops' records, written by ``signoff run ... --record`` with ``--only
  bench,size,placement,macros,grid,exceptions,constrained,slack,power,
  routing,goals``. The power check of the 1 GHz run failed on a missing
  partition report, because the partition's release run had emptied its
  folder at that time, and power was recorded again alone afterwards;
- ``make -k -j2 own-checks-all views-check views-check-negative
  THREADS=8``;
- the tops' sign-off under the release bars at both grades, started after
  their recording runs, the 1.2 GHz one before its record had ended.

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so a release run from a clean checkout would have needed the
records committed first. It was not made for release 2.1.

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
record, ``wagga_rif``          17 figures written; every check run passed
                               but ``power``, which found the partition's
                               report missing; power recorded alone
                               afterwards (139.3 mW); setup +140.7 ps SS,
                               hold +6.3 ps FF
record, ``wagga_rif_1200``     every check reached passed (``slack``:
                               setup +47.7 ps SS on ``vrd1_ready``, hold
                               +6.3 ps FF); not ended at landing
release, ``wagga_rif``         every check reached passed (DRC, LVS,
                               equivalence, bench, coverage, mutants at
                               90% / 100%, IR, power); not ended at
                               landing
release, ``wagga_rif_1200``    every check reached passed (crossings,
                               equivalence, LVS, RTL); not ended at
                               landing
own checks                     every check passed but ``check-figures``,
                               on the strip tree's skew at FF (30.1 ps,
                               ``scan_clk4`` 30.2 ps, against 30 ps);
                               flat setup +110.6 / +51.8 ps at 1 / 1.2
                               GHz, 20 chains shift, 9 reset groups clean
bad-input cases                every case failed as expected
views and their check          48 results, 0 failed; every broken view
                               failed its check
============================== ============================================

The excerpts of the partition's runs are in
``runs/excerpts/release-2.1-rif_port*.txt`` and the own checks' in
``runs/excerpts/release-2.1-own-checks.txt``. The tops' runs under the
release bars left no report when the release landed, so no excerpt of
them exists.

3. Not run
==========

No release run from a clean checkout was made, so the repetition of the
layout from committed files was not shown for this commit. No stuck-at
pattern generation was run, so capture coverage is not measured. No
Liberty view was written at 1 GHz.
