..
   ----------------------------------------------------------------------------
   layout-r4.rst    Outline from the routed area, ports and loads
   ----------------------------------------------------------------------------

====================================================
Runs R4 to R6: outline, port buffers and load margin
====================================================

1. Runs
=======

Runs R4 to R6 built the RTL of commit 54f7d84 from synthesis to GDS. The
outline was sized for 494,000 um2 of standard cells, the routed area of run
R3 rounded up, so that cells and macros fill 52% of the L core. Each run was
judged by the sign-off command with slack, electrical and clocks only.

The outline that follows from that area is given below. Sign-off measures
utilization on the rectangular core, which includes the notch.

==================================  ==============================
Figure                              Value
==================================  ==============================
Bounding box                        2,000 by 1,685.88 um
Bounding box area                   3,371,760 um2
Notch                               from (999.84, 842.94) um to the
                                    lower right corner
L core area                         2,493,000 um2
Cells and macros (run R6)           496,284 and 799,886 um2
Utilization of the L core           52.0%
Utilization of the rectangular core about 39%
==================================  ==============================

2. Causes and fixes
===================

Run R4 met setup and hold, but the electrical check failed on ports that
met logic with no buffer between.

::

   FAIL  electrical   18 of 19 items passed, 98 s
     fail port_buffers: 28 ports meet logic with no buffer or pad between:
     fab_map[94], req_done_slot[2], req_done_slot[6], req_done_slot[7], ...

Placement now buffers every port that switches (63 inputs and 174
outputs). Run R5 then failed on one SRAM read output, which the layout
tool's nominal extraction had passed.

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
     worst u_map_sel.u_macro/A_DOUT[17] 66.96 fF (at most 64)

Sign-off extracts with the maximum RC, about 11% over nominal. Every
repair of load and slew after the tree now keeps 15% of the limit in hand,
and in run R6 that output drives a buffer at 13.7 fF. Run R6 passed all
three groups.

::

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        39 of 39 items passed, 98 s
   PASS  clocks       22 of 22 items passed, 180 s
   figures: period_ns=7.2727 setup_slack_ns=0.41169 hold_slack_ns=0.097636

3. Figures
==========

The table below gives the layout tool's extracted figures and the own
checks of the three runs. Sign-off's slack agreed with the layout tool's
within 20 ps in each run.

==================================  ===========  ===========  ===========
Figure                              R4           R5           R6
==================================  ===========  ===========  ===========
Setup WNS, func, slow (ns)          +0.474       +0.509       +0.417
Setup WNS, func, fast (ns)          +2.203       +2.132       +2.208
Hold WNS, func, slow (ns)           +0.182       +0.149       +0.174
Hold WNS, func, fast (ns)           +0.101       +0.100       +0.100
Setup WNS, shift, slow (ns)         +2.732       +3.109       +2.316
Hold WNS, shift, fast (ns)          +0.101       +0.100       +0.100
Setup and hold TNS (ns)             0            0            0
Global route overflow (edges)       3            3            4
Router markers, antenna faults      0, 0         0, 0         0, 0
Cell area, no fill (um2)            496,391      496,108      496,284
Hold buffer area (share)            6.89%        6.68%        6.78%
Worst clock pin slew, slow (ns)     not run      not run      0.313
Sign-off setup, hold (ns)           +0.492       +0.508       +0.412
                                    +0.095       +0.098       +0.098
Sign-off electrical                 fail         fail         pass
==================================  ===========  ===========  ===========

The skew of core_clk at its registers grew from 97 ps after the tree to
333 ps at the slow corner after routing, as the repairs moved tree cells.
The SRAM clock pins sit within 45 ps of the register mean on every clock.

4. Open items
=============

Global routing of run R6 still ends with four gcell edges one track over
their share, so the overflow check fails and ``make signoff`` fails with
it. The detailed router routes them with no markers. The cause and the
remedies are given in the record of runs R2 and R3.
