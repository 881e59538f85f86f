..
   ----------------------------------------------------------------------------
   layout-r1.rst    First pass from the clock tree to the GDS
   ----------------------------------------------------------------------------

=============================================
Run R1: first pass from the clock tree to GDS
=============================================

1. Run
======

Run R1 took the placed database of the RTL before the queue depth of 48
and the ``cmd_ready`` change (commit 54c7002, outline 2,000 by 1,632.96 um)
through the new clock tree, global routing and detailed routing stages. Each
stage timed the slow and fast corners in both modes as four scenes.

2. Clock tree
=============

The three trees were built with leaf clusters of eight and a skew bound of
150 ps. The tree builder hung the ten SRAM clock pins on the register tree,
within 50 ps of the registers' mean latency. The figures are given below.

=========  =====  =======  ================  ========  ===============
Clock      Sinks  Buffers  Latency (ns)      Skew      Slew at a sink
=========  =====  =======  ================  ========  ===============
core_clk   3,955  841      2.86 to 3.04      181 ps    175 ps
fab_clk    121    47       0.89 to 0.91      21 ps     49 ps
ring_clk   252    43       0.67              6 ps      84 ps
=========  =====  =======  ================  ========  ===============

Setup missed by 0.123 ns (TNS 2.06 ns) on the ``cmd_ready`` paths into
``u_cmd_gen``, which placement had met with ideal clocks. The RTL
change that lets ``cmd_ready`` choose between two registered words was
already on its way and was not worked around. Hold met after repair with a
0.1 ns margin (+0.124 ns slow, +0.100 ns fast). The SRAMs' hold times are
near 1 ns at the slow corner, so every SRAM input took delay cells, and
hold buffers came to 1,921 cells and 6.1% of the cell area.

3. Global routing
=================

The first global route ended with 12 tracks of overflow on 12 gcell edges,
all in the strip between the page-1 stack and the notch edge, at y 554 to
576 um. The congestion report lines name the map bus and the page-1 read
nets.

::

   violation type: Vertical congestion
     srcs: net:fab_map[79] net:net3170 net:net3171 net:net3175 ...
     comment: capacity:12 usage:13 congestion:1
     bbox = (957.6000, 554.4000) - (964.8000, 568.8000)

The page-1 stack stood one halo (40 um) from the notch edge. The map bus
runs down that strip to its pins on the notch's inner side while the page-1
read data runs up it to ``fabric_read`` at the inner corner, and the strip
has no rows, so all of it is wire. Lower capacity cuts on the strip's
layers alone (region adjustments of 0.15 and 0.05) did not help, and the
detailed router pointed at the same place.

::

   [INFO DRT-9984] Why: new starts and the exact solver did not open the
   last knots. Cure: fewer wires over blocks (most over u_page1_2.u_macro)

The fix was to stand the page-1 stack 80 um from the notch edge
(``notch_gap`` in the settings), which took effect from run R2.

4. Detailed routing and extraction
==================================

Detailed routing, antenna repair and fill ended with no router markers and
no antenna violations. On the layout tool's extracted wires hold then
missed where the estimates had met it, as shown below.

===================================================  ========  =========
Worst hold path                                      Corner    Slack
===================================================  ========  =========
``u_page0_2.macro_wdata[22]`` to ``u_page0_2`` SRAM  slow      -0.077 ns
``scan_in[4]`` to ``u_cmd_gen.g_entry[19].held[16]``  fast      -0.038 ns
===================================================  ========  =========

Repair on extracted wires (``repair_routed_timing`` with the 0.1 ns hold
margin, routing each round again) was added to the routing stage, and the
next route inserted 72 hold buffers and ended with no markers.
