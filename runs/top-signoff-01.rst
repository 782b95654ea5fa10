.. ===========================================================================
.. top-signoff-01.rst : first sign-off run of the routed top
.. ===========================================================================

==============================================
top-signoff-01: first sign-off of the routed top
==============================================

1. Run
======

The top was built to GDS from commit fa731ba with ``make wagga_rif-final``
and checked with every sign-off check but ``drc``, ``lock``, ``bench``,
``coverage``, ``mutants`` and ``levels`` (run ``wagga_rif.try1``). The
partition's own whole run at the same commit failed only ``record`` (power
16.33 mW against the recorded 15.57 mW, a testbench change). The verdicts
are given in the following table.

=============== ======= ==========================================================
Check           Verdict Finding
=============== ======= ==========================================================
slack           pass    setup +11.6 ps at SS, hold +16.4 ps, both modes
electrical      pass
clocks          pass
parasitics      pass
power, ir       pass    140.6 mW in all, drop within the limit
routing         fail    6785 shorts and spacing markers at the partitions' edges
lvs             fail    ``rif_port is not drawn as in its library``
constrained     fail    ``scan_out[0]`` to ``scan_out[15]`` unconstrained in shift
gatesim         fail    ``test=scan``: chain 18 does not return its input
=============== ======= ==========================================================

The timing audits behind ``sdc``, ``constrained`` and ``exceptions`` took
37 minutes of the run, in one thread each.

2. Causes and fixes
===================

**Routing.** Every marker lay within 60 nm of a partition's north or south
edge, between a top net and ``inst:u_portN``::

  fail rules/Short/M3: 3368 ... _0013_ and inst:u_port7 at 656.973 197.921 um
  fail rules/Metal_Spacing/M2: 279 ... _0132_ and inst:u_port6 at 599.722 197.940 um

The partition's abstract is bloated out to its farthest shape, which lies
23 nm past the outline, so its obstructions covered the outer end of every
edge pin. The top had been routed against a copy clipped to the outline. The
partition's GDS showed what lies past the outline: the M1 and M2 rails of the
edge rows (9 nm), their V1 cuts, and the ends of the M3 to M5 power straps
(12 to 23 nm). The top's copy of the abstract now carries those 4774 shapes
over the clipped obstructions, and the sign-off configuration reads that
copy (commit 499e908).

**LVS.** Folding the partition's copies of the kit cells into the kit's cells
re-pointed each instance while walking the copy's parents, and lost 182,937
of the 209,777 instances of ``rif_port``. The instances are now collected
first and inserted again on the kit's cell (commit d4dd15b).

**Scan outputs.** The configuration takes one view a corner for the
partition, and the functional view has no ``scan_clk`` arcs, so the scan hop
and the chain ends were untimed in shift mode. A view of both modes is now
written for each corner (commit d9b4d11).

**Scan run of the testbench.** The own scan shift check on the same netlist
passed all 20 chains and found chain 18 inverting (2609 flops). The
testbench compares every chain with its input uninverted.

3. Not run
==========

``drc`` was left out, and ``levels`` and ``record`` could not pass before the
partition's whole run did.
