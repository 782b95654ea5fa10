.. ===========================================================================
.. port-hold-01.rst : partition hold repair only where an end misses
.. ===========================================================================

==================================================================
port-hold-01: partition hold repair only where an end misses, b7
==================================================================

1. Cause
========

The record port-growth-01 timed every hold buffer of the partition in
build ``rel`` (commit 0b86151). Of its 1,474 hold buffers, 456 stood on
paths that meet hold at both corners in both modes without any hold buffer,
and 283 more padded input paths beyond what their budgets need. The route
stage's repair found no end under its 5 ps margin on global routes and
still placed 598 buffers, because the layout tool pads ends that meet the
margin narrowly unless told otherwise. The clock stage did the same on 134
ends. The top had the same fault, fixed in top-eco-01.

2. Fix
======

The clock and route stages of the partition now repair hold only at ends
that miss their 5 ps margin (a tool hook, as at the top). The ECO stage
repairs hold once more on the routed and extracted partition, at 8 ps and
again only at ends under it. The 8 ps cover the 4 to 6 ps by which flat
timing at the top reads hold inside the partition worse than the
partition's own run. The ECO's rounds of placement and incremental routing
are shared with the top (``flow/lib/eco.tcl``). The outline, the growth of
1.16 in the floorplan and every other setting stay as they were.

The stage logs of build ``b7`` read as follows.

::

  4_cts:   [INFO RSZ-0046] Found 314 endpoints with hold violations.
  4_cts:   [INFO RSZ-0032] Inserted 739 hold buffers.
  5_route: [INFO RSZ-0046] Found 13 endpoints with hold violations.
  5_route: [INFO RSZ-0032] Inserted 15 hold buffers.
  6_eco:   [INFO RSZ-0046] Found 14 endpoints with hold violations.
  6_eco:   [INFO RSZ-0032] Inserted 14 hold buffers.

3. Result
=========

Build ``b7`` rebuilt both levels from the partition's clock stage on. The
figures before and after are given in the following table. The sign-off
figures come from whole runs of the sign-off command on each build, and the
flat and clock figures from the own checks (``make own-checks``).

=================================== ================== ==================
Figure                              rel (0b86151)      b7 (cad891e)
=================================== ================== ==================
Partition hold buffers              1,474              768
(clock, route, ECO stage)           (876, 598, 0)      (739, 15, 14)
Partition final cells               13,391             12,685
Partition cell area                 2,419.8 um2        2,362.8 um2
Partition utilization, final        53.99%             53.61%
Partition setup SS / hold FF,       +62.3 / +7.6 ps    +86.8 / +7.0 ps
sign-off
Partition power, sign-off           16.43 mW           16.37 mW
Top final cells                     42,994             42,646
Top setup / hold, flow, func        +36.0 / +0.9 ps    +74.9 / +3.8 ps
Flat setup SS / hold FF, func       +36.0 / +7.8 ps    +73.5 / +6.6 ps
Flat hold FF, shift                 +7.6 ps            +7.5 ps
Top ``core_clk`` skew SS / FF       35.2 / 22.6 ps     29.9 / 21.7 ps
Top ``scan_clk4`` skew SS / FF      42.7 / 37.6 ps     41.8 / 37.5 ps
Port skew ``core_clk`` SS           31.7 ps            17.0 ps
=================================== ================== ==================

The partition's final utilization moved 0.38 points down and stays inside
the check's 54.0% +- 0.5. Its measured growth from the scan netlist is now
below the 1.16 of the floorplan, which was kept, so that the outline and
the locked goals stay unchanged. The top's setup slack doubled, because the
partition's views carry the shorter input paths, and the ``core_clk`` skew
met the 30 ps bound in this build without any change at the top, by 0.1
ps.

4. Not checked
==============

Of the 739 buffers of the clock stage, about 400 on the header and
broadcast inputs still give more delay than the budgets need (port-growth-01,
section 3), because that repair works on placement estimates. The repair
again used ``BUFx2`` and ``BUFx4`` and no delay cell. The hold buffers of
``b7`` were not timed path by path.
