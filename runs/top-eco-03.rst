.. ===========================================================================
.. top-eco-03.rst : the strip tree balanced at both corners, build b17
.. ===========================================================================

=====================================================
top-eco-03: the strip tree balanced at both corners
=====================================================

1. Run
======

Build b17 holds the partition and the top of ``runs/top-eco-02.rst``. Its
top was rebuilt twice from the ECO stage, 8 threads, each time with a new
round after the balance rounds at SS. Flat timing and the level figures
come from ``make check-figures`` and ``make check-flat-setup-goal`` on each
layout; skew is the own check's, over every register of the strip, at the
midpoint of each register's early and late arrival.

2. Cause
========

The balance rounds of the ECO stage aim at SS alone. On the layout of
commit 5ba229e the strip tree was 17.4 ps wide at SS and 30.1 ps at FF,
against the flow's own 30 ps bound. A probe read every subtree's registers
at both corners in the flat session's manner. Two subtrees set the spread at
FF, both near the tree's root:

============================== ===== ============== ==============
Subtree                        Flops Mean at SS, ps Mean at FF, ps
============================== ===== ============== ==============
``strip_free_centre``          72    546.8          291.5
``u_update_core`` capture gate 141   548.2          294.4
the other 56 subtrees          9728  542.9 to 556.1 305.0 to 318.7
============================== ===== ============== ==============

They lie in the middle at SS and 10 to 14 ps ahead of the rest at FF. The
far subtrees reach their registers over long wires, whose delay is the
same at both corners, while the two near ones have more of their delay in
cells, which speed up about twice as much at FF. One more RVT balance
buffer moves such a subtree by about 21 ps at SS and 11 ps at FF, so each
early subtree can only be traded along that slope.

3. One buffer at a time
=======================

The first round added, one after the other, the change (one more buffer of
any balance size and threshold, or another threshold for one of the
subtree's cells) that most narrowed the wider of the two corners' ranges
of subtree means, each on the subtree then earliest at FF. It took a
``BUFx4f`` at ``strip_free_centre`` and an RVT capture gate, and the tree
came out 29.2 ps wide at SS and 25.4 ps at FF in flat timing. The first
buffer had been judged while the capture gate still bounded the range at
FF, so it went as far as it could at SS.

4. The early subtrees together
==============================

The round now takes the subtrees more than 8 ps ahead of the median at FF
(three at most; two on b17) together. Each subtree's choices are measured
on its sample at both corners: as it is, another threshold for one of its
cells, or one more balance buffer of any size and threshold, with its other
cells as they are or all at SLVT. The combination that leaves the wider of
the two ranges of subtree means narrowest is taken. On b17 it chose:

- ``strip_free_centre``: a ``BUFx8`` (RVT) added, the tap's buffer and its
  balance buffer to SLVT;
- the capture gate: a ``BUFx4f`` (SLVT) added, the gate and its balance
  buffer to SLVT.

The flow planned 19.1 ps for the wider range of means, against 29.8 ps
before, in its late arrivals. SLVT moves a cell's delay less between the
corners than RVT does, so the lower threshold on the cells already there
lets the added buffer reach further at FF for the same delay at SS.

5. Figures
==========

The figures of the three layouts are given in the following table, in ps.
Setup is at SS in ``func`` at 1.2 GHz unless named otherwise.

============================= ============ ============== ===============
Figure                        5ba229e      one at a time  together
============================= ============ ============== ===============
strip tree skew, SS / FF      17.4 / 30.1  29.2 / 25.4    20.6 / 19.9
``scan_clk4`` skew, SS / FF   17.3 / 30.2  29.2 / 25.4    20.6 / 19.9
offset, SS / FF               -5.0 / -3.5  not read       -2.7 / -1.9
insertion, strip, SS / FF     548.0 /      not read       545.4 /
                              310.4                       308.7
flow setup / hold at FF       +32.5 / +8.4 +31.5 / +8.1   +30.6 / +8.1
flat setup, 1.2 / 1 GHz       +51.8 /      not read       +48.7 /
                              +110.6                      +110.9
sign-off setup, 1.2 / 1 GHz   +47.7 /      not run        +46.9 /
                              +140.7                      +139.9
sign-off hold at FF, func     +6.3         not run        +6.4
sign-off hold at FF, shift    +14.3        not run        +12.1
cells after the ECO stage     42,519       42,615         42,574
============================= ============ ============== ===============

In the flat session's manner, the centre tap's registers moved from 546.8
to 558.4 ps at SS and from 291.5 to 300.5 ps at FF, and the capture gate's
from 548.2 to 552.6 ps and from 294.4 to 299.8 ps. The ``bc_data``
registers behind that gate launch into the partitions with +101.5 ps or
more at 1.2 GHz in flat timing (+87.8 ps on 5ba229e). The worst flat path
at 1.2 GHz is now ``vrd2_ready`` into ``u_port2``'s outcome queue clock
gate. The sign-off figures of the last layout come from the recording runs
of ``runs/release-2.1.rst``.

6. Not checked
==============

The layout of one buffer at a time was read only by the level figures and
not signed off. The choices are judged on a sample of 16 registers a
subtree, as the other balance rounds are.
