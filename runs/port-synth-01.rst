.. ===========================================================================
.. port-synth-01.rst : first synthesis of the port partition
.. ===========================================================================

=============================
port-synth-01: first synthesis
=============================

The first compiling ``rif_port`` (commit 30eb700) was synthesized at the
slow corner (SS, 0.63 V, 100 C) for the 1000 ps period, with LVT, RVT and
SLVT cells and the SRAM view read last. Registers keep their names and
polarity, and ``DFFHQx4`` is barred, so every register maps to a
``DFFHQN`` cell that has a scan twin.

The result is given in the following table.

====================== ==========
Figure                 Value
====================== ==========
Cells with SRAMs       10,225
Registers              3,896
Standard-cell area     1,809 um2
Sequential area        1,136 um2
SRAMs                  4
Worst slack (estimate) -49 ps
====================== ==========

The only missed paths run from the ``rst_n`` input straight to output
ports::

  Note: [FLOW-046] the latest path runs from rst_n to vrd_valid

``rtl/rif_port.sv`` gates ``hdr_ready``, ``vrd_valid``, ``cpl_valid`` and
``ev_valid`` with the ``rst_n`` port through one AND gate. The input budget
of 450 ps and the output budget of 520 ps leave 0 ps of the 970 ps that
remain after the setup uncertainty, so no layout can meet the two valid
outputs. The cause is in the RTL and is reported for a fix there; the flow
goes on with these two endpoints failing.

The cell count is about half the 21,000 of the estimate. That estimate is
for placed cells, so the growth is measured again at placement.
