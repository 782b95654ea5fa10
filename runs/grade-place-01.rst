.. ===========================================================================
.. grade-place-01.rst : first placement at 1.2 GHz, build b15
.. ===========================================================================

==============================================
grade-place-01: first placement at 1.2 GHz
==============================================

1. Run
======

Build b15 made both levels from the folded RTL (commit 9b11782) with the
constraints of the 1.2 GHz grade (commit 1174c11), 8 threads. The
partition's budgets were the first estimate, taken from release 1.3's flat
timing at 1 GHz (build r10) and scaled by the change of the top's external
delays (hdr in 422 ps, ``hdr_ready`` 352 ps, valid and data out 487 ps,
readies in 545 ps, broadcast in 450 ps, events out 350 ps, ``rst_n`` 150
ps). Logic took RVT and LVT only, up to the repair on global routes.

2. Synthesis
============

The first synthesis at 0.832 ns gave the partition 10,476 cells and
7,352.8 um2 with the SRAMs, against 10,448 cells and 7,343.7 um2 at
1.0 ns (build r10), so synthesis took 9 um2 of the about 150 um2 that the
locked outline leaves. Its layout estimate missed the clock by 31 ps on the
outcome queue's ``vrd_valid`` register to the ``vrd_valid`` pin.

3. Partition by stage
=====================

The worst setup slack of each pipeline stage on the first placement with
the locked outline (``make rif_port-stages``, ideal clocks, placement
wires, SS) is given in the following table.

=========== ========= ===================================================
Stage       Slack     Worst path
=========== ========= ===================================================
input       +201.1 ps ``hdr_valid`` to the input clock gate
HASH        +92.5 ps  ``in_header[60]`` to ``g_way[3]`` SRAM ``addr_in[3]``
READ        +442.2 ps ``rst_n`` to ``read_valid``
ECC         +96.9 ps  ``g_way[2].read_row[86]`` to ``ecc_uncorrectable``
CMP         +129.9 ps ``ecc_header[125]`` to ``cmp_hit[0]``
VERDICT     +266.5 ps ``cmp_rights[5]`` to ``verdict_data[68]``
queue       +66.8 ps  ``cpl_ready`` to ``count[0]``
ready cone  +60.4 ps  ``cpl_ready`` to ``read_ptr[0]``
broadcast   +196.5 ps ``bc_data[110]`` to its ``u_broadcast_rx`` register
outputs     +51.7 ps  ``rst_n`` to ``cpl_valid``
=========== ========= ===================================================

HASH and ECC close with about 90 ps in hand at placement, so the syndrome
stays in ECC and READ keeps its registers (plan section 13). The stages
that the grade binds are the ready cone and the gated valid outputs. The
clock stage read -9.2 ps on ``cpl_ready`` into the outcome queue's output
clock gate, which the repair on global routes closed to +16.5 ps by moving
7.5% of the cells to SLVT. The ECO stage ended at +3.2 ps, and sign-off at
1.2 GHz read +7.0 ps of setup at SS and +8.2 ps of hold at FF.

4. Top by path class
====================

The top's first placement read +38.9 ps at SS with 8.7% LVT and no SLVT.
The clock stage read -6.9 ps on the partitions' ``vrd_data`` outputs,
because the strip is balanced against the partitions only in the ECO stage.
The first ECO stage ended with the classes of the following table.

================================ ============== ==============================
Class                            Flow (views)   Cause
================================ ============== ==============================
scan hops between core and ring  -619.4 ps      edges of 832 and 5,000 ps come
in ``func``                                     within 8 ps of each other
hold in shift and capture, FF    -25.4 ps       hold repair would not pad the
                                                hop above while its setup
                                                failed
valid outputs gated by ``rst_n`` +57.0 ps       flat timing read +18.7 ps
                                                (trunk OCV, section 5)
readies into the partitions      +57.1 ps       -
broadcast into the partitions    +44.9 ps       -
================================ ============== ==============================

5. Fixes that followed
======================

- The scan inputs of ring registers reached from core registers, and the
  reverse, are false paths in ``func`` with their reason in the SDC. They
  are timed in shift. The hold repair then padded the capture hop.
- The valid outputs are counted in flat timing from a register behind a
  partition's trunk, so the strip's ``port_rst_n`` registers that gate them
  carry the OCV of both trunks there, which the top's own timing (a strip
  register as reference) leaves out. The ECO stage repairs these outputs
  against a budget 40 ps tighter and then sets it back.
- The partition kept the outline of release 1.2 (77.814 um) and not the one
  that its synthesized area gave (77.868 um), so the die and channels stay.
- The results are continued in *grade-close-01*.
