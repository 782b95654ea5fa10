.. ===========================================================================
.. integration.rst : notes for placing Wagga-RIF in the chip
.. ===========================================================================

=============================
Wagga-RIF integration notes
=============================

1. Outline and pins
===================

Wagga-RIF is a hard block of 702.97 x 220.05 um (0.1547 mm2) in ASAP7, a
rectangle of 3.19:1 holding one row of eight port partitions of 80.46 x
190.62 um. The core is 700.81 x 217.89 um, 1.08 um inside the die on every
side. The outline is delivered in the LEF. The pins of each edge are given
in the following table. The port list and formats are defined in *Wagga-RIF
interface*, section 2.

====== ====================================================== =======================================
Edge   Ports                                                  Order
====== ====================================================== =======================================
south  ``hdr<p>_valid``, ``hdr<p>_data``, ``hdr<p>_ready``,   port 0 at the west end, each port's
       1,296 pins                                             pins under its own partition
north  ``vrd<p>_``, ``cpl<p>_``, ``core_clk``, ``rst_core_n`` ports in order from the west,
                                                              ``core_clk`` and ``rst_core_n`` at the
                                                              centre
west   ``ring_in_``, ``ring_out_``, ``ring_clk``,             grouped by function
       ``rst_ring_n``, ``scan_clk0`` to ``scan_clk4``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
east   none
====== ====================================================== =======================================

The block routes its signals on M1 to M7 and its supply mesh on M8 and M9, so
no chip-level wiring may cross the outline. The block expects the transaction
layers of the eight ports south of it in port order and the crossbar north of
it, so that no header or verdict net has to run along the block.

2. Supply and bumps
===================

The block has one supply, VDD and VSS, and no power domains. The IR-drop
results assume VDD and VSS bumps on a 50 um pitch for each rail over the whole
outline, about 65 per rail, connected to the block's M9 straps. Each bump is
modelled as source points along the M9 straps under its pad. The chip's bump
map must match this grid over the block. With fewer or offset bumps, the
results do not hold and the IR runs must be repeated.

The static IR limit is 3% per rail, taken at 1.25 times the power of all eight
ports taking a header every cycle with rule writes streaming, and in shift at
random-fill activity. The block's own drop is held to 2.4% at the workload's
power, 1.9% in the top level and 0.5% in a partition. The drop in the package
and bumps is not part of it. Each SRAM counts 2.5 mW when active and 0.1 mW
when disabled, and every SRAM is disabled in shift mode. The block's power has
not been measured yet.

3. Clocks
=========

The block has the clocks of the following table. Each enters at its own pin,
and no clock is divided inside the block, so every port is timed against the
clock at the pin that *Wagga-RIF interface*, section 2, gives for it.

================ ========= ========================================= ============ ==========
Clock            Frequency Source in the chip                        Setup unc.   Hold unc.
================ ========= ========================================= ============ ==========
``core_clk``     1 GHz     clock of the PCIe datapath, shared with   30 ps        8 ps
                           the transaction layers and the crossbar
``ring_clk``     200 MHz   register ring clock, asynchronous         150 ps       8 ps
``scan_clk0``    100 MHz   test pins, one per scan group, staggered  300 ps       8 ps
to ``scan_clk4``           (section 5)
================ ========= ========================================= ============ ==========

The chip's jitter and skew at the clock pins must stay within these
uncertainties. ``core_clk`` and ``ring_clk`` need no phase relation, and the
block synchronizes everything that crosses between them.

4. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and
released inside the block through a synchronizer on their own clock. Every
other register has a synchronous reset, so each reset must be held low for at
least four cycles of its own clock while that clock runs. At power-up both
resets are asserted together with both clocks running, and they can be
released in either order.

Each reset can also be applied alone while the other domain runs. The effect
of each is given in the following table, and in full in *Wagga-RIF
specification*, section 5.

=================================== ==================================== ==================================
Item                                ``rst_core_n`` alone                 ``rst_ring_n`` alone
=================================== ==================================== ==================================
rule tables, epochs, completer IDs  cleared                              kept, traffic goes on
counters, log, timestamp            cleared                              kept
staged rule and STATUS              kept, STATUS[3] set                  cleared
header ports                        ``hdr<p>_ready`` low during the      unaffected
                                    reset and the 256-cycle table clear
ring port                           commits held until STATUS[0] rises,  ``ring_in_ready`` low during the
                                    reads of core registers answered     reset, then for three ring
                                    with the error bit                   cycles for core-register accesses
outstanding commit                  cancelled, STATUS[2] set             lost unless already taken
=================================== ==================================== ==================================

After a core reset, software waits for STATUS[0] before it counts on its
rules. A commit offered earlier is held, not lost. After a ring reset,
software stages its rule again, because the staging registers are cleared.

5. Test mode
============

For a scan test, ``test_mode`` is set to 1 before any clock starts and left
there. It selects the shift clocks at every clock entry and is changed only
with every clock stopped, because the clock multiplexers are not glitch-free.
``scan_en`` at 1 shifts the chains, and at 0 the next shift clock edge
captures. It is timed as an input against the shift clocks.

The five shift clocks run at 100 MHz with their rising edges staggered by
2 ns in the order of the following table, so that each edge switches one scan
group only.

========== ================ ================================ ================
Clock      Rising edge      Scan group                       Chains
========== ================ ================================ ================
scan_clk0  0 ns             ``u_port0`` and ``u_port1``      0 to 3
scan_clk1  2 ns             ``u_port2`` and ``u_port3``      4 to 7
scan_clk2  4 ns             ``u_port4`` and ``u_port5``      8 to 11
scan_clk3  6 ns             ``u_port6`` and ``u_port7``      12 to 15
scan_clk4  8 ns             top registers, core and ring     16 to 19
========== ================ ================================ ================

There are 20 chains. Chain ``4g + k`` runs from ``scan_in[4g+k]`` through
chain ``k`` of ``u_port(2g)`` and then of ``u_port(2g+1)`` to
``scan_out[4g+k]``, and chains 16 to 19 hold the top's own registers. No chain
crosses between scan groups, so the tester drives and strobes each chain
against its own group's shift clock. Chains 0 to 15 leave each partition
through a lockup latch, so their ``scan_out`` changes after the falling edge
of the group's shift clock.

The chains are stitched in the layout. The chain order, length and
polarity of every chain are written by the layout flow and delivered with the
netlists. The scan flip-flop has an inverted output only, so a chain with an
odd count of inversions returns its input inverted (chain 18 in the current
layout). In the RTL the chain ports are present and ``scan_out`` is tied low.

The tester changes every input 2 ns after the rising edge of its group's
shift clock and strobes every output in the last 2 ns before the next rising
edge. The registers of a partition pair see their clock about 0.7 ns after
the edge at the pin, so an input that changes with the edge misses hold.
Functional outputs are not compared while shifting, because the slices'
reset registers shift too and reach the valid and ready outputs. After a scan
test, both resets are applied before functional use.

6. Boundary timing
==================

The block is timed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The
delays that the chip must meet at the block's ports are given in the following
table. Each delay counts from the mean clock arrival at the block's registers,
which the Liberty models turn into arcs at the clock pin.

=============================================== ========== ============ ============
Ports                                           Clock      Input delay  Output delay
=============================================== ========== ============ ============
``hdr<p>_valid``, ``hdr<p>_data``               core_clk   350 ps
``hdr<p>_ready``                                core_clk                300 ps
``vrd<p>_valid``, ``vrd<p>_data``,              core_clk                450 ps
``cpl<p>_valid``, ``cpl<p>_data``
``vrd<p>_ready``, ``cpl<p>_ready``              core_clk   450 ps
``ring_in_valid``, ``ring_in_data``,            ring_clk   2.2 ns
``ring_out_ready``
``ring_in_ready``, ``ring_out_valid``,          ring_clk                2.2 ns
``ring_out_data``
=============================================== ========== ============ ============

These are maximum delays. The minimum delay is 0 on every port, so the chip
holds each input until the clock edge at the block, and each output holds
until that edge. The header inputs leave 65% of the cycle to the block,
because the transaction layer decodes at the PHY end of the die and samples
``hdr<p>_ready`` early.

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF. Each switching port has its own buffer inside the block.
Every header, verdict and completion output comes straight from a register,
with valid and ready ANDed with the registered reset. ``ring_in_ready``
depends on ``ring_in_data`` within the cycle, because the address decides
whether an access must wait, so the ring's 2.2 ns each way leave about 0.45 ns
inside the block for that path after uncertainty.

7. Hand-off views
=================

The views of the following table are built by ``make views`` from a clean
checkout, under ``build/``, and the IR results by ``make check-ir``. Each Liberty view is written in a session of its
own with one corner loaded, from constraints without the port driver.

======================== ============================================ ==============================
View                     Contents                                     File
======================== ============================================ ==============================
GDS                      merged layout of ``wagga_rif`` with the      ``wagga_rif/final/wagga_rif.gds``
                         eight partitions
LEF                      outline, pins, blockages                     ``wagga_rif/views/wagga_rif.lef``
Liberty, mode func       SS, TT and FF                                ``wagga_rif/views/wagga_rif_SS.lib``
Liberty, mode shift      SS, TT and FF                                ``wagga_rif/views/wagga_rif_shift_SS.lib``
netlists                 ``wagga_rif`` and ``rif_port``, with the     ``*/views/*.v``, ``*.scan_chains``
                         scan chain order of every chain
SPEF                     extracted parasitics of each level           ``*/views/*_SS.spef``
SDC                      ``func`` and ``shift`` for each level        ``*/views/*_func.sdc``
IR results               func at 1.25 times the workload's power,     ``checks/ir/report.txt``
                         shift at random-fill activity
======================== ============================================ ==============================

The partition's views hold the same set, and one Liberty view of each corner
with the arcs of both modes (``rif_port_both_SS.lib``), by which the top is
timed.

The kit's SRAM has a typical view only, which the timing runs use at every
corner with a 10% derate. Every SRAM arc at SS and FF, and every model or
result that rests on one, is therefore an estimate. The block is not signed
off until every level passes sign-off. The open items are listed in
``signoff/pending``.
