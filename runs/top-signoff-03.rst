.. ===========================================================================
.. top-signoff-03.rst : whole sign-off of the top, open on one tool item
.. ===========================================================================

=================================================
top-signoff-03: whole sign-off of the top, b3, b4
=================================================

1. Runs
=======

Build ``b3`` (commit 162dc01) took the fixes of top-signoff-02: the partition
view of both modes in every scene, the tester's 2 ns input edge in shift,
repair margins for slew, capacitance and setup, and the V6 cut pitch of the
rail stacks. Build ``b4`` (commit 3cf5931) added as many balance buffers
after the ring clock mux as after the core clock mux, and reused the
partition of ``b3``, whose whole run had passed (port-signoff-01). Both top
runs ended ``SIGNOFF OPEN`` with 29 checks passed and only the ``wells`` item
of ``lvs`` open. Their figures are given in the following table.

============================== ================= =================
Figure                         b3                b4
============================== ================= =================
Setup, func SS                 +16.8 ps          +19.6 ps
Hold, func FF                  +13.2 ps          +16.4 ps
Setup, shift SS                +540.7 ps         +567.8 ps
Hold, shift SS / FF            +45.1 / +13.2 ps  +52.3 / +16.4 ps
Clock skew (sign-off)          76.5 ps           61.4 ps
Port skew (sign-off)           46.7 ps           32.9 ps
Power (estimate)               141.1 mW          141.1 mW
IR drop (estimate)             0.41%             0.39%
DRC markers judged             0                 0
Router violations              0                 0
Placed cells (top)             57,634            57,602
============================== ================= =================

The own checks on ``b4`` all passed but the clock skew figure: flat timing
(worst +5.05 ps at func SS, all four sessions met), the scan shift of all 20
chains, the four-state reset run on the netlists, the floorplan and scan
targets of both levels, and IR at 1.25 times load (0.87% on VSS with both
levels) and in shift (0.22%). Each check's bad-input case failed as expected.
The top's skew is 48.4 ps at SS for core_clk and scan_clk4 (70.5 ps for
scan_clk4 in ``b3``), against the 30 ps that the flow asks of the tree
builder. The gated branches of the slices are balanced only coarsely.

2. The open item
================

``lvs`` reports::

  fail wells: 2288 n-wells reach no tap (fill every row): 308.07,102.6 um,
    394.902,102.6 um, 481.734,102.6 um, 134.406,102.6 um, 221.238,102.6 um
    and 2283 more
  note: traced to their pins, and not checked inside: rif_port

Every reported well lies inside a partition, 286 in each, and none in the
top's own rows. The partition's own whole run passes ``wells`` on the same
drawing. In the top's GDS the partition cell is equal to the partition's GDS
(``gds/cells`` passes, and in build ``b2`` an XOR of the n-well, M1 and M2
layers of the two is empty), and each of the partition's 353 wells holds a
tap cell. The item
stays open as a ``tool:`` row of ``signoff/pending``.

3. Not run
==========

Gate-level simulation with delays was not run. The faults table is empty, so
``faults`` is not applicable.
