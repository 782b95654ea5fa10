.. ===========================================================================
.. port-growth-01.rst : hold buffers of the partition by path, rel
.. ===========================================================================

==========================================================
port-growth-01: partition hold buffers by path, rel
==========================================================

1. Run
======

The partition and top databases of build ``rel`` (commit 0b86151) were read
by ``make report-growth`` with ``GROWTH_TOP`` and ``GROWTH_PORT`` set to that
build, in a build folder of its own and with 4 threads. The report now times
the partition's hold buffers as it times the top's. Nothing was built again.
The partition grows from 11,747 placed cells to 13,391 final cells, 1,734
added and 90 removed by the clock stage's repair. The added cells by
kind and stage are given in the following table.

======================== ====== ====== ===== =======
Kind                     Clock  Route  ECO   Total
======================== ====== ====== ===== =======
Hold buffers             876    598    0     1,474
Clock tree buffers       208    0      0     208
Setup repair buffers     27     0      0     27
Logic rebuilt by repair  19     0      0     19
SRAM clock buffers       4      0      1     5
Shift clock port buffer  0      0      1     1
Total                    1,134  598    2     1,734
======================== ====== ====== ===== =======

Hold buffers are 85% of the growth. All 1,474 are ``BUFx2`` (1,094) or
``BUFx4`` (380) on regular Vt. The stages' own logs give::

  4_cts:   [INFO RSZ-0046] Found 314 endpoints with hold violations.
  4_cts:   [INFO RSZ-0032] Inserted 876 hold buffers.
  5_route: [INFO RSZ-0033] No hold violations found.
  5_route: [INFO RSZ-0032] Inserted 598 hold buffers.

The route stage found no end under its 5 ps margin on global routes and
padded 649 ends that met it narrowly, which is the repair's own default.

2. Hold buffers and their paths
===============================

Each hold buffer was timed on the ECO database with its SPEF, in both modes
at FF and at SS, one corner a session, through the worst hold path that
passes it. The slack without all hold buffers of that path (bare slack)
decides the cause. The first lines of the report's table follow::

  scene     clocks             from             to                        cause        buffers  slack  slack bare  skew   own delay  end hold  buffer delay
  shift_FF  scan_clk>scan_clk    port hdr_data                 in_header   clock skew      578   31.2       -26.0   36.2       24.6       6.4          57.2
  shift_FF  scan_clk>scan_clk     port bc_data            u_broadcast_rx   clock skew      419   29.6        -9.5   29.7       34.7       6.5          39.1
  func_FF   core_clk>core_clk  u_outcome_queue        u_outcome_queue/SI  met without      143   29.6        14.4    2.3       31.2       6.5          15.2
  func_FF   core_clk>core_clk   u_broadcast_rx  g_way.u_sram.u_ram/wd_in  met without       44   81.9        53.9  -30.3       81.6      50.0          28.1

The report's 41 rows are summed by kind of path in the following table,
with the buffers of the clock and the route stage, the ends they serve,
and the means in ps in each buffer's worst scene. Least is the least bare
slack, and met stands for met without hold buffers.

==================================== ===== ===== ==== ===== ===== ===== ===== =====
Path                                 Clock Route Ends Slack Bare  Least Skew  Cause
==================================== ===== ===== ==== ===== ===== ===== ===== =====
``hdr_data`` to ``in_header``        426   152   160  +31.2 -26.0 -30.6 +36.2 short
``bc_data`` to ``u_broadcast_rx``    293   126   141  +29.6 -9.5  -23.6 +29.7 short
``scan_in``, ``bc_valid``, ``rst_n`` 16    5     9    +28.8 -15.6 -22.1 +32.4 short
``vrd_ready``                        1     0     1    +30.8 +1.7  +1.7  +29.1 met
Registers to ``wd_in``, ``ce_in``    68    4     70   +82.9 +54.1 +22.7 -32.2 met
Registers to ``D``                   48    111   159  +27.3 +14.8 +2.7  +12.5 met
Registers to ``SI``                  24    200   222  +30.3 +14.7 +0.4  +2.6  met
Total                                876   598   762
==================================== ===== ===== ==== ===== ===== ===== ===== =====

The report names the short input paths "clock skew", because the capturing
register's clock comes 30 to 36 ps after the port's own arrival. For an input
that lag is the budget itself. Every input's minimum delay is 0 ps from the
mean clock arrival, and at FF the hold check takes the capture clock late
and the reference early, so a register with a short path from its pin
misses hold by its clock's lag. The input paths are equally short in both
modes (``hdr_data`` bare -25.5 ps in ``func_FF`` against -26.0 ps in
``shift_FF``), and the shift scene is listed only because it is worse by
half a picosecond.

3. Which buffers serve the budgets
==================================

The 1,018 buffers on input ports serve real short paths of the
specification's input budgets. Every one of the 160 ``hdr_data`` bits and
141 ``bc_data`` bits needs delay, 31 ps and 15 ps on average with the 5 ps
margin, and each got 57 ps and 39 ps from three or four buffers. The clock
stage alone was enough: with the route stage's buffers taken out of each
worst path (cell delays only), every path through a hold buffer keeps at
least +2.9 ps in all four scenes, and only one end (``in_header[118]``)
falls under the 5 ps margin. So 283 of the 1,018 are padding on ends that
already met. At about 16 ps a buffer, some 650 would cover the input
budgets.

No buffer serves a real SRAM input hold path in the final database. The
72 buffers on the SRAMs' write data and chip enable meet hold by at least
+22.7 ps without them, because the SRAM clocks arrive 32 ps ahead of the
launching registers' clocks on average, and the paths are long enough to
cover the rest of the SRAM's 50 ps input hold. On the clock stage's
database with placement estimates, the SRAM clocks came 8 ps after the
launching registers' at FF, and four of these paths were short by up to
5.8 ps. The ECO stage's repeater on the feeds of ways 0 and 1 (306 and 308
ps of slew) brought the SRAM clocks 33 ps earlier on the same estimates.
These SRAM figures rest on the SRAM's typical-only timing view and are
estimates.

The other 384 buffers (383 between registers and one on ``vrd_ready``)
stand on paths that meet hold at both corners in both modes with no hold
buffer at all. Of all 456 buffers on such paths, 315 are the route stage's
padding and 141 came from the clock stage. On that stage's own estimates,
134 of those 141 already stood on paths that met without them, by +9.8 ps
(registers) and +14.3 ps (SRAMs) on average.

4. Fixes to try
===============

The following changes would remove buffers that serve no budget. None was
run.

================== =============================================== =========
Change             Evidence                                        Buffers
================== =============================================== =========
Route stage        no padding in its hold repair (the option that  about 590
                   the top's ECO stage uses), +2.9 ps least slack
                   without its buffers, one end under 5 ps
Clock stage        register and SRAM ends repaired on extracted    about 140
                   wires, since 141 of its buffers stand on ends
                   that met without any
Input bits         delay cells, if the repair can be brought to    about 400
                   use them, since 309 bits need 15 to 31 ps and
                   735 buffers give it
================== =============================================== =========

The setup comment on the port registers expects up to 75 ps of hold at SS
and delay cells in the repair. On this database the input paths are at
most 30.6 ps short, at FF, and the repair used no delay cell (port-cts-01
saw the same).

5. Not checked
==============

The bare slack takes out only the hold buffers' cell delays on the worst
path through each buffer. The wires and loads that they add were not taken
out, and no database was rebuilt without them, so each buffer count above
is an estimate until a run confirms it. The same holds for the slack without
the route stage's buffers and for the figures on placement estimates. They
were read from sessions of the report's timing step that printed the delay
of each buffer on the path or read no SPEF, and these sessions are not kept
in the repository. Each session loads one corner, so the constraints pick
their mean-arrival reference pin from that corner alone, while the flow
picks it from both. The effect of that was not measured. Setup after the
removal of buffers was not timed, and why the clock stage's repair placed
134 buffers on paths that met on its own estimates was not found.

The top's table in the same run differs from the one before this change
only in that scan inputs of strip registers (``u_slice/SI``) form rows of
their own.
