.. ===========================================================================
.. port-route-01.rst : first routes of the port partition
.. ===========================================================================

======================================
port-route-01 and 02: routed partition
======================================

1. Outline
==========

Before these runs the outline rule changed. Utilization now counts cells,
taps and SRAMs over the core, as the sign-off placement figure does, and is
met by the cells expected after the tree and repair (1.25 times the scan
netlist). The height is set by the two SRAM columns and 22 um of bands, and
the width follows from the area, so the partition is 79.97 x 190.62 um with
a 46 um channel. The ``rst_n`` budget was cut to 200 ps, since the reset now
comes from a register in the slice above the partition, and the paths from
``rst_n`` to the ready and valid outputs meet.

2. First route
==============

The routing stage runs global route, setup and hold repair on the global
routes, detailed route, fill and extraction. The first route
(port-route-01) left two spacing faults::

  Violations left: 2 Metal Spacing on M4.
    1 at ( 16.70 91.51 ) - ( 16.72 91.56 ): pins or wires hemmed in by
    obstructions or supply wires

Both lie at ``rd_out[0]`` of a lower SRAM, the last pin below its top edge,
where the upper SRAM's obstruction began 48 nm above the wire. The stacked
SRAMs now stand 0.48 um apart (ten M4 pitches, so the flipped pins stay on
track). The same run stopped in fill because only LVT fill cells were
named and rows between RVT cells need RVT fill; fill of every threshold is
now named.

3. Second route
===============

The results of port-route-02 are given in the following table.

=============================== ====================================
Figure                          Value
=============================== ====================================
Router faults                   0
Wire                            141,714 um on M2 to M6
Cells (fill, taps left out)     12,542
Fill and decap cells            33,629
Utilization (cells, taps, SRAMs) 52.5%
WNS, TNS (SS, extracted)        +71.2 ps, 0 ps
Worst hold (SS and FF)          +8.9 ps
SLVT share                      0.0%
Hold buffers, tree stage        1,241
SRAM clock advance              41 to 77 ps
=============================== ====================================

The worst setup ends are ``cpl_valid`` and ``vrd_valid`` (+71 ps), which
``rst_n`` gates, then the ECC registers of way 2 (+80 ps).

4. Not checked
==============

Timing here is the flow's own, on the extraction of the kit's rules with
both corners in one session. No sign-off run was made on the routed
partition, no GDS was written, and the shift mode was not timed after the
tree. The SRAM advance spreads from 41 to 77 ps against the 50 ps aimed
at, which the wider outline brought and which still meets timing.
