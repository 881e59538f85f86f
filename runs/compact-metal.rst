..
   ----------------------------------------------------------------------------
   compact-metal.rst    Compact metal revision, runs CM1 to CM5
   ----------------------------------------------------------------------------

==============================================
Runs CM1 to CM5: compact metal revision
==============================================

1. Runs
=======

Each CM run is ``make compact-metal``: the compact derivative's routed
database (run C6) with the fifth patch made from its spares by
``eco/compact_metal/edit.tcl``, the nets that the router moved from Via3
up given C6's wires back, and the result read into a new database, checked
by the router and written out by ``eco/compact_metal/finish.tcl``. No stage
places, sizes or buffers a cell. All ran at four threads in
``build/compact_metal``. The table below gives the runs with the sign-off
command's figures where a whole or partial run was made on them.

======  =========  =========  ===================================================================
Run     Setup      Hold       Change and outcome
======  =========  =========  ===================================================================
CM1     +0.743     +0.080     first plan, the page-valid fall held while ``fab_down``; whole
                              sign-off FAIL: the bench's ``batch_fab_reset`` (the check before
                              COMMIT missed the fall) and three nets over the fanout limit
CM2                           the fall flagged as in C6 and the rewrite start held; the routed
                              netlist moved to REWRITE without a start and hung (the state's
                              next value read ``rewrite_pending`` through other gates)
CM3                           the state register's enable held in IDLE; equivalence failed on
                              the state register's next state in COMMIT_DRAIN
CM4                           the prewrite gated and the state held in COMMIT_DRAIN too;
                              equivalence passed, slew 0.84 ns on the prewrite term
CM5     +0.743     +0.078     the prewrite term buffered and the enable's inverse from a spare
                              XNOR2; released
======  =========  =========  ===================================================================

2. Routing on four masks
========================

The issue was to add the change's branches without touching any mask from
Via3 up. Four ways were tried on the netlist change of CM1, each judged by
comparing the routed DEF with C6's net by net and then the GDS layer by
layer.

============================================ ==================================================
Routing                                      Outcome
============================================ ==================================================
incremental global route, full layer range   the new branches used Metal4 and Metal5; the
                                             branches of cut pins were removed back to the
                                             nearest junction, Metal4 included
detailed route with Metal3 as top layer      5,161 nets with wire above Metal3 were routed
                                             anew
changed nets kept to Metal2 and Metal3 with  nets whose wire reached Metal4 were stripped of
``set_net_routing``                          it and routed anew, and unchanged nets were moved
                                             to make way, some onto Metal4
as above for the changed nets that keep      only three held clock nets with non-default rules
below Metal4, every other net held, branch   changed from Via3 up (one Metal4 and two Metal5
points and ties chosen below Metal4          patches); with their C6 wires taken back the
                                             router's check found no violation
============================================ ==================================================

The last way is the flow. The nets that gain a pin were chosen so that none
reaches Metal4: the ID term is built again from the three nets of its AND,
the clock leaves and reset nets are the nearest that keep to Metal3 and
have room for a load, and the ``A_BIST_EN`` nets keep their wires and take
a new driver. A held net that the router still moves on Metal2 or Metal3
stays moved, which the four masks allow. In CM5 the router moved
``clknet_0__00434_`` and ``clknet_leaf_1__00407_`` from Via3 up, and
``scripts/restore_wires.py`` gave them C6's wires back. One attempt with
the hold's cells in group 03 moved ``net2812`` to reach them, and its old
wire then shorted the new route, so group 03 is left out.

3. Results of CM5
=================

The mask comparison of CM5 with C6 gives the four layers below, with
Metal1 and every layer from Via3 up unchanged.

================ ========== ============ ===============
Layer            GDS layer  Shapes       Area, um2
================ ========== ============ ===============
Via1             19/0       142          1.759
Metal2           10/0       1,462        379.181
Via2             29/0       410          7.347
Metal3           30/0       344          580.339
================ ========== ============ ===============

The figures of CM5 against C6 are given in the table below. Sign-off
figures come from the whole runs with the release bars, the others from
the project's own checks.

============================== ============== ==============
Figure                         C6             CM5
============================== ============== ==============
setup slack at slow, ns        +0.744         +0.743
hold slack, worst corner, ns   +0.086         +0.078
TNS, ns                        0              0
power in the workload, mW      10.68          10.71
power in service, mW           18.67          18.70
static IR drop, worst rail     0.279%         0.279%
wire length, um                1,678,346      1,682,798
core_clk insertion at slow     1.358-1.532    1.360-1.532
skew at slow, ns               0.173          0.172
SRAM lead, core and fab, ns    0.834, 0.447   0.834, 0.448
hold buffers                   3.26%          3.26%
spares in use                  none           24 cells of 5 groups
============================== ============== ==============

The clock check counts the three spare flip-flops among the sinks of their
leaves: 4,172 core_clk registers against C6's 4,170 and 119 fab_clk
registers against 118. The wire added is about 4.4 mm by the DEFs' route
lengths: 2.0 mm on the hold's nets at group 06, 1.3 mm on the ID nets
between group 12 and the ring node, 0.65 mm on ``fab_live`` from group 00
to the synchronizer and 0.28 mm on the core clock leaf that takes the
synchronizer's two flip-flops, about 270 and 290 um from its buffer, since
the nearer leaves reach Metal4. The worst setup path at slow is the core reset's recovery into
``u_cmd_gen.stored[0]``, as in C6. The flow's own timing estimate gave the
prewrite term's net 0.831 ns of slew at slow against 0.8, while the
sign-off command's electrical check on the extracted layout passed it.

The change used these spares: in group 12 a NAND2, a NOR2, an inverter, an
AND2 and an OR2 for the ID; in group 00 a flip-flop and the tie-high for
``fab_live``; in group 06 the synchronizer's two flip-flops and an OR2, two
inverters, two NAND2, an AND2, a NOR3, a buffer, a MUX2, an A21OI and an
XNOR2 for the hold; in groups 09 and 05 two buffers and two inverters for
``A_BIST_EN``.

The spares left after the change are 557 of C6's 580 spare cells without
ties. Their reach, reported and not judged for a metal revision, stays
under 330 um for every kind but four, whose last cell in groups 06, 09 and
12 is now used: AND2 405.0 um, buffer 430.0 um, inverter 429.9 um and OR2
407.4 um from the farthest logic cell (C6: every kind within 292 um).

4. What failed or was not checked
=================================

CM1's whole sign-off failed on the bench's ``batch_fab_reset`` run and on
the fanout limit (the Isaba-XCS Design Review, section 10, rows CM1 and
CM12). CM2's routed netlist hung in the batch reset test, which the RTL
passed, because the state's next value read ``rewrite_pending`` through
gates that the change had left alone. CM3 failed the sign-off command's
equivalence on the state register, and CM4 its slew limit. The released
CM5 was not simulated with delays, and no run stops ``fab_clk`` for good
after a fabric reset.

The frozen check of CM5's sign-off passed every item, but its figures give
``cells_added`` 1, which no item judges. The COMPONENTS sections of C6's
and CM5's DEFs, sorted, are equal by name, cell, place and orientation
(82,426 instances each), and the base layers' item passed. What the figure
counts was not settled.
