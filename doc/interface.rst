.. ===========================================================================
.. interface.rst : ports, formats and registers of Wagga-RIF
.. ===========================================================================

==========================
Wagga-RIF interface
==========================

1. Overview
===========

Wagga-RIF checks every request TLP header of an eight-port switch against the
rule table of its port. Each port ``p`` (0 to 7) has a header input stream
``hdr<p>_``, an allowed-request output stream ``vrd<p>_`` and a completion
output stream ``cpl<p>_``. Software writes rules, reads counters and reads the
violation log over a 64-bit register ring. All streams use valid/ready: a
transfer happens on a rising edge of its clock at which valid and ready are
both high. Valid never depends on ready, and valid and data hold until the
transfer.

2. Top-level ports
==================

The ports of ``wagga_rif`` are listed in the following table. ``p`` runs from
0 to 7. Every stream port is timed against the clock given.

========================= ===== ===== ========== ========================================
Port                      Dir   Width Clock      Description
========================= ===== ===== ========== ========================================
``core_clk``              in    1                core clock, 1 or 1.2 GHz (section 7.3)
``rst_core_n``            in    1     async      core reset, active low
``ring_clk``              in    1                register ring clock, 200 MHz
``rst_ring_n``            in    1     async      ring reset, active low
``hdr<p>_valid``          in    1     core_clk   header offered
``hdr<p>_data``           in    160   core_clk   PASID prefix DW and 4-DW request header
``hdr<p>_ready``          out   1     core_clk   header accepted when valid is high
``vrd<p>_valid``          out   1     core_clk   allowed request offered
``vrd<p>_data``           out   168   core_clk   egress vector and header
``vrd<p>_ready``          in    1     core_clk   allowed request taken
``cpl<p>_valid``          out   1     core_clk   UR completion offered
``cpl<p>_data``           out   96    core_clk   3-DW completion header
``cpl<p>_ready``          in    1     core_clk   completion taken
``ring_in_valid``         in    1     ring_clk   register access offered
``ring_in_data``          in    64    ring_clk   register access
``ring_in_ready``         out   1     ring_clk   register access accepted
``ring_out_valid``        out   1     ring_clk   read response offered
``ring_out_data``         out   64    ring_clk   read response
``ring_out_ready``        in    1     ring_clk   read response taken
``scan_clk0`` to ``4``    in    1                shift clocks, 100 MHz, one per scan group
``test_mode``             in    1     static     1 selects the shift clocks
``scan_en``               in    1     scan_clk*  1 shifts the scan chains
``scan_in``               in    20    scan_clk*  chain inputs
``scan_out``              out   20    scan_clk*  chain outputs
========================= ===== ===== ========== ========================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. The scan ports
are present in the RTL with ``scan_out`` tied low, and the chains are stitched
in the layout (section 10).

3. Header stream
================

3.1 Header format
-----------------

``hdr<p>_data`` holds the PASID TLP prefix in bits 159 to 128 and the request
header DW0 to DW3 below it, DW0 highest. Bit fields inside each DW follow the
PCI Express Base Specification, with bit 31 of a DW at the highest position.
The fields used are given in the following table.

=================== ================ ============================================
Field               hdr_data bits    Use
=================== ================ ============================================
PASID               147:128          key
Privileged mode     149              key
Fmt                 127:125          type decode, address size
Type                124:120          type decode
T9, T8              119, 115         copied into the completion
TC                  118:116          copied into the completion
Attr[2], Attr[1:0]  114, 109:108     copied into the completion
Requester ID        95:80            key, completion
Tag                 79:72            completion
DW2                 63:32            address [63:32], or [31:2] of a 3-DW header
DW3                 31:0             address [31:2] of a 4-DW header
=================== ================ ============================================

The address is ``{DW2, DW3[31:2]}`` when Fmt bit 0 is 1 (4-DW header) and
``{32'h0, DW2[31:2]}`` otherwise. A header without a PASID carries a prefix of
zero, so its key has PASID 0 and privileged mode 0.

3.2 Request types
-----------------

Only the request types in the following table can be allowed. Every other
Fmt and Type is denied with reason ``TYPE``.

=================== ============ ========== ========== =========
Request             Fmt          Type       Right      Posted
=================== ============ ========== ========== =========
Memory read         000, 001     0_0000     read       no
Memory write        010, 011     0_0000     write      yes
FetchAdd            010, 011     0_1100     atomic     no
Swap                010, 011     0_1101     atomic     no
CAS                 010, 011     0_1110     atomic     no
=================== ============ ========== ========== =========

Among the other types, messages (Type[4:3] = 10) are posted, and all the rest
are non-posted.

3.3 Acceptance
--------------

``hdr<p>_ready`` is a register. It is low while the core domain is in reset,
during the table clear that follows (section 8), and in the slot that each
rule write to the port takes (section 7). A rule write to a way number of
``WAYS`` or more takes no slot. It is also low when the outcome
queue could overflow, which happens only when ``vrd<p>_ready`` or
``cpl<p>_ready`` is held low. With both ready inputs high and no rule writes,
a port accepts one header every cycle.

4. Lookup and verdict
=====================

4.1 Key
-------

The 80-bit lookup key is ``{requester ID[15:0], PASID[19:0], privileged mode,
address[63:21]}``, so key bits 79 to 64 are the requester ID and bits 42 to 0
are address bits 63 to 21. A rule therefore covers one requester and PASID in
one 2 MB region.

4.2 Hash
--------

Each port has ``WAYS`` ways (planned 4) of 256 rows. Way ``w`` finds the row of
a key as ``row[i] = XOR over j of (key[j] AND T(w, i, j))`` for output bits
``i`` = 0 to 7 and key bits ``j`` = 0 to 79. The tap ``T(w, i, j)`` is bit 31 of
the 32-bit value ``m`` computed, with every product and shift taken modulo
2\ :sup:`32`, as follows.

=========== =================================================
Step        Value of ``m``
=========== =================================================
1           ``(w * 8 + i) * 80 + j + 1``
2           ``m * 0x9E3779B1``
3           ``m XOR (m >> 15)``
4           ``m * 0x85EBCA77``
5           ``m XOR (m >> 13)``
=========== =================================================

4.3 Rule row
------------

A rule row is a 128-bit codeword of a (128,120) Hsiao SEC-DED code. Bits 127
to 120 are check bits and bits 119 to 0 are data, laid out as in the following
table.

============= ========== ==================================================
Field         Bits       Meaning
============= ========== ==================================================
check         127:120    check bits 7 to 0
valid         119        rule is present
key           118:39     80-bit key of section 4.1
egress        38:31      egress port permission vector
read          30         memory read allowed
write         29         memory write allowed
atomic        28         AtomicOps allowed
epoch         27:0       epoch the rule belongs to
============= ========== ==================================================

Data bit ``d`` has an 8-bit column ``H(d)``. The columns are every 8-bit value
of weight 3 in increasing order (``d`` = 0 to 55), then every value of weight
5 (56 to 111), then every value of weight 7 (112 to 119). Check bit ``c`` has
the column ``1 << c`` and equals the XOR of the data bits whose column has bit
``c`` set. The all-zero row is a valid codeword with the valid bit clear.

On a read the syndrome is the XOR of the columns of all set bits. A zero
syndrome is a clean row. A syndrome equal to one column is a single-bit error,
which is corrected in the lookup and reported as a corrected event. Every
other syndrome is an uncorrectable error. The row in the SRAM is not
rewritten.

4.4 Verdict
-----------

Every header reads one row in each way. A way hits when its row, after
correction, is free of uncorrectable error, has the valid bit set, and holds
the header's key and the port's current epoch. The verdict follows from the
first matching line of the following table.

===================================== ============ ==========================
Condition                             Reason       Outcome
===================================== ============ ==========================
Type not in section 3.2               ``TYPE``     denied
Any way uncorrectable                 ``ECC``      denied
No way hits                           ``MISS``     denied
AND of the hitting ways' rights lacks ``RIGHTS``   denied
the request's right
otherwise                             ``NONE``     allowed
===================================== ============ ==========================

When several ways hit, the rights and egress vectors of all of them are
ANDed, and a multiple-hit event is counted. This lets software move a rule to
another way without a window in which its traffic is denied.

An allowed request leaves on ``vrd<p>_``. A denied posted request is dropped
and counted. A denied non-posted request leaves as a UR completion on
``cpl<p>_``.

The reason codes are given in the following table.

========== =====
Reason     Code
========== =====
``NONE``   0
``MISS``   1
``RIGHTS`` 2
``TYPE``   3
``ECC``    4
========== =====

5. Output streams
=================

5.1 Verdict stream
------------------

``vrd<p>_data`` is ``{egress[7:0], hdr<p>_data[159:0]}``, with the egress
vector of the hitting way, or the AND over several hitting ways.

5.2 Completion stream
---------------------

``cpl<p>_data`` is a 3-DW completion header without data and with status
Unsupported Request, DW0 in bits 95 to 64. Its fields are given in the
following table. Fields not listed are zero.

======= ============= =========================================
DW      Bits          Value
======= ============= =========================================
DW0     31:29         Fmt 000
DW0     28:24         Type 0_1010 (Cpl)
DW0     23, 19        T9, T8 of the request
DW0     22:20         TC of the request
DW0     18, 13:12     Attr of the request
DW1     31:16         completer ID of the port
DW1     15:13         status 001 (UR)
DW1     11:0          byte count 4
DW2     31:16         requester ID of the request
DW2     15:8          tag of the request
======= ============= =========================================

5.3 Order and latency
---------------------

Outcomes leave each port in header order across ``vrd<p>_`` and ``cpl<p>_``
together: a verdict or completion is offered only when every outcome of an
earlier header of that port has been taken. Dropped writes take no place in
this order. A header accepted at edge ``t`` is offered at the latest from
edge ``t`` + 6 (its outcome can be taken at ``t`` + 7) when the ready inputs
have been high, so the verdict latency is 7 cycles and at most 8.

6. Register ring
================

6.1 Transfers
-------------

Each ``ring_in`` transfer is one register access, in the format of the
following table. A read is answered by exactly one ``ring_out`` transfer. A
write has no answer.

========== =============== ==================================
Bits       ring_in_data    ring_out_data
========== =============== ==================================
63         1 write, 0 read 1 error
62:48      zero            zero
47:32      word address    word address of the read
31:0       write data      read data
========== =============== ==================================

The ring node handles one access at a time, and takes the next one only after
a read's response has been taken. An access to a core-domain register holds
``ring_in_ready`` low for later accesses until the core domain has answered.
A read response waits in ``ring_out_data`` until taken. A read of a
core-domain register while the core domain is in reset, or across a core
reset, is answered with the error bit set and data 0. A write to a core-domain
register during a core reset is dropped. Unmapped addresses read as 0 and
ignore writes. An unmapped address from 0x0100 to 0x02FF is a core-domain
address and, like the registers, is answered with the error bit during a core
reset.

6.2 Register map
----------------

The ring-domain registers are listed in the following table.

======== ============ ===== ==============================================
Address  Name         Type  Contents
======== ============ ===== ==============================================
0x0000   ID           RO    0x52494601
0x0001   STATUS       RO    [0] tables ready, [1] commit pending,
                            [2] commit failed, [3] core in reset
0x0002   STATUS_CLEAR W     [2] 1 clears commit failed
0x0010   KEY0         RW    key[31:0]
0x0011   KEY1         RW    key[63:32]
0x0012   KEY2         RW    [15:0] key[79:64]
0x0013   RULE         RW    [7:0] egress, [8] read, [9] write, [10] atomic,
                            [11] valid, [14:12] way
0x0014   EPOCH        RW    [27:0] epoch of the rule, or new epoch
0x0015   PORTS        RW    [7:0] port mask of the commit
0x0016   CPLID        RW    [15:0] completer ID
0x0018   INJECT0      RW    error mask, codeword bits 31:0
0x0019   INJECT1      RW    error mask, codeword bits 63:32
0x001A   INJECT2      RW    error mask, codeword bits 95:64
0x001B   INJECT3      RW    error mask, codeword bits 127:96
0x001F   COMMIT       W     [1:0] kind: 0 rule write, 1 epoch change,
                            2 completer ID, 3 ignored
======== ============ ===== ==============================================

Unused bits and registers of type W read as 0. The core-domain registers of
port ``p`` lie at ``0x0100 + 0x40 * p`` plus the offsets in the following table.

======== ============== ===== ==============================================
Offset   Name           Type  Contents
======== ============== ===== ==============================================
0x00     DROP           RO    denied posted writes dropped
0x01     UR             RO    UR completions sent
0x02     MULTI          RO    headers with several hitting ways
0x03     CORRECTED      RO    headers with a corrected row in any way
0x04     UNCORRECTABLE  RO    headers with an uncorrectable row in any way
0x05     LOG_STATUS     RO    [3:0] valid bits of entries 0 to 3,
                              [4] lost (release 1.3)
0x06     COUNTER_CLEAR  W     [4:0] counters to clear, bit n for offset n
0x07     LOG_FREE       W     [3:0] log entries to free, [4] 1 clears the
                              losses that LOG_STATUS has returned (1.3)
0x08+8e  LOG<e>_0       RO    [31] valid, [30:28] reason, [20] privileged,
                              [19:0] PASID; a read snapshots entry e
0x09+8e  LOG<e>_1       RO    [31:16] requester ID, [15:8] Fmt and Type
0x0A+8e  LOG<e>_2       RO    address[63:32]
0x0B+8e  LOG<e>_3       RO    {address[31:2], 2'b00}
0x0C+8e  LOG<e>_4       RO    timestamp
======== ============== ===== ==============================================

6.3 Committing a rule
---------------------

Software writes KEY0 to KEY2, RULE, EPOCH and PORTS, then writes COMMIT with
kind 0. The ring side hashes the key with way ``RULE[14:12]``, encodes the
row, XORs INJECT0 to INJECT3 into it and clears them. Every port in PORTS
writes the row into that way. A rule is removed by committing its key with
the valid bit clear. A way number of ``WAYS`` or more writes nothing.

An epoch change (kind 1) sets the current epoch of every port in PORTS to
EPOCH. A completer ID change (kind 2) sets the completer ID of every port in
PORTS to CPLID. Neither takes a header slot. Neither clears INJECT0 to
INJECT3.

STATUS[1] is high from the commit transfer until the core domain has taken
the commit. While it is high, a write to a staging register (0x0010 to
0x001F) holds ``ring_in_ready`` low until it falls, so staged data never
change while the core domain captures them.

A commit is accepted only while STATUS[0] shows the tables ready: during the
table clear after a core reset, ``ring_in_ready`` stays low for a commit until
it rises. A commit that finds the core domain in reset, or is outstanding
when a core reset begins, is cancelled: nothing is written and STATUS[2] is
set. STATUS[2] stays set until STATUS_CLEAR is written.

6.4 Counters and log
--------------------

Each counter is 32 bits and stops at 0xFFFFFFFF. COUNTER_CLEAR subtracts from
each selected counter the value that the last ring read of that counter
returned, so an event counted after that read is kept, as is an event on the
clearing edge. The clear also sets that last-read value to zero, which is its
value after a core reset, so a clear with no read since the previous clear
or reset leaves the counter unchanged. A ring reset can drop the response of
a read that the counter has already taken, so a ring reset also sets every
last-read value to zero, and a clear after it removes nothing until the
counter has been read again. No event is ever removed from a count unless
software has read it.

A denied header (dropped write or UR completion) is written into the lowest
free entry of its port's four-entry log, with its reason, key fields, Fmt and
Type, address and timestamp. When all four entries are valid, further denials
are counted but not logged. LOG_FREE clears the valid bit of each selected
entry, which can then take a new denial. A read of word 0 of an entry takes a
snapshot of the whole entry, and words 1 to 4 are read from that snapshot.
Each port has one snapshot, so words 1 to 4 of an entry read 0 unless the
last word-0 read of that port was of the same entry and found it valid. Word 0
of an entry that is not valid reads 0. Words 1 to 4 come from the snapshot,
also after its entry has been freed.

From release 1.3, LOG_STATUS tells software which entries are valid and
whether a denial was lost. A denial is lost at an edge where it arrives and
no entry is free once that edge's LOG_FREE has been applied. An entry freed
on the denial's edge takes the denial, and nothing is lost. Each loss sets
``lost`` (LOG_STATUS[4]) and is also held as not yet read. A read of
LOG_STATUS returns the register as it stood before the read's edge, takes no
snapshot and marks every loss before that edge as read. A write of LOG_FREE
with bit 4 set clears ``lost`` only if no loss is still unread, that is, if
no loss came after the last LOG_STATUS read or on the clearing edge. Bits 3
to 0 of the same write free their entries as before. A core reset clears
``lost`` and the unread losses with the log. A ring reset alone keeps
``lost`` and marks every loss as unread again, since it can drop the response
of a LOG_STATUS read.

The typical sequence is: read LOG_STATUS, read the valid entries, then write
LOG_FREE with the entries read and bit 4 set. A denial lost at any time after
that LOG_STATUS read keeps ``lost`` at 1 after the write, so it is reported
by the next LOG_STATUS read.
The timestamp is a 32-bit free-running count of core cycles that starts at 0
on the first edge after a core reset, equal in every port. The header accepted
at the nth ``core_clk`` edge that samples ``rst_core_n`` high is logged with
timestamp n + 4 (n + 3 when the reset synchronizer resolves late).

7. Timing
=========

7.1 Rule latency
----------------

Let edge e1 be the first ``core_clk`` edge after the ``ring_clk`` edge of the
commit transfer. A rule write governs every header that is accepted at edge
e7 or later at every port in PORTS, or e8 when the synchronizer resolves
late. The port is then held off for exactly one slot: ``hdr<p>_ready`` is low
during the cycle before e6, so no header is accepted at e6. Headers accepted
at e5 or earlier are judged by the old row. An epoch or completer ID change
applies to headers accepted at e7 or later (e8 when the synchronizer resolves
late) and takes no slot. The rule latency from the commit transfer is at most
8 core cycles.

7.2 Throughput
--------------

Each port takes one header every cycle, less one cycle for each rule write
that its port mask selects, when its output ready inputs are high.

7.3 Speed grades and port budgets
---------------------------------

The block has two speed grades of ``core_clk``, 1 GHz with a period of
1.0 ns and 1.2 GHz with a period of 0.832 ns. The grades differ only in the
period and in the budgets of the core-clock ports. The latencies of
sections 5.3, 7.1 and 7.2 count ``core_clk`` cycles, and every rule of this
document holds at both grades.

The top's core-clock port budgets are given in the following table. Each is
the maximum delay outside the block, counted from the mean ``core_clk``
arrival at the block's registers, and keeps the same share of the period at
both grades, rounded up to the next picosecond. The minimum delay of every
port is 0.

====================================================================== ===== ======== ======== =====
Ports                                                                  Dir   1 GHz    1.2 GHz  Share
====================================================================== ===== ======== ======== =====
``hdr<p>_valid``, ``hdr<p>_data``                                      in    350 ps   292 ps   35%
``hdr<p>_ready``                                                       out   300 ps   250 ps   30%
``vrd<p>_valid``, ``vrd<p>_data``, ``cpl<p>_valid``, ``cpl<p>_data``   out   450 ps   375 ps   45%
``vrd<p>_ready``, ``cpl<p>_ready``                                     in    450 ps   375 ps   45%
====================================================================== ===== ======== ======== =====

The header budgets at 1.2 GHz are scaled to the same share of the period as
at 1 GHz, on the assumption that the transaction layer runs on ``core_clk``
and scales with it. The integrator must confirm them against the logic that
drives ``hdr<p>_valid`` and ``hdr<p>_data`` and samples ``hdr<p>_ready``.

8. Reset
========

Each reset is asynchronous at its pin and leaves its domain on a synchronized
edge. Every register but the reset synchronizers has a synchronous reset.

A core reset alone clears every rule table, the epochs, the completer IDs,
the counters, the logs and the timestamp. Each port's logic takes its reset
from a register in the top strip, so it is in reset from the second rising
``core_clk`` edge after ``rst_core_n`` falls. Every ``hdr<p>_ready``,
``vrd<p>_valid`` and ``cpl<p>_valid`` is low from the first rising edge after
``rst_core_n`` falls, so no transfer happens at an edge at which the port's
logic is in reset. A transfer at that first edge is accepted and then lost
with the rest of the port's state. After it, each
port writes the all-zero row into every row of every way (256 cycles) with
``hdr<p>_ready`` low, and STATUS[0] rises once all eight ports have finished.
The ring domain keeps its staged rule and registers.

A ring reset alone clears the staging registers, the error mask, STATUS and
the ring node. ``ring_in_ready`` and ``ring_out_valid`` are low while it is
asserted. The core domain keeps its tables and traffic goes on.

While either domain is in reset, and for three cycles of the receiving clock
after it ends, each end of a crossing reloads its last-seen value and acts on
nothing, so a reset of one domain never replays or invents a commit or a read.
For the same three ring cycles after either reset, ``ring_in_ready`` stays low
for commits and core-domain accesses. A commit that is outstanding when a ring
reset begins is carried out whole or not at all, so software must read the
rule back through its traffic or commit it again.

Each reset must be held low for at least four ``ring_clk`` cycles (20 ns)
with both clocks running, so that the other domain sees it.

9. Collisions and order
=======================

The outcomes where requests meet on one resource are given in the following
table.

================================================ ==========================================
Case                                             Outcome
================================================ ==========================================
Header and rule write to the row it reads        accepted at e5 or earlier: old row;
                                                 e7 or later: new row; none at e6
Rule write and epoch change                      each applies from its own e7; the rule's
                                                 epoch is compared at lookup
Two broadcasts back to back                      applied in commit order, each a full
                                                 commit of its own
Ring read and counter increment in one cycle     the read returns the value before the
                                                 increment; the increment is kept
Counter clear and increment in one cycle         the increment is kept
Denial when the log is full                      counted, not logged; sets ``lost``
Denial and LOG_FREE of an entry in one cycle     the freed entry takes the denial; no loss
Loss and LOG_FREE bit 4 in one cycle             ``lost`` stays 1
Loss and LOG_STATUS read in one cycle            the read returns the value before the
                                                 loss; the loss stays unread, so a later
                                                 LOG_FREE bit 4 leaves ``lost`` at 1
LOG_STATUS read and LOG_FREE in one cycle        cannot meet: the ring has one access in
                                                 flight
Commit during the table clear                    held until the tables are ready
Commit outstanding at a core reset               cancelled, STATUS[2] set
Read waiting across a core reset                 answered with the error bit
Several ways hit                                 rights and egress ANDed, MULTI counted
================================================ ==========================================

10. Test
========

``test_mode`` at 1 selects ``scan_clk<g>`` for every register of scan group
``g``. Groups 0 to 3 are ports ``2g`` and ``2g+1``, and group 4 is the rest of
the top. With ``scan_en`` at 1 the registers shift on the rising edge of their
shift clock. The shift clocks rise 2 ns apart in group order within each
10 ns period. Chain ``4g + k`` (k = 0 to 3) runs from ``scan_in[4g+k]``
through chain k of port ``2g`` and then of port ``2g+1`` to ``scan_out[4g+k]``.
Chains 16 to 19 hold the top's own registers. No chain crosses between
groups. The chain order is delivered with the netlists.
