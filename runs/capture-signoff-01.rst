.. ===========================================================================
.. capture-signoff-01.rst : the capture mode brought to sign-off, b8
.. ===========================================================================

=========================================================
capture-signoff-01: capture mode at both levels, b8
=========================================================

1. Runs
=======

The capture mode was added to both levels' sign-off configurations
(``constraints/rif_port_capture.sdc``, ``constraints/wagga_rif_capture.sdc``)
and first timed on the release 1.0 layouts of build r4, then on build b8 as
the flow changed. Each fault below was found by ``signoff run --only
timing`` and fixed at its cause before the next run.

2. Faults and fixes
===================

2.1 Partition: reset gate against two budgets
---------------------------------------------

The first partition run failed output setup in capture by 8.07 ps at SS::

  fail output_setup/capture/SS: -8.0663 ns (at least 0), rst_n to ev_valid

``rst_n`` reaches ``hdr_ready``, ``vrd_valid``, ``cpl_valid`` and
``ev_valid`` through the reset gate alone. Its input budget (8.8 ns, the
strip's registers at 8 ns seen from pair 0) and the outputs' budgets (2 ns
to the tester's strobe, or 8.8 ns to the strip) both count from the pair's
own edge, which no combinational arc can meet. The arc is a path from the
strip's ``scan_clk4`` back to ``scan_clk4`` or to the tester, so the
partition leaves it to the top, which times it through the partition's
timing model (false path in the partition's capture constraints).

2.2 scan_en counted from the reference register
-----------------------------------------------

``scan_en`` first took its input delay from the reference register of
``scan_clk4`` at the top (0.61 ns at SS) and the bound ignored clock
latency, which left the bound about 250 ps optimistic against a tester
that places its change by its own edge. Both levels now count ``scan_en``
from the edge at the pin, with no reference register. At the partition its
hold side counts from 2 ns after the pair's edge, the earliest change that
the top's bound allows, since a 0 ps minimum against the pin would have
asked for the whole clock latency in hold buffers.

2.3 Top: budget reference of pairs 1 to 3
-----------------------------------------

With only pair 0's six gated outputs excluded, the top's sign-off failed
the port budgets of pairs 1 to 3::

  fail input_delay/capture: cpl2_ready, cpl3_ready, cpl4_ready and 987 more:
    [1.402, 1.402] ns against the mean clock arrival at SS (min at most 2, max at least 2)
  fail output_delay/capture: cpl2_data[0], cpl2_data[10], cpl2_data[11] and 1611 more:
    [0.5978, 2.598] ns against the mean clock arrival at SS (min at most 0, max at least 2)

The 18 gated outputs of pairs 1 to 3 are launched in capture by the
slices' port reset registers on ``scan_clk4`` (+619 ps of setup at SS from
``u_slice2.port_rst_n`` to ``hdr2_ready``). Sign-off counts a clock's port
budgets from the mean arrival at the registers on its ports' paths, and
these were the only registers on the paths of ``scan_clk1`` to
``scan_clk3`` at the top, so it took the strip's reference register
(0.598 ns) for every port of pairs 1 to 3, whose budgets count from the
pairs' own registers. The capture constraints now leave every path from
``scan_clk4`` to a gated output untimed, as shift does, and the own flat
timing check times the 18 outputs of pairs 1 to 3 from ``scan_clk4`` in
capture at SS and FF.

2.4 Top: scan hop as the only path of a clock
---------------------------------------------

The same run failed the exceptions check::

  fail blanket: scan_clk0 setup in capture, scan_clk0 hold in capture,
    scan_clk1 setup in capture and 5 more: exceptions leave no path inside
    the clock timed against it

At the top the only path inside ``scan_clk0`` to ``scan_clk3`` is the scan
hop between the two partitions of a pair, which the plan made false in
capture as in ``func``. The hop is now timed in capture as in shift. It
carries nothing while ``scan_en`` is 0, and with the shift waveforms its
timing is that of shift.

3. Result
=========

The capture figures of both levels' sign-off runs on build b8 (commit
9d37291; the partition's whole run, the top's run without the DRC deck)
and the own flat check on the same layouts are given in the following
table, in ps. The release run release-1.1 repeats them from a clean
checkout. The partition's figures that involve SRAM arcs are estimates.

====================== ========= ========= ========= ========= ========= =========
Level                  Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====================== ========= ========= ========= ========= ========= =========
``rif_port``           +321.4    +503.0    +605.9    +25.3     +14.9     +6.2
``wagga_rif``          +632.9    +963.4    +994.9    +23.9     +14.9     +5.1
flat, both levels      +650.7              +994.6    +24.5               +6.0
====================== ========= ========= ========= ========= ========= =========

Capture's worst paths are those of shift, because ``scan_en`` is free in
capture and every scan input stays timed with the shift waveforms. Its own
paths have more margin: ``rst_n`` into the broadcast receiver is the
partition's worst capture setup (+321.4 ps at SS against the 8.8 ns budget),
the strip's broadcast into pair 0 the top's (+632.9 ps, 2 ns between the
groups), and the strip's paths to the gated outputs of pairs 1 to 3 read
+619.2 ps at SS before they left sign-off. The ``scan_en`` bound holds with
7.28 ns to spare at SS and 8.47 ns at FF in the own flat check (worst end
``u_port7/in_header[111]`` SE), and its hold side with 1.42 ns at SS.
The equivalence run with ``test_mode`` 1 and ``scan_en`` 0 proved the
partition in 4 s. The top's proof, with the partition as a black box,
proved in 87 s on the release 1.0 netlist and found no answer in 900 s on
build b8, nor in 1,800 s. The synthesis stages that guide it instantiate
the partition without defining it, so the checker had left them out and
searched for a relation between the registers alone. With the reference's
black box definitions added to each stage, the top proved in 13.7 s on b8.

4. Not checked
==============

The partition's and the top's capture timing models do not carry the
``scan_en`` bound, which the timer that writes them leaves out, so the
bound is signed off on the layouts alone. The capture cycle's coverage
(what a stuck-at pattern detects) was not measured.
