..
   ----------------------------------------------------------------------------
   lp-layouts.rst    Layouts of the low-power stepping
   ----------------------------------------------------------------------------

===================================================
Runs LP1 and LP2: layouts of the low-power stepping
===================================================

1. Runs
=======

Each run lays out the low-power RTL (the released RTL with the fix's patch
and the low-power patch) anew with ``make lp``: synthesis at 137.5 MHz, the
base's floorplan, placement, clock trees, routing and repair with the
stepping's settings (``flow/lp.tcl``, 60 ps of hold uncertainty in the
flow), and two rounds of the second stepping's ECO script. Both ran at four
threads in ``build/lp``, kept the outline, pins and pin order of the fixed
stepping, and routed with no DRC marker, no antenna violation and no
global route overflow. The table below gives the worst setup slack at the
slow corner after each stage and the worst hold slack after the ECO, from
the project's own timing.

======  =========  =========  =========  =========  =========  =========  ====================================
Run     Place      Tree       Global     Routed     ECO        Hold       Change
                              route
======  =========  =========  =========  =========  =========  =========  ====================================
LP1     +0.771     +0.541     +0.602     +0.568     +0.505     +0.067     first draft of the patch, base flow
LP2     +0.877     +0.708     +0.865     +0.777     +0.630     +0.075     held page read enables, leaf buffers
                                                                          of sg13g2_buf_4 and sg13g2_buf_8,
                                                                          ECO leaf delay asked at 0.18 ns
======  =========  =========  =========  =========  =========  =========  ====================================

2. LP1: the first draft
=======================

LP1 met timing with room at every stage, and the sign-off command's slack,
electrical and frozen checks passed (setup +0.645 ns, hold +0.078 ns). Its
power in the workload came to 11.551 mW against F1's 34.407 mW (run LP0).
The project's clock check failed on core_clk: the flip-flops spread from
1.339 to 1.729 ns at the slow corner, 0.390 ns against the Isaba-XCS
Specification's 0.2 ns.

The tree builder balances the branches behind a gate against the free
ones, but it placed the new gates' clock pins between 0.49 and 1.22 ns and
built three to five levels below them, so the 22 new gated groups arrived
from 1.52 to 1.73 ns while most free leaves arrived from 1.45 to 1.65 ns.
The 13 flip-flops under 1.5 ns hung on seven leaves, the earliest at
1.339 ns. The latest were the working map's write data registers behind
their gate.

::

   u_map_sel.u_data_gate.u_cell/CLK     0.753   gate clock pin
   128 sinks, three levels below         1.657 to 1.729
   u_cmd_gen.cmd_data[4]/CLK             1.339   earliest free leaf

The instance report of LP1 showed where the clock power stood. The
core_clk tree's 35 leaf buffers of sg13g2_buf_16 took 0.856 mW, 24 uW each,
against about 4 uW for a leaf of sg13g2_buf_4, though a leaf drives at most
eight sinks. The gated registers were late, so the SRAM input paths had
more hold: 337 of them were negative at the slow corner after the tree
(worst -0.135 ns), against 557 (worst -0.256 ns) in the base's R11.

3. LP2: held read enables and smaller leaves
============================================

LP2 changes three things. The page read enables are held over one edge in
a register without reset (the Isaba-XCS Specification, section 14.5), so
that a fabric reset moves no macro pin between edges, which the design
review found in LP1's draft. The tree builder takes its leaf buffers from
sg13g2_buf_4 and sg13g2_buf_8 alone (``clock_leaf_cells`` in the stepping's
settings). The ECO rounds are asked to delay any core_clk leaf whose
earliest flip-flop lies more than 0.18 ns before the latest one, as for the
speed grade, and the ECO script now puts such a delay in front of a clock
gate's clock pin where a gate drives the early flip-flops.

With the smaller leaves the tree came out shallower and even: the
core_clk flip-flops spread from 1.393 to 1.560 ns (0.167 ns), and no leaf
needed a delay in the ECO. The clock buffers' power fell from 3.485 to
3.272 mW, and the whole came to 11.322 mW.

=======================  ===========  ===========  ===========
Figure                   F1           LP1          LP2
=======================  ===========  ===========  ===========
core_clk flip-flops      1.351 to     1.339 to     1.393 to
at slow                  1.484 ns     1.729 ns     1.560 ns
core_clk skew            0.133 ns     0.390 ns     0.167 ns
SRAM lead, core_clk      0.622 ns     0.778 ns     0.646 ns
Clock buffers, power     6.206 mW     3.485 mW     3.272 mW
Power in the workload    34.407 mW    11.551 mW    11.322 mW
Hold cells, share        4.50%        4.59%        4.98%
=======================  ===========  ===========  ===========

4. SRAM input hold
==================

The SRAM input class holds the paths from the wrappers' input registers to
the macros' pins, which need about 0.88 ns of hold at the slow corner. The
macros' clock pins lead the flip-flops by about 0.6 ns to give these paths
their margin. A gated input register is clocked later than a free one by
the gate and its branch unless the tree balances them. In LP1 the gated
registers were late by 0.1 to 0.3 ns, which took 220 SRAM input ends out of
the negative set after the tree, but at the price of the skew target. In
LP2 the tree balances them, the class returned to the base's count (541
negative at slow after the tree, worst -0.235 ns), and hold repair added
the cells that any layout at 60 ps of hold uncertainty needs: 4.98% of the
cell area, against 4.50% for F1, which was repaired at 40 ps in the flow and
at 60 ps in its ECO, and 5.13% for the speed grade. The share stays under
the 8% limit, and no SRAM lead beyond the specification's 0.6 ns was tried.

5. LP2 against F1
=================

The power of LP2 in the workload, from the sign-off command's instance
report split by ``scripts/power_breakdown.py``, is given in the table
below against run LP0 (F1) by class, and in the one after it by unit for
the flip-flops.

=======================  ===========  ===========
Class                    F1, mW       LP2, mW
=======================  ===========  ===========
SRAM macros              15.103       1.868
Flip-flops               11.327       4.770
Clock buffers            6.206        3.272
Combinational            1.396        1.154
Clock gates              0.164        0.234
Hold buffers             0.210        0.024
Total                    34.407       11.322
=======================  ===========  ===========

=====================  ===========  ===========
Flip-flops of          F1, mW       LP2, mW
=====================  ===========  ===========
u_row_map              1.331        0.399
u_col_map              1.304        0.390
u_map_sel              1.265        0.145
u_map_vld              0.361        0.067
u_sched_ctrl           1.203        0.251
six page wrappers      2.536        0.207
u_cfg_sync             0.951        0.950
u_cmd_gen              0.917        0.911
u_req_queue            0.402        0.400
u_fabric_read          0.370        0.369
other units            0.689        0.683
=====================  ===========  ===========

The page macros fell from 12.24 to 0.14 mW, since no page is valid until
the reload's flip near the workload's end. The bitmaps still read and
write on most cycles of a search, so their capture and address registers
keep about 0.4 mW each. The other figures of the two layouts are given in
the table below, from the whole sign-off runs and the project's own
checks.

================================  ===============  ===============
Figure                            F1               LP2
================================  ===============  ===============
Setup slack, slow, sign-off       +0.959 ns        +0.846 ns
Setup TNS                         0                0
Hold slack, sign-off              +0.081 ns        +0.081 ns
Cell area                         478,459 um2      485,405 um2
Utilization of the L              51.3%            51.6%
Hold cells, share of cell area    4.50%            4.98%
core_clk insertion at slow        1.351 to         1.393 to
                                  1.484 ns         1.560 ns
core_clk skew at slow             0.133 ns         0.167 ns
Wire length                       2.032 m          1.994 m
Router DRC markers                0                0
================================  ===============  ===============

6. What was not checked
=======================

The power is the workload's, in which the fabric reads no valid page for
most of the run, so the active page's reads in service, about 6.1 mW by
F1's report, are not in the figure. No SRAM lead other than the
specification's 0.6 ns was tried for the SRAM input hold class. The
project's own sequential proof of the layout against the low-power RTL
ended without a verdict (the Isaba-XCS Verification Plan, section 12).
