..
   ----------------------------------------------------------------------------
   layout-r3.rst    Global routing shares and the first routed block
   ----------------------------------------------------------------------------

=====================================================
Runs R2 and R3: global routing shares and first block
=====================================================

1. Runs
=======

Runs R2 and R3 built the RTL of commit b0f9f15 (queue depth 48, registered
``cmd_ready`` choice) from synthesis, with the page-1 stack 80 um from the
notch edge. The outline was still sized for the estimated 450,000 um2 of
cells. The strip beside the notch no longer overflowed. Setup after the tree
was +0.572 ns at the slow corner, so the ``cmd_ready`` change removed the
only setup miss.

2. Global routing
=================

Global routing ends in two steps: a route, repair on its estimates and a
second whole route. Every try of run R2 changed only the capacity held back
by layer. The table below gives the overflow that the second route ended
with.

==============================================  ======================
Shares held back (Metal2 to TopMetal1)          Overflow, gcell edges
==============================================  ======================
0.65, 0.50, 0.15, 0.15, 0.15                    2
0.55, 0.50, 0.10, 0.15, 0.15                    1
0.55, 0.45, 0.10, 0.15, 0.15, 100 rounds        21
0.50, 0.40, 0.10, 0.10, 0.10                    1
0.50, 0.40, 0.10, 0.10, 0.10, density blockage  4
0.50, 0.30, 0.10, 0.05, 0.10                    95
0.65, 0.55, 0.10, 0.00, 0.10 (run R3)           1
0.65, 0.55, 0.00, 0.00, 0.10                    2
==============================================  ======================

The edges left over were of two kinds. Vertical ones lie under the
TopMetal1 straps (x of 560 and 920 um), where the stacked vias from the
Metal1 rails to TopMetal1 take the vertical tracks of Metal2 and Metal4.
Horizontal ones lie in the engine band where the two bitmaps meet (x near
820 to 860 um, y near 1,460 um), which the router called the tightest area
at 98 to 103% of what detailed routing can fill. The search reads both
bitmaps, so its logic gathers there. A partial placement blockage of 40%
over that spot only moved the peak about 115 um west and cost 0.38 ns of
setup, and was dropped. Lower shares made the overflow worse, not better.

Run R3 kept the shares of 0.65 and 0.55 on Metal2 and Metal3 and none on
Metal5, and ended with one gcell edge one track over its share, which the
router reported as having free tracks.

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks;
   all have free tracks.

The overflow check therefore runs with the other own checks rather than
stopping the flow, and it fails ``make signoff`` while the overflow stays.
The remedy lies in the grid or the floorplan: straps joined to the rails
through Metal5 rather than in one stack, or a taller engine band.

3. Figures
==========

Detailed routing of run R3 ended with no router markers and no antenna
violations. The figures below come from the layout tool's extraction.

==============================  ==============  ==============
Figure                          Slow            Fast
==============================  ==============  ==============
Setup WNS, functional           +0.446 ns       +2.097 ns
Hold WNS, functional            +0.185 ns       +0.100 ns
Setup WNS, scan shift           +2.219 ns       +5.154 ns
Hold WNS, scan shift            +0.185 ns       +0.100 ns
==============================  ==============  ==============

The cell area without fill came to 493,883 um2, of which 2,698 hold
buffers took 35,223 um2 (7.1%). Cells and macros filled 53.6% of the
L core, against the 52% target, and the outline was sized from this area
for run R4. Every clock pin stayed under 0.26 ns of slew at the slow corner.
