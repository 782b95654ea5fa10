.. ===========================================================================
.. top-signoff-02.rst : whole sign-off of the top with the first fixes
.. ===========================================================================

===============================================
top-signoff-02: whole sign-off of the top, b2
===============================================

1. Run
======

Both levels were built from a clean build folder (``b2``) at commit e86c4c5,
with the fixes of top-signoff-01: the top routed against the partition's true
edge shapes, the folded GDS that keeps every partition instance, the view of
both modes, and the strip's clock tree held to the partitions' registers on
global routes. The partition's whole run passed (port-signoff-01), and the
top was signed off whole with ``--record``. The run took 55 minutes, 44 of
them in ``drc`` and the timing audits. Its verdicts are given in the
following table.

============ ======= ===============================================================
Check        Verdict Finding
============ ======= ===============================================================
routing      pass    0 markers (6785 in top-signoff-01)
levels       pass    ``rif_port`` passed whole on the same GDS and RTL
constrained  pass    the scan outputs are timed in shift through the both-mode view
clocks       pass    skew 131.7 ps, port skew 73.9 ps
power, ir    pass    141.8 mW, 0.40% drop (estimates)
slack        fail    setup -8.3 ps (func SS, 3 ends); hold -545 ps (shift, 1317 ends)
electrical   fail    two slews of 350 and 347 ps against 320 ps
drc          fail    67,438 markers of V6.S.1-2-3 in the strip's rail stacks
lvs          fail    2288 n-wells without a tap, all inside the partitions
gatesim      open    chain 18 inverting (testbench fixed at 32fc303)
============ ======= ===============================================================

2. Causes and fixes
===================

**Shift hold.** The worst path ran from ``hdr6_data[1]`` into ``u_port6``::

  6.0000    6.0000   clock scan_clk3 (rise edge)
  0.0000    6.0000   clock network delay (propagated)
  0.0000    6.0000 ^ input external delay
            6.3865 ^ u_port6/scan_clk (rif_port)
  0.1776    6.5721   library hold time
           -0.5452   slack (VIOLATED)

The top has no register of its own on ``scan_clk0`` to ``scan_clk3``, so the
port budgets of those groups counted from the bare edge, while a pair's
registers see it 0.69 ns later. The flow had not seen this path at all: a
scene takes the first view of a cell read for its corner, so the shift scenes
had timed the partitions by their functional view. The flow now uses the view
of both modes in every scene, and the tester's input edge lies 2 ns after
each group's shift edge (commit b55df82).

**Setup and slew.** Three port paths (``vrd0_ready``, ``cpl``) missed by up
to 8.3 ps where the flow read +0.4 ps, behind a 106 ps hold buffer, and two
slews on the long ``scan_in[14]`` net read 350 ps where the flow read under
320 ps. Repair now keeps margins for the difference between the two
extractions (b55df82).

**DRC.** The rail stacks from M2 to the M7 straps got default V6 arrays with
cuts 34 nm apart. They now use a 78 nm cut pitch (f434b3b).

**LVS wells.** Every failing n-well lies inside a partition, 286 in each of
the eight. The partition's own run passes ``wells`` on the same drawing, and
the top's run found the partition cell equal to its library (``gds/cells``)
and notes that it does not check inside ``rif_port``. The top's own rows
have no failing well.

3. Figures
==========

Die 702.97 x 220.05 um (core 700.81 x 217.89 um, 154,689 um2), 54,469 placed
cells in the top, wire length 507 mm, 0 router violations.
