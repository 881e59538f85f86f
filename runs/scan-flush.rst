..
   ----------------------------------------------------------------------------
   scan-flush.rst    Scan shift simulation through every chain
   ----------------------------------------------------------------------------

==============================================
Run SF1: scan shift simulation of every chain
==============================================

1. Check
========

The sign-off command does not trace scan chains, so ``make scan-flush``
shifts a pattern through each of the eight chains of a gate-level netlist.
The chains are first traced in the netlist from ``scan_in[k]`` through the
scan data input (SCD) and Q of each scan flip-flop, across buffers and
inverters, to ``scan_out[k]``. The trace gives each chain's length, its
polarity and the clock port behind its flip-flops, and fails on a break, a
branch, a flip-flop reached twice, a chain on the wrong clock or a scan
flip-flop on no chain.

The bench ``tb_scan_flush`` then runs the netlist with the kit's cell and
SRAM models, without delays, from an unknown state. Scan mode and scan
enable are high, the three resets are released and every clock runs at
25 MHz. Each chain receives its own 16-bit maximal-length sequence for 128
cycles more than the longest chain, and every ``scan_out`` bit is sampled
before each rising edge. The check passes a chain only when the output
after exactly its traced length of shifts equals the pattern in the traced
polarity, with no unknown value, and when no other shift count matches.
A nonzero simulator exit, a log line that is not the bench's, a missing
chain or a crash fails the check.

2. Results
==========

The check was run on three netlists of the request queue at 32 entries: the
placed netlist, a netlist written after a clock-tree stage with setup and
hold repair run from the same placed database in a separate build folder,
and the routed netlist ``6_final.v`` with its fill and antenna cells. All
three gave the chains below, and every chain passed.

=====  ========  ===========  ===============  =============  =========
Chain  Clock     Flip-flops   Bits compared    Wrong bits     Unknown
=====  ========  ===========  ===============  =============  =========
0      core_clk  658          129              0              0
1      core_clk  657          130              0              0
2      core_clk  658          129              0              0
3      core_clk  657          130              0              0
4      core_clk  658          129              0              0
5      core_clk  657          130              0              0
6      fab_clk   115          672              0              0
7      ring_clk  252          535              0              0
=====  ========  ===========  ===============  =============  =========

The chains hold all 4,312 scan flip-flops, none is inverting, and each
output left the unknown state after exactly its chain's length of shifts.
The whole check took 6.3 s on the placed netlist (trace 2.1 s, simulation
about 4 s, comparison 0.3 s), 5.3 s on the netlist with clock trees and
5.5 s on the routed netlist, with two threads.

3. Deliberate bugs
==================

``make scan-flush-fault`` writes two broken copies of the netlist with the
script in ``tests/faults`` and runs the check on them. In the first copy the
scan input of the flip-flop after position 300 of chain 3 takes the Q of
the flip-flop before it, so one flip-flop drops out of the chain. In the
second, the scan enable of the flip-flop at position 300 is tied low, so it
loads functional data while the chain shifts. The trace cannot see the
second bug. The placed and the routed netlist gave the same failing lines,
which are given below.

::

   skip: FAIL: chain 3: net \u_req_queue.g_entry[6].held[23] branches to
         \u_req_queue.g_entry[3].held[23]$_DFF_PP0_, \u_req_queue.g_entry[7].held[23]$_DFF_PP0_
   skip: FAIL: 357 scan flip-flops lie on no chain, first \u_cmd_gen.cmd_valid$_DFFE_PP0P_
   skip_shift: FAIL: chain 3: 65 wrong bits, first after 657 shifts
   skip_shift: FAIL: chain 3: pattern appears after 656 shifts, chain has 657 flip-flops
   hold: FAIL: chain 3: 74 wrong bits, first after 657 shifts
   hold: FAIL: chain 3: pattern appears after no shift count, chain has 657 flip-flops
   scan-flush-fault: 3 of 3 deliberate bugs caught

The case ``skip_shift`` simulates the first copy against the trace of the
good netlist, which shows that the simulation finds a chain one flip-flop
short by itself. The failure paths of the check itself were also seen once
each on edited copies of a passing run's output. They are listed below.

=============================================  ===============================================
Input                                          Result
=============================================  ===============================================
simulator exit code 3                          FAIL: simulator exited with 3
an extra line in the simulation log            FAIL: simulation log line 4 not understood
chain 5 removed from the simulation log        FAIL: chain 5: no output in the simulation log
a netlist naming a cell with no model          FAIL: simulator exited with 1
=============================================  ===============================================

4. Limits of the check
======================

The simulation has no delays, so hold races inside a chain are left to the
shift-mode timing of the sign-off command. All three clock pins are driven
by one waveform, so a chain that crossed clocks would still shift here, and
only the trace's clock check finds it. Capture (scan enable low) and the
functional input of the scan multiplexer are not exercised, nor is the reset
path in scan mode beyond holding the resets released. The SRAM macros are
outside the chains and are not tested. The tracer follows only buffers,
delay cells, inverters, assignments and the AND gate that scan_en opens
at the end of each chain, so a chain that passes through any other cell
is reported as broken even if it shifts correctly. The results above
predate the request queue of 48 entries. The record of the whole sign-off
of run R10 gives the results on that layout, with 730 flip-flops in each
core_clk chain.
