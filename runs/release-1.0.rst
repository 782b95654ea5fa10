.. ===========================================================================
.. release-1.0.rst : release run of both levels, r4
.. ===========================================================================

=====================================================
release-1.0: release run of both levels, r4
=====================================================

1. Run
======

Commit 52e0209 was cloned into an empty checkout with an empty build tree
(``r4``) and built by one command.

::

  make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=8

The run built both levels to GDS, ran the sign-off command on the partition
and then on the top, each under the release bars, ran the own checks, the IR
document and every bad-input case in one pass, and wrote and checked the
hand-off views, and ended without error. It took 34 minutes on 15 cores.

2. Verdicts
===========

The verdict of each part of the run is given in the following table.

============================== ============================================
Part                           Verdict
============================== ============================================
sign-off, ``rif_port``         SIGNOFF PASS, 30 checks passed, record within
                               2% of ``runs/signoff.csv``
sign-off, ``wagga_rif``        SIGNOFF PASS, 31 checks passed, record within
                               2%
own checks                     every check passed
IR document                    written with 12 drop maps, IR PASS
bad-input cases                every own check's and the IR document's
                               case failed as expected
views and their check          33 results, 0 failed; no model arc optimistic;
                               every broken view failed its check
============================== ============================================

The sign-off lines of both levels and the own checks' reports are excerpted
in ``runs/excerpts/release-1.0-rif_port.txt``,
``runs/excerpts/release-1.0-wagga_rif.txt`` and
``runs/excerpts/release-1.0-own-checks.txt``.

3. Figures
==========

The slack of each level in each mode and corner is given in the following
table (worst setup and hold, in ps). The partition's SRAM arcs rest on the
SRAM's typical-only view, so its figures are estimates.

====== ======= ============= ============= ============= =============
Mode   Corner  ``rif_port``  ``rif_port``  ``wagga_rif`` ``wagga_rif``
               setup         hold          setup         hold
====== ======= ============= ============= ============= =============
func   SS      +86.8         +25.0         +85.7         +25.9
func   TT      +159.5        +13.5         +204.6        +11.1
func   FF      +182.2        +7.0          +265.9        +2.7
shift  SS      +2,478.5      +25.0         +560.5        +31.6
shift  TT      +2,542.0      +13.5         +894.1        +17.7
shift  FF      +2,583.7      +7.0          +996.5        +5.0
====== ======= ============= ============= ============= =============

The other main figures are given in the following table.

=================================== ================= =================
Figure                              ``rif_port``      ``wagga_rif``
=================================== ================= =================
final cells (taps and fill out)     12,685            42,639
cell area                           2,362.8 um2       7,063.0 um2
die                                 78.624 x 190.62   686.016 x 220.05
                                    um                um
wire length                         143,495 um        486,131 um
power at the workload, SS           16.37 mW          139.8 mW
(estimate)
IR drop of the level alone          0.37%             0.41%
(sign-off, estimate)
DRC markers judged, router          0, 0              0, 0
violations
n-wells without a tap (LVS)         0                 0 (2,288 in
                                                      top-signoff-03)
=================================== ================= =================

The worst hold end of the top is a header input of partition 1
(``hdr1_data[27]``, +2.7 ps at FF), whose budget starts at 0 ps from the
mean clock arrival. The worst of flat timing across both levels is the ring
node's output register to ``ring_out_data[41]`` in shift (+6.07 ps, own
``check-flat``). The top's n-wells are all tapped since both levels place
the regular-Vt tap cell (port-fp-02).

4. Not run
==========

The scan capture cycle is not timed in any signed-off mode, and every
figure that involves an SRAM arc, power or IR rests on the SRAM's
typical-only view.

5. Earlier release runs
=======================

Two earlier release runs, at 65a5511 (``r2``) and e28f334 (``r3``), gave the
same sign-off verdicts. The first showed three faults of the make targets
around the own checks, fixed in ee52633: the IR inputs rule read make's
stale listing of the empty build folder and copied the folder itself as the
top's layout, the bad-input cases and the IR document never ran because a
failing own check stopped them, and the views check's bad-model case
expected 20 to 29 ps of optimism where the check read 19.99 ps. The second
left the top's ``scan_clk4`` tree at 41.8 ps against its 30 ps bound, which
the fifth attempt of top-eco-01 closed.
