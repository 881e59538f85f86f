..
   ----------------------------------------------------------------------------
   signoff-r10.rst    Whole sign-off of run R10
   ----------------------------------------------------------------------------

============================
Whole sign-off of run R10
============================

1. Run
======

The whole sign-off ran with ``--record`` on the routed block of run R10,
from an export of commit 935ac36. The layout was built from commit
66876ea, and the commits between the two touch only the hand-off script,
the ECO recipes and documents. The run took 32 minutes and ended with
``SIGNOFF PASS``. Its 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge.

::

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  slack        39 of 39 items passed, 182 s
   PASS  gatesim      16 of 16 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 399 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  lvs          13 of 13 items passed, 807 s
   PASS  drc          3 of 3 items passed, 1915 s
   SIGNOFF PASS isaba_xcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check, which failed on run R9, passes. Run R10 is built from the
committed RTL, and the units that synthesis retimes are listed for it in
the sign-off configuration.

2. Figures
==========

The recorded figures are in ``runs/signoff.csv``. The main ones are given
below against their targets, with those of run R9.

==============================  ============  ============  ==================
Figure                          R9            R10           Target
==============================  ============  ============  ==================
Setup slack, worst case         +0.437 ns     +0.407 ns     at least 0
Hold slack, worst case          +0.090 ns     +0.091 ns     at least 0
Clock period                    7.2727 ns     7.2727 ns     137.5 MHz
Cells after synthesis           14,464        14,025
Cell area                       499,913 um2   488,656 um2
Utilization of the L core       52.1%         51.7%         52%
Power, workload                 35.0 mW       33.7 mW
Static IR drop, worst rail      not kept      0.071%        at most 3%
Mutants caught                  not kept      90%           at least 85%
Worst request service           33 cycles     33 cycles     at most 48
Reload of 4,032 connections     383.8 us      383.8 us      at most 1,500 us
DRC, LVS, antenna, routing      clean         clean         clean
==============================  ============  ============  ==================

The supply via stacks of run R10 have four columns of cuts instead of ten,
and the IR drop of 0.85 mV on VDD shows that they cost nothing that
matters.

3. Own checks
=============

The own checks of ``make signoff`` were run on the same layout. The clock,
hold buffer, floorplan and overflow checks passed. The four-state reset
check passed with no unknown control output. The scan shift check first
failed before simulation, on all eight chains.

::

   FAIL: chain 0: breaks after 730 flip-flops at net \u_req_queue.g_entry[15].held[27]
   FAIL: chain 6: breaks after 115 flip-flops at net \u_page_flip.u_request_sync.q
   FAIL: chain 7: breaks after 254 flip-flops at net \u_ring_reset.second_stage

Since run R7 each chain leaves its last flip-flop through an AND gate that
scan_en opens, and the trace followed only buffers and inverters. It now
also follows an AND gate whose other input carries scan_en through
buffers and inverter pairs, as the floorplan check does. The check then
passed on the routed and the placed netlist of run R10.

=====  ========  ===========  ===============  =============  =========
Chain  Clock     Flip-flops   Bits compared    Wrong bits     Unknown
=====  ========  ===========  ===============  =============  =========
0-5    core_clk  730 each     129 each         0              0
6      fab_clk   115          744              0              0
7      ring_clk  254          605              0              0
=====  ========  ===========  ===============  =============  =========

The routed netlist was then given with the second input of chain 3's
gate moved to another net, and the trace failed at that chain's last
flip-flop. ``make scan-flush-fault`` still caught 3 of 3 deliberate bugs.

4. Open items
=============

Every check of ``make signoff`` on the base passed on run R10. The ECO
was built again on run R10, and its own sign-off has not yet been run on
it. The long core_clk tree is described in the record of run R10.
