.. ===========================================================================
.. top-growth-01.rst : cells added to the top after placement, b4
.. ===========================================================================

=================================================
top-growth-01: cells added after placement, b4
=================================================

1. Run
======

The databases of build ``b4`` (top, commit 3cf5931) and ``b3`` (partition,
commit 162dc01) were read by ``make report-growth`` with ``GROWTH_TOP`` and
``GROWTH_PORT`` set to those builds. Nothing was built again. The top grows
from 40,819 placed cells to 57,602 final cells, 16,783 more (16,797 added
and 14 placed buffers removed by setup repair). The growth by kind and place
is given in the following table.

======================== ====== ===== ====== ===== ======== =======
Kind                     Band   Ring  Centre Free  Slices   Total
                                             rows  0 to 7
======================== ====== ===== ====== ===== ======== =======
Hold buffers, clock tree 749    84    2      0     642      1,477
Hold buffers, route      993    47    150    393   7,411    8,994
Hold buffers, ECO        0      27    83     6     5,060    5,176
Clock tree buffers       0      55    18     1     736      810
Clock balance buffers    0      3     1      0     2        6
Setup repair buffers     0      8     3      0     281      292
Slew repeaters, ECO      6      4     1      2     29       42
Total                    1,748  228   258    402   14,161   16,797
======================== ====== ===== ====== ===== ======== =======

Hold buffers are 15,647 of the 16,797 (93%). The partition grows from
11,852 to 13,361 cells: 191 clock tree buffers, 744 hold buffers at the
clock stage and 605 at the route stage, of which only one endpoint missed
hold before its repair.

2. Hold buffers and their paths
===============================

Each hold buffer was timed on the ECO database with its SPEF, in both modes
at FF and at SS, one corner a session, through the worst hold path that
passes it. The slack without all hold buffers of that path decides the
cause: met without them, met if the capture clock were no later than the
launch clock, or short even then. The largest groups are given in the
following table (means in ps, worst scene of the four).

==================================== ===== ====== ===== ====== ===========
Path                                 Count Slack  Bare  Skew   Cause
==================================== ===== ====== ===== ====== ===========
slice to slice                       7,169 +43.9  +20.2 +4.0   met without
partition ``ev_data`` to slice       1,891 +85.9  +11.4 +189.8 met without
partition ``vrd_data`` to output     1,821 +90.7  +30.5 +191.1 met without
``hdr_data`` input to partition      1,453 +62.2  -14.3 -89.9  short path
partition ``cpl_data`` to output     1,237 +89.8  +27.1 +190.3 met without
partition ``ev_data`` to slice       1,024 +119.3 -12.1 +211.4 clock skew
slice to slice                       296   +71.0  -6.5  +43.4  clock skew
``hdr_data`` input to partition      280   +30.0  +8.2  -116.3 met without
==================================== ===== ====== ===== ====== ===========

Of the ECO's 5,176 buffers, 5,174 lie on paths that meet hold at both
corners in both modes with no hold buffer at all (least bare slack
+0.1 ps). The ECO's repair found no endpoint under its 2 ps margin and
padded endpoints that met it narrowly, which is the repair's own default.
Of the route stage's 8,994 buffers, 6,950 lie on such paths.

The route stage repairs hold on global-route estimates just after it adds
the strip's balance buffers. A session that repeated those steps on the
clock stage's database (a session not kept in the repository) gave the
following lines.

::

  clock: strip registers 602.8 ps, partition registers 654.6 ps, 9909 strip registers
  GR before_balance vrd_data     func_FF  ends  1344 worst    -5.6 failing   100
  GR before_balance slice_event  func_FF  ends   920 worst   -62.3 failing   285
  GR before_balance hdr_in       func_FF  ends  1280 worst   -62.3 failing   794
  clock: strip registers 653.6 ps, partition registers 656.8 ps, 9909 strip registers
  GR after_balance vrd_data      func_FF  ends  1344 worst   -33.1 failing   380
  GR after_balance slice_event   func_FF  ends   920 worst   -89.8 failing   710
  GR after_balance hdr_in        func_FF  ends  1280 worst   -38.5 failing   480

The three balance buffers delay every strip register by about 50 ps. That
moves the reference of the output ports' minimum delay (the strip's mean
clock arrival) and the capture of every partition event, so 668 verdict and
completion outputs and 710 event registers fail where 186 and 285 did
before. On extracted wires the same strip arrives at 562.1 ps (ECO log), 90
ps earlier than the estimate, and those outputs meet with at least +4.3 ps
without a hold buffer.

The header inputs are the one large group that needs its buffers. The input
budget starts at 0 ps from the strip's mean arrival, and the partition's
view asks for about 109 ps of hold at its pin behind a clock pin that the
tree reaches 90 ps before the strip, so each bit needs about 14 ps. It has
76 ps on average, from up to three buffers, because the clock stage and the
route stage each repaired it. The 1,733 buffers serve 786 header bits,
where one delay cell of 20 to 30 ps a bit would do. The event paths from the partitions keep 211
ps of skew between the partition's clock pin and the slice registers, of
which about 12 ps is not covered by the partition's own output delay at FF.

3. Repeaters
============

The growth holds few repeaters: 292 setup buffers from the route stage
(205 on the update engine's broadcast nets of about 61 um, 31 on scan
inputs across the die of up to 206 um) and 42 slew repeaters from the ECO,
mostly on ``scan_in``, ``scan_en`` and ``test_mode`` trees of up to 217 um.
The 806 repeaters on the broadcast from the centre and 490 buffers of the
``scan_en`` tree were already placed.

4. Fixes to try
===============

The following changes would remove cells that serve no path. None was run.

======================================== ============================== =========
Change                                   Evidence                       Cells
======================================== ============================== =========
ECO hold repair without padding of ends  5,174 of 5,176 met bare        about
that meet the 2 ps margin                                               5,100
No hold repair at the route stage, or    6,950 of 8,994 met bare on     about
a margin of -40 ps there, hold left to   extracted wires                6,900
the ECO on extracted wires
Balance the strip at the hold corner,    event and output ends failing  part of
or keep the strip balance out of the     rose from 471 to 1,378         the above
output ports' reference
One hold repair for the header inputs    14 ps needed, 76 ps given      about 950
======================================== ============================== =========

5. Not checked
==============

The bare slack takes out only the hold buffers' cell delays on the worst
path through each buffer. The wires and loads they add were not taken out,
and no database was rebuilt without them, so each cell count above is an
estimate until a run confirms it. Three mode and buffer pairs had no path.
Setup after the removal of buffers was not timed. The partition's hold
buffers were counted but not timed.

6. After the fixes
==================

The fixes of top-eco-01 and port-hold-01 took the first, second and third
rows of section 4 (the header inputs now get their delay from the
partition's clock stage and the top's ECO alone). Build ``b7`` (commit
cad891e) was read by the same report. The top grows from 40,796 placed
cells to 42,646 final cells, 1,850 more, as given in the following table.

======================== ====== ===== ====== ===== ======== =======
Kind                     Band   Ring  Centre Free  Slices   Total
                                             rows  0 to 7
======================== ====== ===== ====== ===== ======== =======
Hold buffers, clock tree 8      0     0      0     1        9
Hold buffers, route      2      3     0      0     10       15
Hold buffers, ECO        0      78    1      10    1,091    1,180
Clock tree buffers       0      35    10     0     468      513
Clock balance buffers    0      2     0      0     3        5
Data cells, clock, ECO   0      9     1      2     144      156
Slew repeaters           2      3     1      8     43       57
Total                    12     130   13     20    1,760    1,935
======================== ====== ===== ====== ===== ======== =======

The ECO's 1,180 hold buffers sit on the following paths (means in ps at
FF over every buffer of the report's rows, worst scene). Both stands for
rows of either cause.

==================================== ===== ====== ===== ====== ===========
Path                                 Count Slack  Bare  Skew   Cause
==================================== ===== ====== ===== ====== ===========
partition ``ev_data`` to slice       775   +19.5  -11.2 +202.7 clock skew
partition ``ev_data`` to slice       100   +17.5  +2.4  +195.7 met without
partition ``vrd_data`` to output     111   +15.2  +1.6  +215.7 both
partition ``cpl_data`` to output     96    +15.2  +1.4  +215.7 both
ring ports and ring registers        75    +11.0  -6.7  +47.0  both
scan inputs of strip units           23    +20.3  -3.5  +28.6  both
==================================== ===== ====== ===== ====== ===========

Every ECO buffer now serves an end that missed the ECO's 8 ps margin on
extracted wires. The paths named "met without" meet zero with at most
+4.0 ps bare, under that margin, which covers the difference between the
flow's timing and sign-off's. The event paths need their buffers: each
event register of the partition drives a slice register with almost no
logic between, and the 5% derates on clock trees of about 300 ps at FF part
launch and capture by more than the path's own delay. The remaining cells
are the clock tree (513), logic that the repairs rebuilt or resized (156)
and 57 repeaters on the ``scan_en``, ``scan_in`` and broadcast nets across
the die.
