.. ===========================================================================
.. port-signoff-01.rst : whole sign-off of the partition
.. ===========================================================================

===========================================
port-signoff-01: whole sign-off of rif_port
===========================================

1. Run
======

The partition was built from a clean build folder with ``make views`` and
signed off whole with ``--record``, first at commit e86c4c5 (build ``b2``)
and again at commit 162dc01 (build ``b3``), after the testbench's epoch
sweep. Both runs gave ``SIGNOFF PASS rif_port``. The layout is the same in
both (the final DEF has the same sum), so the figures below hold for both.

============================== ====================== =====================
Figure                         Target                 Measured
============================== ====================== =====================
Setup slack, SS                0                      +86.3 ps
Hold slack, FF                 0                      +7.9 ps
Cells synthesized / placed     21,000 placed          10,444 / 11,852
Cells at the final stage                              13,361 with 1,849 taps
Outline                        54% utilization        80.46 x 190.62 um
Utilization, SRAMs counted     54%                    52.8%
Router violations              0                      0
DRC, LVS                       clean                  clean
Lines and branches covered     90%                    100%, 100%
Mutants caught, all / control  85% / 70%              100% / 100% (b3)
Power at the workload                                 16.43 mW (estimate)
IR drop                        0.5%                   0.19% (estimate, b3)
============================== ====================== =====================

Power and IR rest on the SRAM's typical-only view and are estimates.

2. What changed before it
=========================

The run of the session before (15.57 mW recorded) failed only ``record``:
the testbench's activity had moved the power by 4.9%. The two SRAM clock
feeds that had slews of 326.5 and 323.5 ps against 320 ps were repeated in
the ECO stage, and the final stage was rebuilt from it. ``runs/signoff.csv``
holds the recorded figures.

3. Not checked
==============

``antenna`` is not applicable, since the kit has no antenna rules.
