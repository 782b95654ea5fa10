.. ===========================================================================
.. top-eco-02.rst : top laid out again for release 2.1, build b17
.. ===========================================================================

==============================================
top-eco-02: top laid out again for release 2.1
==============================================

1. Run
======

Build b17 was started from an empty folder on a new machine at commit
a754688, where each slice forgets its reads through the core side's quiet
window of a reset (*Wagga-RIF specification*, section 8.5). The partition
came out as in release 2.0 (12,499 cells, SIGNOFF PASS at both grades with
its record compared). The top was laid out in full and then rebuilt twice
from its ECO stage, 8 threads. Slack is at SS in ``func`` at 1.2 GHz unless
named otherwise.

2. First layout
===============

The new RTL adds one register to each slice (``forget``). The top had
42,480 cells after the ECO stage, against 43,589 in release 2.0, and the
flow read +32.7 ps of setup and +8.3 ps of hold at FF. Flat timing met the
goal (+51.6 ps). The first sign-off runs failed on two checks:

- ``slack``: hold at FF in all three modes, -0.6 ps, on one scan hop
  between slices (``u_slice4.stamp[28]$_SDFF_PP0_/QN`` to
  ``u_slice3.return_out_data[13]$_DFF_P_/SI``). The flow read +10.3 ps on
  this hop. Sign-off put the launch 6 ps earlier and the capture 5 ps later,
  on two branches of the strip trunk (``strip_trunk_l1_1`` and
  ``strip_trunk_l1_0``). Setup at 1.2 GHz was +47.0 ps.
- ``crossings``: the ``func`` entry from a lockup latch on ``ring_clk`` to
  ``scan_out`` matched nothing. Every chain of the strip now ends on a
  core-clock register, so no such crossing is left.

3. Scan hops
============

A scan hop has the whole period for setup, so the ECO stage now puts an
``HB1xp67`` in front of each SI pin whose hold at FF lies under the 8 ps
margin plus 8 ps. It took 38. Sign-off on that layout gave +6.3 ps of hold
at FF and +47.7 ps of setup at 1.2 GHz.

The slew repair after the hold round then put a ``BUFx2`` (load_slew10980,
93 ps at SS) on ``bc_data[123]`` into ``u_port0``. The flow fell to
+16.1 ps and flat timing to +29.2 ps at 1.2 GHz, against the +42 ps goal.
Sign-off, on the partition's view, did not see it. Each buffer that this
repair adds on a path under the setup margin now takes the size of best
setup that keeps the hold margin. ``load_slew10980`` became a
``BUFx6f``, from +5.0 to +65.2 ps in the flow's estimate.

4. Figures
==========

The figures of the three top layouts on b17 are given in the following
table, in ps.

============================ ========== ============ ==============
Figure                       First      Scan hops    Slew buffers
============================ ========== ============ ==============
flow setup, 1.2 GHz          +32.7      +16.1        +32.5
flow hold, FF                +8.3       +8.4         +8.4
flat setup, 1.2 / 1 GHz      +51.6 /    +29.2 /      +51.8 /
                             +110.6     +110.6       +110.6
sign-off setup, 1.2 GHz      +47.0      +47.7        see
                                                     *release-2.1*
sign-off hold, FF            -0.6       +6.3         see
                                                     *release-2.1*
cells after the ECO stage    42,480     42,519       42,519
============================ ========== ============ ==============

The ready inputs of ports 0, 1 and 3 now carry the ``BUFx2`` hold cells
that release 2.0 put on ports 4 to 7, and they remain the worst flat path
at 1.2 GHz (``vrd1_ready`` into ``u_port1``'s outcome queue clock gate).

5. Not checked
==============

The sign-off runs of the first two layouts at 1.2 GHz were made with
``--only slack,goals``. The full run of the first layout at 1 GHz had
reported ``crossings`` and was stopped before ``slack``, once the run at
1.2 GHz had shown the hold miss, which does not depend on the grade.
