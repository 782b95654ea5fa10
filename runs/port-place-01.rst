.. ===========================================================================
.. port-place-01.rst : first placement of the port partition
.. ===========================================================================

===============================
port-place-01: first placement
===============================

The first placement ran timing-driven global placement, pin placement,
scan stitching, a second incremental placement, ``repair_design``,
``repair_timing -setup`` and detailed placement, all at SS with 5% OCV and
30 ps of setup uncertainty, ideal clocks and estimated wires.

Setup repair swapped 2,391 cells between thresholds, and most of the
swapped flops left LVT::

  [INFO RSZ-0051] Resized 3381 instances: 605 up, 0 up match, 385 down, 2391 VT

After it 3,392 of the 3,896 scan flops were ``SDFHx1_ASAP7_75t_R`` and 97
were SLVT, against the rule that flops and clock buffers stay on the first
threshold named (LVT), for which the clock tree is built. The layout
settings now bar the RVT and SLVT flops and the SLVT clock gates, so
repair can size a flop but not move it off LVT.

The failing paths were those of port-synth-01, from ``rst_n`` to the valid
outputs. Every register-to-register path met with more than 100 ps.

=========================== ========== ==========
Figure                      This run   port-place-02
=========================== ========== ==========
Flops on LVT                244        3,896
WNS at SS                   -37.9 ps   -55.9 ps
Failing endpoints           2          2
Cells placed                11,126     11,112
SLVT share                  4.4%       1.7%
=========================== ========== ==========

The supply pins of the four lockup latches were found unconnected by the
check added after this run, and placement now joins new cells to the
supplies.
