..
   ----------------------------------------------------------------------------
   layout-r10.rst    Global route overflow and run R10
   ----------------------------------------------------------------------------

=========================================
Run R10: global routing without overflow
=========================================

1. Runs
=======

Run R9 ended global routing with three tracks over their share on two
gcell edges, although the detailed router left no marker. Four trial
runs (O1 to O4) and run R10 followed. All of them were built from
synthesis to the final extraction on the RTL of commit 6b53fa2, which
holds the recoloring engine without its row-indexed copy of plane a. Run
R9 had been built on the RTL of commit 54f7d84, before that change, so
its netlist has 14,474 cells after synthesis against 14,035 now.

The trials ran with four threads, and run R10 with eight from commit
66876ea. Run O3 and run R10 have the same settings and gave the same DEF,
so the thread count does not move the results.

2. Cause
========

The congestion report of run R9 named two upright edges, each under a
TopMetal1 strap. The straps of one supply stand at x = 25.28 + n * 60 um,
and the edges at x = 561.6 and 741.6 um.

::

   violation type: Vertical congestion
        comment: capacity:5 usage:7 congestion:2
        bbox = (741.6000, 1526.4000) - (748.8000, 1533.6000) on Layer -
   Metal2          143502         49961           34.82%             0 /  2 /  3

Each strap meets the Metal1 rails of its own supply, every other row,
through a stack of via arrays of one row and ten columns. Their Metal2
and Metal4 landings are 4 um wide and stand 7.56 um apart, so about eight
upright tracks under each strap are closed along its whole length.

3. Fix
======

The power grid now joins rails and straps with at most four columns of
cuts, which keeps the landings about 1.5 um wide. That alone ended the
upright overflow (run O1). What was left was one track over on two
Metal3 edges in the engine band, just below the east end of the row
bitmap, at about (830, 1515) um. Global routing holds back 0.50 of
Metal3 now instead of 0.55. The detailed router had routed that area
without a marker in every run since R8, so it has room for the extra
wires.

The trials are given below with their change and their result.

=====  ===========================================  =======================
Run    Change against run R9's flow                 Global route end
=====  ===========================================  =======================
O1     four columns of cuts in the supply stacks    2 tracks on 2 Metal3
                                                    edges in the engine band
O2     two columns of cuts                          2 tracks on 2 Metal3
                                                    edges, setup +0.102 ns
O3     four columns and a Metal3 share of 0.50      no overflow
O4     four columns and a 100 um gap between the    19 tracks on 19 edges,
       bitmaps                                      hold buffers 8.12%
=====  ===========================================  =======================

Run O3 was taken as run R10. The router's last round in run O3 cleared
17 tracks without printing an overflow line, and the own overflow check,
which read the last such line, failed it. The check now reads the Total
row of the router's final congestion report.

4. Figures
==========

The table below gives the layout tool's extracted figures of run R9 and
run R10, and the own checks.

==================================  ===========  ===========
Figure                              R9           R10
==================================  ===========  ===========
Setup WNS, func, slow (ns)          +0.292       +0.326
Setup WNS, func, fast (ns)          +1.890       +1.879
Hold WNS, func, slow (ns)           +0.172       +0.165
Hold WNS, func, fast (ns)           +0.091       +0.094
Setup WNS, shift, slow (ns)         +2.474       +2.333
Hold WNS, shift, fast (ns)          +0.091       +0.094
Setup and hold TNS (ns)             0            0
Global route overflow (tracks)      3            0
Router markers, antenna faults      0, 0         0, 0
Cell area, no fill (um2)            499,777      488,585
Hold buffer area (share)            7.39%        7.39%
Utilization of the L core           52.1%        51.7%
core_clk latency after the tree     4.41 to      5.12 to
                                    4.56 ns      5.23 ns
==================================  ===========  ===========

5. Clock tree latency
=====================

The core_clk tree grew from 3.06 to 3.16 ns in run R4 to 4.41 to
4.56 ns in run R9 and 5.12 to 5.23 ns in run R10, and from 20 to 23
levels to 23 to 28. Run O4, whose placement differs, got 4.34 to 4.53 ns
from the same script, so with this script the latency moves with the
placement from run to run.

The tree starts at the core_clk pin on the west edge at (0, 1271) um
and runs a trunk of single-strength buffers east to (926, 801) um, then
to its first branch at (874, 1187) um. From there the branches go back
west. The registers of the page-1 stack at about (223, 620) um, 700 um
from the pin, are reached after 24 levels and 2,917 um of wire, and
branches nearer the middle are padded with five to seven buffers at one
spot to match them. The skew and the clock pin slew stay within their
limits.

The tree script asks for a tree cell at least every 160 um, and the
tree builder warns that it cannot keep that distance. The clock tree
stage of run R10 was run once more in a separate folder from the same
placed database, without that distance. The results are given below.

==================================  ==============  ==============
Figure after the tree stage         R10             Without the
                                                    160 um distance
==================================  ==============  ==============
core_clk latency                    5.12 to 5.23    1.30 to 1.43
                                    ns              ns
core_clk levels                     23 to 28        5 to 6
fab_clk latency                     1.16 to 1.17    0.62 to 0.67
                                    ns              ns
Setup WNS, func, slow (ns)          +0.023          +0.631
Hold WNS, func, fast (ns)           +0.100          +0.100
Hold buffers inserted               2,134           1,687
==================================  ==============  ==============

6. Open items
=============

The long core_clk tree stays in run R10. The fix is to drop the distance
between tree cells, but it changes the base after its whole sign-off and
after the ECO was built on it, so it waits for the next base. That base
must then be routed, and the clock pin slew of the long runs from the
west pin checked, before it replaces run R10.
