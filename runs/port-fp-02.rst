.. ===========================================================================
.. port-fp-02.rst : partition outline from the measured growth
.. ===========================================================================

=========================================================
port-fp-02: partition outline from the measured growth, b5
=========================================================

1. Cause
========

The signed-off partition of port-signoff-01 (build ``b3``) ended at 52.8%
utilization against the specification's 54%. The floorplan sized the core
for a growth of 1.25 from the scan netlist's cell area to the final cells,
while that layout measured 1.16: 2,474 um2 of final cells and taps over
2,131 um2 of scan netlist cells. The own utilization check allowed 3 points
either side, so the miss passed it.

2. Fix
======

The floorplan's growth is now the measured 1.16, with the taps counted in
it, and the core width follows from the SRAM area, the grown cell area and
54% at the height that the SRAM columns and bands set. The partition's taps
change from the low-Vt to the regular-Vt master, the one the top uses
(finding of top-signoff-03), since about two thirds of the partition's cells
are regular Vt. The utilization check now holds a final layout to 54.0% +-
0.5 and a placed one to at most 3 points below and half a point above.

3. Result
=========

Build ``b5`` (commit 6a5a3ea) rebuilt the partition from synthesis. The
figures before and after are given in the following table.

=============================== ================= =================
Figure                          b3                b5
=============================== ================= =================
Growth in the floorplan         1.25              1.16
Outline                         80.46 x 190.62 um 78.624 x 190.62 um
Die area (goal 15,125 um2)      15,337 um2        14,987 um2
Utilization, placed             51.72%            52.86%
Utilization, final              52.76%            53.99%
Final cells / taps              13,361 / 1,849    13,391 / 1,849
Setup SS / hold FF (flow)       +74.9 / +8.2 ps   +52.1 / +7.7 ps
Setup / hold (sign-off)         +86.3 / +7.9 ps   +62.3 / +7.6 ps
Sign-off                        PASS              all 30 checks but
                                                  ``record`` passed
=============================== ================= =================

The only failing item of the sign-off run on ``b5`` was ``record``, whose
recorded area and setup slack were those of ``b3``. The north edge still
holds every pin on M3 and M5 at two tracks' spacing, and the placed
partition passes the floorplan check. The growth itself was not measured
again on ``b5`` beyond the final figure above.
