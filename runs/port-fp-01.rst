.. ===========================================================================
.. port-fp-01.rst : first floorplan of the port partition
.. ===========================================================================

=============================
port-fp-01: first floorplan
=============================

1. Derivation of the size
=========================

The outline is derived from the synthesized netlist in
``flow/rif_port/floorplan.tcl``. Utilization is the area of the standard
cells of the scan netlist (each flop at the area of its scan twin, taps left
out) over the core area less the area of the four SRAMs.

==================================== ================================
Quantity                             Value
==================================== ================================
Cells of the scan netlist            2,091 um2 (1,809 um2 before the swap)
SRAMs, 4 x 16.72 x 84 um             5,618 um2
Free area at 54%                     2,091 / 0.54 = 3,872 um2
Core area                            9,490 um2
Width                                2 x 16.72 + 16.40 = 49.84 um
Height                               9,490 / 49.84 = 190.6 um (706 rows)
==================================== ================================

The width is set by the two SRAM columns and the narrowest channel between
them. A row piece beside a macro needs 14 um for a tap, so the channel is
14 um plus a halo of 1.08 um on each side plus two sites on each side that
the row ends lose to the site grid. The height then follows from the area
and stays above the 168 um of two stacked SRAMs. The rows above and below
the SRAM columns are shared one third south (IN and HASH) and two thirds
north (outcome queue and output registers), so the lower SRAMs stand at
y = 7.56 um and the north band is 15.06 um tall.

The estimate of 79 x 203 um in the plan assumed about 3,000 um2 of cells
and a 40 um channel. At the synthesized area and 54% the partition is
49.84 x 190.62 um, so eight partitions and seven 6 um channels take
441 um of the top's width instead of 674 um.

2. Run
======

The first run used a channel of 14 + 2 x 1.08 = 16.16 um. The SRAM halos
end off the site grid, so the row pieces in the channel came out
13.99 um wide and ``tapcell -row_min_width 14`` dropped all of them::

  [INFO ODB-0303] The initial 709 rows (651571 sites) were cut with 4 shapes
  for a total of 82 rows (75358 sites).

Only the 82 rows of the two bands were left, so placement would have put
every cell outside the channel. Four sites were added to the channel, as
above, and the channel rows returned.

============================= ============= =============
Figure                        Before        After
============================= ============= =============
Channel width                 16.16 um      16.40 um
Rows                          82            706
Channel row width             (dropped)     14.20 um
Taps and end caps             207           1,454
Core                          49.63 x 191.43 49.84 x 190.62
Utilization                   53.9%         53.9%
============================= ============= =============

The SRAMs stand in two columns flush with the west and east edges, ways 0
and 2 in R180 and ways 1 and 3 in MX, so that their pins face the channel
with address and clock pins at the south end. Their bottom edges lie 24 nm
past a multiple of the M4 pitch on a row edge, which puts the flipped
pins on M4 tracks.
