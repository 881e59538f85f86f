..
   ----------------------------------------------------------------------------
   eco-e3.rst    ECO of the second stepping on run R9
   ----------------------------------------------------------------------------

==============================================
Runs E2 and E3: second stepping ECO on run R9
==============================================

1. Runs
=======

Run R9 replaced the base of runs E0 and E1. It routes no signal wire on
Metal1, buffers the scan outputs and keeps a post-route hold margin of
0.05 ns, where run R6 kept 0.1 ns. Run E2 timed R9 under the second
stepping's constraints, and run E3 is ``make eco`` on it. The ECO stage
now routes on the same layers as the base and keeps the base's 15% margin
on load limits.

2. Work list
============

Run E2 found setup met and hold met at 60 ps of uncertainty, with 67 ps in
hand at the fast corner. The transition limit was broken on 101 pins of 60
nets at the slow corner, and on none at the fast corner. As on run R6, the
worst nets were single small drivers across the bitmap rows and the scan
enable tree. A few lines of the slow corner's report are given below.

::

   Pin                                     Limit     Slew    Slack
   _14869_/B1                              0.800    0.986   -0.186 (VIOLATED)
   rebuffer6629/A                          0.800    0.979   -0.179 (VIOLATED)
   load_slew5374/A                         0.800    0.979   -0.179 (VIOLATED)

3. Cause and fix
================

The first round resized 25 cells and inserted 41 buffers, and its own
extraction still showed four pins over the limit at 0.838 ns, all on the
net ``u_map_sel.rdata[41]``. The repair had enlarged ``_10472_``, one of its
loads, and moved it by 7 um, so the net lost its wires and was routed
again. The new route took a detour through the rows beside the map macro
and doubled the wire capacitance, from 60 to 120 fF, against an estimate
from its global route that kept it near the old value. A second pass of
the slew repair in the same session saw the estimate and found nothing.

The ECO stage now runs twice. The second round starts from the first
round's database and reads its extracted wires, so it sees the detour. It
resized 2 cells and inserted 4 buffers, and routed 11 nets again. On a
design that meets every limit the second round changes nothing.

4. Figures
==========

The table below compares the base under the ECO constraints with the ECO,
from the ECO stage's own timing on each database's extraction.

===========  =========  =========  =========  =========  ==========  ==========
Scene        Setup E2   Setup E3   Hold E2    Hold E3    Slews E2    Slews E3
             (ns)       (ns)       (ns)       (ns)       over 0.8    over 0.8
===========  =========  =========  =========  =========  ==========  ==========
slow         +0.199     +0.199     +0.161     +0.161     101         0
fast         +1.919     +1.919     +0.067     +0.067     0           0
shift_slow   +2.327     +2.327     +0.161     +0.161     101         0
shift_fast   +5.320     +5.320     +0.067     +0.067     0           0
===========  =========  =========  =========  =========  ==========  ==========

The quick sign-off of the ECO (slack, electrical, frozen and equiv) passed
every item of the four checks. Its figures are given in the table below.

==================================  ==================
Figure                              E3
==================================  ==================
Setup slack, func, slow (ns)        +0.388
Setup slack, shift, slow (ns)       +2.391
Hold slack, func, fast (ns)         +0.070
Hold slack, shift, fast (ns)        +0.070
Hold slack, func, slow (ns)         +0.160
Worst slew, slow (ns)               0.719 of 0.8
Worst load, slow (fF)               45.5 of 64
Cells added                         45
Cells resized                       27
Cells moved                         13, all resized
Nets routed again                   235
==================================  ==================

The project's own checks on the ECO are given in the table below.

==============================  ====================  ==================
Check                           Result                Limit
==============================  ====================  ==================
Cells changed                   72 of 24,588 (0.29%)  3% of the base
Router violations               0                     0
Antenna violations              0                     0
Hold buffer area                7.39% of cell area    8%
Clock pin slew, slow            0.278 ns              0.8 ns
Clock pin slew, fast            0.116 ns              0.8 ns
Equivalence with the base       proved, strict        proved
==============================  ====================  ==================

5. Whole sign-off
=================

The whole sign-off of the ECO ran once on run E3, after the base's own
whole sign-off had ended, and took 40 minutes. It passed 29 checks,
DRC, LVS, routing, antenna, grid, IR drop, the bench and the frozen check
among them, and failed two. The figures that sign-off recorded equal those
of the quick run in section 4. The failures are given below.

::

   FAIL  rtl     426 of 4685 registers' next states differ from the RTL
                 64 registers of the RTL have no partner: u_recolor_engine.row_b_output[0] ...
   ERROR record  runs/signoff.csv has no row for isaba_xcs-eco

The check rtl fails in the same way on the base of run R9. The base
netlist was routed before the RTL dropped the row-indexed copy of plane a
in the recoloring engine, so the two no longer match. The ECO netlist is
proved equal to the base netlist, so it follows once the base is routed
again from the current RTL. The record check needs one run with
``--record`` to write the ECO's row into the recorded figures.

6. Weaknesses and open items
============================

The base keeps less hold margin than run R6, and the ECO's hold slack at
the fast corner fell from 78 to 70 ps at sign-off. The ECO added no hold
buffer. Hold buffers already take 7.39% of the cell area in the base, so
a base with less hold margin would leave the ECO little room under 8%.

Two rounds were enough here, but a detour in the second round would again
be seen only at sign-off. The after-timing report of ``make eco`` shows
such a net, and it is not a check that fails.

The remaining items of the record of runs E0 and E1 still hold. The
corners scale capacitance alone, the router moves wires of neighbouring
nets, the sign-off's proof holds ``scan_en`` at 0, and the hand-off views
of the second stepping other than its GDS are not built.

The second stepping is not signed off. It waits for a base routed from
the current RTL and for a recorded run of its own.
