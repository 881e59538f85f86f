..
   ----------------------------------------------------------------------------
   signoff-r9.rst    Whole sign-off of run R9
   ----------------------------------------------------------------------------

===========================
Whole sign-off of run R9
===========================

1. Run
======

The whole sign-off ran on the routed block of run R9 (RTL of commit
54f7d84, flow of commit a37c145) with ``--record`` and took 37 minutes. It
ended with ``SIGNOFF FAIL``: 28 checks passed and only rtl failed.

::

   PASS  gatesim      16 of 16 items passed, 1059 s
   FAIL  rtl          5 of 6 items passed, 1066 s
     fail registers: 426 of 4685 registers' next states differ from the RTL:
     u_cmd_gen.cmd_data[23], u_cmd_gen.cmd_data[24], ... and 421 more
   PASS  power        5 of 5 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 2199 s
   SIGNOFF FAIL isaba_xcs (not signed off): 28 passed; failed: rtl

2. Figures
==========

The recorded figures are in ``runs/signoff.csv``. The main ones are given
below against their targets.

==============================  ==============  =======================
Figure                          Measured        Target
==============================  ==============  =======================
Setup slack, worst case         +0.437 ns       at least 0
Hold slack, worst case          +0.090 ns       at least 0
Clock period                    7.2727 ns       137.5 MHz
Die (bounding box)              3.372 mm2       2,000 by 1,685.88 um
Cell area                       499,913 um2
Utilization of the L core       52.1%           52%
Power, workload                 35.0 mW
Worst request service           33 cycles       at most 48
Reload of 4,032 connections     383.8 us        at most 1,500 us
DRC, LVS, antenna, routing      clean           clean
==============================  ==============  =======================

3. Open items
=============

The rtl check compares the routed netlist with the RTL register by
register. It fails on registers of ``u_cmd_gen``, ``u_recolor_engine``,
``u_map_vld`` and the page macros' write data, while equiv passes and
eqcheck proves the placed netlist of the same RTL equal to the RTL from
reset. Synthesis has used states or open reads that the register
comparison cannot follow. A ``[[retimed]]`` entry for these units, or RTL
without those open reads, would settle it. The block is not signed off
until then.

The own overflow check fails too: global routing of run R9 ends with three
tracks over their share on two gcell edges under the TopMetal1 straps,
which the detailed router routes clean.
