..
   ----------------------------------------------------------------------------
   power-lp0.rst    Fixed stepping's power by class and unit
   ----------------------------------------------------------------------------

=====================================================
Run LP0: where the fixed stepping's power goes
=====================================================

1. Run
======

Run LP0 measures the routed layout of the fixed stepping, run F1, with the
sign-off command's power check alone (``signoff run
signoff/isaba_xcs_fix.toml --only power``) on commit 6c8b0cb, and splits
its instance report by class, by unit and by clock branch with
``scripts/power_breakdown.py``. The script traces each flip-flop and clock
buffer up its clock net to a clock gate or a clock port, so that registers
on a free clock and registers behind a gate are counted apart. The power
check runs the bench's workload (``+test=workload``, 393.78 us at
137.5 MHz) in functional mode at the typical corner. The name LP0 is used
because P0 already names an early placement run.

The script was seen to fail on a report with a broken line
(``power_breakdown: FAIL, ... line 4 has 3 fields``, exit 1).

2. Results
==========

The check gives 34.407 mW, equal to the figure recorded for F1. The split
by class is given in the table below.

=======================  =========  ===========
Class                    Cells      Power, mW
=======================  =========  ===========
SRAM macros              10         15.103
Flip-flops               4,749      11.327
Clock buffers            997        6.206
Combinational            14,207     1.396
Hold buffers             864        0.210
Clock gates              79         0.164
Fill, tie and antenna    63,677     0.000
Total                               34.407
=======================  =========  ===========

The six page macros take 12.24 mW, 2.03 to 2.07 mW each, because port B of
every page macro is enabled and read on every fab_clk. The page that the
fabric does not use is read as often as the one that it does. In the
workload the fabric sees no valid page until the reload's flip near the
end of the run, so nearly all of these reads are of words that the fabric
discards. The bitmaps take 1.23 mW each, the working map 0.32 mW.

Flip-flops on the free core_clk cost 5.5 to 6.6 uW each, and those behind
the request queue's, command store's and engine's gates 0.03 to 0.45 uW.
The largest groups on the free clock are given in the table below.

==================  =============  =========  ===========  ==========
Unit                Registers      Count      Power, mW    uW each
==================  =============  =========  ===========  ==========
u_row_map           inputs, read   201        1.331        6.62
u_col_map           inputs, read   201        1.304        6.49
u_map_sel           inputs, read   203        1.265        6.23
u_sched_ctrl        all            213        1.203        5.65
u_cfg_sync          core side      139        0.799        5.75
six page wrappers   write port     6 x 73     2.536        5.79
u_map_vld           inputs, read   59         0.361        6.12
u_cmd_gen           free part      81         0.489        6.04
==================  =============  =========  ===========  ==========

The clock buffers on the free core_clk take 5.55 mW over 351 cells, while
the 561 buffers behind the 79 existing gates take 0.01 mW together. The
fab_clk tree takes 0.37 mW and the ring_clk tree 0.28 mW.

3. What follows
===============

Three measures follow from these figures, in the order of their weight.
Port B of a page macro reads only for the page that the fabric will use,
which removes about 6.1 mW in steady traffic and more in the workload.
The SRAM wrappers' address, data and mask registers load only with an
access and the read capture registers only after a read, behind clock
gates, which takes about 1,000 flip-flops off the free clock. The
scheduler's request, watchdog, completion and counter registers, 185 of its
213, go behind gates on their load enables. Gating also idles the clock
buffers below each gate.
