.. ===========================================================================
.. flow-reference-01.rst : the flow's port budgets on sign-off's reference
.. ===========================================================================

=================================================================
flow-reference-01: a reference register for each corner, b8
=================================================================

1. Cause
========

The flow's final report of release 1.0 read -0.9 ps of hold at the ring
outputs in shift, where sign-off read +53 ps at FF. A port budget counts
from the clock arrival at a reference register, which ``at_mean_arrival``
picks when the constraints are read. The flow read each mode's constraints
once for a mode that held the SS and the FF scene, so the layout tool
picked one register for both corners, the one nearest the mean at the worse
of the two. Sign-off reads one corner a session and picks the register
nearest that corner's mean. The top's ECO stage also read its constraints
before it added the balance buffers, which move the registers, and then
repaired hold against the old reference.

2. Fix
======

Every mode and corner is now a mode of its own with one scene, named
``MODE_CORNER`` (``read_modes``, ``add_scene`` in ``flow/lib/flow.tcl``),
and while a scene's constraints are read the session lists that scene
alone, so that the register is picked at that corner alone (tool hook
``modes``). The scenes of the corners as first read stay under a mode
without constraints. The top's ECO stage reads every scene's constraints
again after its balance buffers and before any repair
(``read_scenes_again``). Both final stages now write the hold of every path
from an input or to an output at FF, and ``make report-reference`` sets it
beside the timing tables of the last sign-off run of each level.

3. Result
=========

Release 1.0 figures come from the release run r4 (commit 52e0209), where
the flow's final report lists only the 200 worst ends of each clock. The b8
figures come from ``make report-reference`` on build b8 (commit f020bea)
against ``signoff run --only timing`` on the same layouts. Slacks are in ps
at FF, and a positive difference means that the flow reads better than
sign-off.

====================================== ================ ================
End                                    r4: sign-off,    b8: sign-off,
                                       flow             flow
====================================== ================ ================
``ring_out_data[44]``, shift           +53.0, -0.7      +60.5, +20.6
``ring_out_data[41]``, shift           +53.2, -0.9      +61.1, +20.9
``hdr1_data[27]`` to ``u_port1``, func +2.7, +8.9       +13.2, +22.1
``ring_in_data[14]`` to                +9.6, +8.6       +8.2, +8.6
``u_update_ring.key[78]``, func
====================================== ================ ================

The differences over every port path that both reports hold are given in
the following table for b8.

========== ======== ======= ================= =========================
Level      Mode     Ends    Mean difference   Range
========== ======== ======= ================= =========================
wagga_rif  func     3,839   -25.9 ps          -54.6 to +10.8 ps
wagga_rif  shift    3,548   -2.0 ps           -66.1 to +30.7 ps
wagga_rif  capture  14,035  +21.5 ps          -66.1 to +47.8 ps
rif_port   func     733     -5.2 ps           -30.6 to +2.3 ps
rif_port   shift    4,758   -1.3 ps           -40.9 to +107.7 ps
rif_port   capture  4,758   -1.8 ps           -40.9 to +1,937.6 ps
========== ======== ======= ================= =========================

The capture rows come from the release run release-1.1 (build r5, commit
69d0f37), whose layouts equal b8's. Their large positive differences lie on
the hold of ``scan_en``, which capture leaves free, where both read more
than 1.4 ns of slack (at the top 9,901 of the ends that the flow reads over
20 ps better).

The flow no longer reads a hold miss on any port path. At the partition's
worst input ends (``bc_data``, ``vrd_ready``, ``scan_en``) the two agree
within 0.8 ps. At the top the ring outputs in shift still read some 40 ps
worse in the flow than at sign-off, and the header inputs up to 10.8 ps
better, so the per-corner reference is not the whole difference. Both ends
of the range lie on paths with slack in hand at sign-off (+60.5 ps and
+9.8 ps).

4. Not checked
==============

The remaining difference was not traced. The header inputs' gap of up to
10.8 ps exceeds the top ECO's hold margin of 8 ps. Sign-off's least hold
on a top port path in this build is +8.2 ps (``ring_in_data[14]``), and the
least at the top overall is +4.1 ps, on the partition events into the
slices, which are not port paths of the top. The capture mode joins the
table in the release run, whose sign-off tables the report reads.
