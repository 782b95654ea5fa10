.. ===========================================================================
.. port-cts-01.rst : clock tree runs of the port partition
.. ===========================================================================

=======================================
port-cts-01 to 03: clock tree and repair
=======================================

1. First tree
=============

The first clock stage (port-cts-01) built the register tree on LVT
buffers with a 30 ps skew bound, the SRAM clock pins off the tree, then fed
each SRAM through a buffer from an ungated tree net picked by estimate, read
the constraints again against the built tree, and repaired setup and hold
at SS and FF.

Hold repair stopped at its buffer limit::

  [INFO RSZ-0046] Found 2159 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 2587 buffers

Nearly all the failing ends were scan inputs. The chains had been cut into
four strips by x, so consecutive flops often sat behind different clock
gates. Their clocks part right after the gates' common driver, and a scan
input fed straight from the previous flop's QN then misses hold by the skew
between branches::

  181.57 ^ u_outcome_queue.g_entry[0].value[107]$_DFF_P_/CLK
  219.97 ^ u_outcome_queue.g_entry[1].value[107]$_DFF_P_/CLK
  -22.70   clock reconvergence pessimism
   -1.53   slack (VIOLATED)

The SRAMs also came out only 11 to 30 ps ahead of the registers instead of
50 ps, because the buffer's delay and the wire to it were priced too low.

2. Chains by clock gate
=======================

The stitch now gives each clock gate's flops (85 to 214 of them) to one
chain as a whole, largest group first to the shortest chain, and walks each
chain from its north-edge port from flop to nearest flop, one group after
the other. The chains hold 921 to 1032 flops. In port-cts-02 the failing
hold ends fell from 2,159 to 330 and the hold buffers from 2,587 to 2,171.

3. SRAM clock advance
=====================

The remaining 330 ends were the input port registers and the SRAM inputs.
The SRAM feed now corrects its aim by the measured arrival in four rounds,
which in port-cts-03 gives the following advance at SS.

============== =========== ==========
SRAM           Clock pin   Advance
============== =========== ==========
way 0          314.3 ps    54.3 ps
way 1          307.5 ps    61.1 ps
way 2          318.0 ps    50.6 ps
way 3          312.5 ps    56.1 ps
============== =========== ==========

The registers' mean clock arrival is 368.6 ps at SS.

4. Figures
==========

The figures of the three runs are given in the following table, at SS
for setup and at both corners for hold, with estimated wires.

=============================== ============ ============ ============
Figure                          port-cts-01  port-cts-02  port-cts-03
=============================== ============ ============ ============
Failing hold ends before repair 2,159        330          325
Hold buffers                    2,587        2,171        1,663
Cells                           14,067       13,599       13,080
Utilization                     63.1%        62.3%        61.4%
SRAM advance                    11 to 30 ps  8 to 32 ps   51 to 61 ps
WNS, all ends                   -115.8 ps    -116.8 ps    -117.5 ps
Worst register setup            not read     not read     +49.9 ps
Worst register hold (FF)        not read     not read     +10.9 ps
SLVT share                      1.4%         1.0%         1.0%
=============================== ============ ============ ============

In port-cts-03 the 1,663 hold buffers stand almost all on the 160 header
and 141 broadcast inputs. Their budgets start at 0 ps from the mean clock
arrival, and the 5% derates part the early and the late tree by about 10%
of the 370 ps insertion delay, so each of these ends needs up to 75 ps of
delay at SS. Freeing the kit's delay cells for hold repair changed nothing,
since the repair kept to plain buffers.

The four failing setup ends and the two failing hold ends are the
combinational paths from ``rst_n`` to ``vrd_valid``, ``cpl_valid``,
``ev_valid`` and ``hdr_ready`` (port-place-02). Against the built tree a
port-to-port path also loses the derate gap of the tree, so they miss by
up to 117 ps now. They need the RTL fix.

5. Not checked
==============

No routing or extraction was run, the shift mode was not repaired for hold
in its own session, and the insertion delay of 370 ps was not reduced. The
clock entry is a consensus-term OA222 that synthesis built from the RTL's
``?:``, so core_clk enters it on two pins and reconvergence pessimism ends
above it.
