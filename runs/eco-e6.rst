..
   ----------------------------------------------------------------------------
   eco-e6.rst    ECO of the second stepping on run R11
   ----------------------------------------------------------------------------

==========================================
Run E6: second stepping ECO on run R11
==========================================

1. Run
======

Run R11 replaced run R10 as the base, so the ECO was built again on it.
Run E6 is ``make eco`` on run R11 with the ECO scripts of run E5, in three
rounds at four threads, from commit 6077e52. The ECO's scripts changed only
in a comment, and its SPEF corners now come from ``scripts/spef_corners.py``
by the same scaling as before. Logic and clock tree are frozen, and the
[frozen] table of ``signoff/isaba_xcs_eco.toml`` is unchanged.

2. Work list
============

Under the second stepping's constraints the base met setup with 0.738 ns
and hold with 0.072 ns at the fast corner, with 60 ps of hold uncertainty.
It broke the 0.8 ns transition limit on 22 pins at the slow corner, up to
0.942 ns, and on none at the fast corner. The worst nets were again long
nets of one buffer or gate and write masks of the bitmaps. The lines below
are from the slow corner's report before the ECO.

::

   Pin                                     Limit     Slew    Slack
   _12900_/B                               0.800    0.942   -0.142 (VIOLATED)
   load_slew3866/X                         0.800    0.938   -0.138 (VIOLATED)
   u_map_sel.macro_wmask[47]$_DFF_P_/SCD    0.800    0.908   -0.108 (VIOLATED)
   u_col_map.macro_wmask[21]$_DFF_P_/D     0.800    0.897   -0.097 (VIOLATED)

Run R10 had left 75 pins over the limit, up to 1.013 ns. The new tree and
the lower placement density leave fewer long nets.

3. Rounds
=========

The rounds of run E6 are given in the table below. No round found a hold
end under its 65 ps margin, so the ECO added no hold cell.

=======  ===================================  ==================================
Round    Repair                               Result
=======  ===================================  ==================================
1        34 slew misses on estimates          20 cells resized, 22 buffers added
2        5 slew and 3 load misses on round    5 cells resized, 3 buffers added
         1's extraction
3        1 slew miss on round 2's extraction  1 cell resized
=======  ===================================  ==================================

4. Figures
==========

The figures of run E6 are given in the table below, from the ECO's own
timing on the last round's extraction, its own checks and the sign-off
command on the ECO's layout without its function checks.

=====================================  ===========  ===========
Figure                                 Base R11     ECO E6
=====================================  ===========  ===========
Setup WNS, func, slow (layout, ns)     +0.738       +0.761
Hold WNS, fast, 60 ps (layout, ns)     +0.072       +0.072
Pins over 0.8 ns                       22           0
Setup slack (sign-off, ns)             +0.929       +0.959
Hold slack, 60 ps (sign-off, ns)       .            +0.082
Instances changed                      .            51 (0.22%)
Hold cells, share of cell area         4.50%        4.50%
core_clk insertion at slow (ns)        1.351 to     1.351 to
                                       1.485        1.484
Equivalence with the base netlist      .            proved
=====================================  ===========  ===========

The 51 changed instances are 25 buffers added and 26 cells resized, 12 of
which moved. The change check lists each. The equivalence checker proved
the ECO netlist equal to the base netlist, and the sign-off command's
frozen check passed on logic, clock tree, pins, pin order and outline.

5. Worst paths
==============

The worst path of each clock from the sign-off command's timing of run E6
is given in the table below. Setup is unchanged against run R11 but for
the core_clk read path, which a resized buffer sped up by 30 ps. The
worst hold end moved to a page macro's write data, 20 ps less than the
base's because of the 20 ps more of hold uncertainty.

=====  ======  =========  =======  =====================================================
Mode   Check   Clock      Slack    Path
=====  ======  =========  =======  =====================================================
func   setup   core_clk   +0.959   ``u_map_sel.u_macro`` to ``u_map_sel.rdata[29]``
func   setup   fab_clk    +4.043   ``u_page0_2.u_macro`` to ``u_fabric_read.parity_error``
func   setup   ring_clk   +18.579  ``ring_in_frame`` to ``u_ring_node.read_word[9]``
func   hold    core_clk   +0.082   ``u_page1_1.macro_wdata[25]`` to ``u_page1_1.u_macro``
func   hold    fab_clk    +0.107   ``fab_slot[3]`` to ``u_fabric_read.read_addr[3]``
func   hold    ring_clk   +0.122   ``ring_in_frame`` to ``u_ring_node.out_frame``
=====  ======  =========  =======  =====================================================

What limits each path is as in the record of run R11. The clock trees are
the base's, as the frozen check requires, and their figures are in that
record. Global routing was not run again: the ECO routes its nets
incrementally on the base's routes, and the router left no marker.
