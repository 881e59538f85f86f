..
   ----------------------------------------------------------------------------
   place-p1.rst    First placement of the full RTL, with setup repair
   ----------------------------------------------------------------------------

===========================================
Runs P0 and P1: first placement of the RTL
===========================================

1. Runs
=======

Both runs placed the RTL of commit 8f4336a through ``make place`` at the slow
corner, with scan flip-flops and clock gates in place, the derates of 5%, the
specification's setup uncertainty and ideal clocks. The outline was 2,000 by
1,632.96 um with the notch from (999.84, 816.48) to the lower right corner.
Run P0 legalized and repaired slew, capacitance and fanout only. Run P1, the
committed flow, adds setup repair after the first legalization.

2. Cause
========

Run P0 missed core_clk by 3.28 ns. The 20 worst endpoints were all
``u_cmd_gen.cmd_data`` registers, started by the ``cmd_ready`` input, which
arrives 4.0 ns after the clock. The RTL sends ``cmd_ready`` through the
command store's pop, the next head and the output choice into the
``cmd_data`` registers, 18 levels of logic in 2.6 ns. The plan allowed
3.05 ns inside the block and outputs straight from flip-flops, which holds,
but the logic behind ``cmd_ready`` is longer than its share. The report lines
of run P0 are given below.

::

   Startpoint: cmd_ready (input port clocked by core_clk)
   Endpoint: u_cmd_gen.cmd_data[11]$_DFFE_PP0P_
      4.000    4.000 v input external delay
      0.687    8.297 v _16632_/Y (sg13g2_nand4_1)
      0.676    8.973 ^ _16649_/Y (sg13g2_nor3_1)
     -2.780   slack (VIOLATED)

3. Fix
======

Setup repair after the first legalization resized 3,613 cells, rebuilt 561
cones and inserted 2,285 buffers, and brought core_clk to +0.005 ns at an
area cost of 2.8%. The repaired netlist, scan chains included, was proved
equal to the RTL. The paths that remain within 0.5 ns of the period are 36,
and they fall in the units below.

=====================================  =========  =================
Start and end unit                     Endpoints  Worst slack (ns)
=====================================  =========  =================
``cmd_ready`` to ``u_cmd_gen``         77         +0.005
``req_data`` to ``u_req_queue``        48         +1.02
``u_row_map`` read to its capture      28         +0.79
``u_map_sel`` read to its capture      28         +1.20
=====================================  =========  =================

The ``cmd_ready`` path is met only by repair and has no margin for the clock
tree, which moves the port budget to the mean clock arrival. The RTL should
register ``cmd_ready`` or prefetch the next command word, so that
``cmd_ready`` selects between two registered words in one level of logic.

4. Figures
==========

The table below compares the two runs.

==========================  ============  ============
Figure                      P0            P1
==========================  ============  ============
Setup WNS, core_clk (ns)    -3.283        +0.005
Setup TNS (ns)              -96.334       0.000
Hold WNS, ideal clock (ns)  -0.643        -0.643
Standard cell area (um2)    395,305       406,521
Utilization of the L        49.5%         50.0%
Flow checks                 clean         clean
Floorplan check             not run       pass
Equivalence with the RTL    not run       proved
Early sign-off              not run       passed (partial)
==========================  ============  ============

5. Not checked
==============

Hold was not repaired: its worst endpoints are the byte masks of
``u_map_sel``, whose hold requirement against an ideal clock is 0.96 ns, and
these wait for the clock tree and repair with a hold margin at both corners.
The fab_clk and ring_clk paths met with 2.8 ns and 19 ns to spare. No global
route was run, so routing overflow and the channel mouths are not known yet.
The early sign-off ran with a configuration of the flow's own, because the
project's sign-off configuration did not exist yet.

The flow's own checks were seen to fail on bad input. With an added bound
from ring_clk to fab_clk, which the RTL never crosses, the placement stage
stopped with "exception matches no path". The placed DEF with ``req_valid``
moved 500 um into the die failed the floorplan check.
