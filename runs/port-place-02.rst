.. ===========================================================================
.. port-place-02.rst : placed port partition with checks and equivalence
.. ===========================================================================

==========================================
port-place-02: placed partition, SS timing
==========================================

1. Result
=========

The partition was built from commit e6cd02d by ``make ci-flow``, which
runs synthesis, floorplan, power grid, placement with scan stitching and
repair, the checks of both modes and the equivalence proof. The figures of
the run are given in the following table.

================================ ===================================
Figure                           Value
================================ ===================================
Cells synthesized (with SRAMs)   10,197
Registers                        3,896 (all ``SDFH*`` on LVT)
Cells placed (taps left out)     11,112
Taps and end caps                1,454
Standard-cell area placed        2,176 um2
Partition                        49.84 x 190.62 um
Utilization, scan netlist        53.8%
Utilization, placed              56.0%
WNS, TNS at SS (func)            -55.9 ps, -97.0 ps
Failing endpoints                2 (``vrd_valid``, ``cpl_valid``)
Worst register path              +82 ps (ECC of way 1)
Hold at SS, ideal clocks         -7.8 ps
Vt share of cells                LVT 39.0%, RVT 59.2%, SLVT 1.7%
Scan chains                      4 of 974 to 975 flops, each with a lockup latch
================================ ===================================

Timing is at SS with 5% OCV on cells and nets, 10% on the SRAM, 30 ps of
setup uncertainty, ideal clocks and wires estimated from the placement.
The SRAM clock advance and the clock tree come in the clock stage, so
these figures are estimates before the tree.

2. Worst paths
==============

Both failing endpoints are combinational paths from the ``rst_n`` input to
an output::

  450.0  450.0 ^ input external delay
    7.1  457.1 ^ rst_n (in)
   30.2  487.4 ^ remap1844/Y (AND2x4_ASAP7_75t_SL)
         487.7 ^ vrd_valid (out)
         450.0   data required time
         -55.9   slack (VIOLATED)

``rtl/rif_port.sv`` gates ``hdr_ready``, ``vrd_valid``, ``cpl_valid`` and
``ev_valid`` with the ``rst_n`` port. With 450 ps of input budget and
520 ps of output budget nothing is left for the gate and its wires, so the
cause is the RTL and it needs a fix there. ``hdr_ready`` meets by 8 ps only
after five buffers, because ``rst_n`` enters on the north edge and
``hdr_ready`` leaves on the south edge, 190 um away.

The next endpoints are the ECC registers of way 1 at +82 ps, which is the
stage that the plan names as the tightest, and the SRAM address pins at
+120 ps.

3. Checks
=========

The results of the checks of this run are given in the following table.

==================================== ==========================================
Check                                Result
==================================== ==========================================
SDC queries, func and shift          pass, none matches nothing
check_setup, func and shift          pass, no finding
check_placement                      pass
Macros: grid, die, overlap, orient   pass
check_power_grid VDD, VSS            pass, every supply pin joined
Equivalence (placed netlist to RTL)  pass, EQUIVALENT, scan_en held at 0
signoff --early                      FAIL in sdc, all other groups pass
==================================== ==========================================

The early sign-off run (``signoff run signoff/rif_port.toml --early
build/rif_port/3_place.def``) passed lock, placement (taps), exceptions and
constrained. It failed sdc because the configuration's ``[[timing.port]]``
entries give no driver and no load, and none covers ``rst_n``,
``init_done``, the scan ports or the shift mode::

  fail driver/func: bc_data[0], bc_data[100], bc_data[101] and 308 more:
    driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail input_delay/func: rst_n, scan_in[0], scan_in[1] and 2 more:
    no [[timing.port]] gives input_ns

4. Not done
===========

No clock tree, routing or extraction was run, so hold, clock skew and
routed wires are not judged. The shift mode was checked for constraints
only. Congestion was judged by the placer's estimate alone (density
overflow 0.099).
