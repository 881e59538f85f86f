..
   ----------------------------------------------------------------------------
   grade-g1.rst    Layouts of the 155.52 MHz speed grade
   ----------------------------------------------------------------------------

=================================================
Runs G1 to G6: layouts of the 155.52 MHz grade
=================================================

1. Runs
=======

Each run lays out the fixed RTL anew with ``make grade``: synthesis at
6.430 ns, the base's floorplan, placement, clock trees, routing and repair
with the grade's settings (``flow/grade_155.tcl``), and two rounds of the
second stepping's ECO script with setup repair at a margin of 20 ps. G1 ran
at eight threads, the others at four, each in a build folder of its own.
Every run kept the outline, pins and pin order of the fixed stepping, and
routed with no DRC marker and no antenna violation. The table below gives
the worst setup slack at the slow corner after each stage, from the
project's own timing, and the worst hold slack after the ECO.

======  =========  =========  =========  =========  =========  =========  =================================
Run     Place      Tree       Global     Routed     ECO        Hold       Change
                              route
======  =========  =========  =========  =========  =========  =========  =================================
G1      -0.024     +0.089     -0.080     +0.256     +0.209     +0.073     base flow at 6.430 ns
G2      +0.083     +0.129     +0.308     +0.194     +0.050     +0.081     capture flip-flops of all four
                                                                          core SRAMs at their pins
G3      +0.193     +0.240     +0.409     +0.333     +0.230     +0.076     the working map's only
G4      +0.193     +0.255     +0.424     +0.343     +0.242     +0.073     G3 and three early leaves of the
                                                                          core_clk tree delayed
G5      +0.193     +0.255     +0.390     stopped    .          .          G4 with no TopMetal1 held back
                                                                          at global routing
G6      +0.193     +0.240     +0.409     +0.333     +0.230     +0.076     G3, with the early leaves
                                                                          delayed in the ECO stage
======  =========  =========  =========  =========  =========  =========  =================================

2. G1: the base flow at 6.430 ns
================================

Synthesis at 6.430 ns alone cleared the slot search's misses of run G0:
the search's chain came out faster, and no slot search end was under
0.3 ns after the ECO. At global routing the worst end was an SRAM read of
the working map, -0.080 ns.

::

   u_map_sel.u_macro/A_DOUT[34]   5.480   6.295 ^  (access at slow)
   max_cap3181/X (sg13g2_buf_1)   0.650   6.945 ^  127 fF, slew 0.807 ns
   u_map_sel.rdata[34]/D          0.060   7.005 ^
   library setup time            -0.532
   slack                                 -0.080

The capture flip-flop stood 268 um from its pin, on the far side of the
macro, because its word feeds the engine band above the macro and the
placer drew it toward its loads. Its slow edge cost 0.2 ns of setup time
as well. Repair after routing buffered the wire, and the ECO ended at
+0.209 ns with five ends under 0.3 ns, four of them SRAM reads of the
working map. The sign-off command's slack check gave +0.237 ns. Its whole
run on G1 passed every check but power, which needs the workload run at
the grade's period: the sign-off configuration now passes
``+period_ns=6.430`` to that run, and its power and drop checks then
passed (38.185 mW).

3. G2 and G3: capture flip-flops at the pins
============================================

The Isaba-XCS Specification, section 8.2, places each SRAM read capture
flip-flop at its pin. G2 moved the 208 capture flip-flops of the four core
SRAMs to their data pins after the first global placement, legalized them
and held them there. Global routing then showed +0.308 ns, but the routed
layout ended at +0.050 ns: the bitmaps' capture flip-flops, now on the
bitmaps' edge, left the slot search's chain of about thirty AND-OR stages
with their wire and a 0.22 ns later launch clock.

::

   u_row_map.rdata[62]/CLK        1.553   (launch clock)
   rebuffer7473/X                 0.236   2.126 ^
   29 AND-OR stages                       7.230 ^  u_slot_search.row_slot[0]/D
   u_slot_search.row_slot[0]/CLK  1.333   (capture clock)
   slack                                 +0.050

In G1 the bitmaps' read words had 0.39 and 0.87 ns of slack into their
capture flip-flops and 0.43 and 0.51 ns behind them, while the working
map's had 0.21 ns in front and over 2.1 ns behind. G3 therefore holds only
the working map's 80 capture flip-flops at the pins and leaves the
bitmaps' to the placer. It ended at +0.230 ns with a single end under
0.3 ns, in the slot search, and its whole sign-off passed with the release
bars (31 passed, setup +0.441 ns, hold +0.089 ns, 36.711 mW).

4. G4: early leaves of the core_clk tree
========================================

G3 failed the project's own clock check: the core_clk flip-flops spread
from 1.305 to 1.512 ns at the slow corner, 0.207 ns against the
specification's 0.2 ns. Two leaf buffers with 15 flip-flops of the page-0
writes arrived at 1.305 and 1.310 ns, and the next flip-flop at 1.36 ns.
Setting the tree builder's skew aim from 0.10 to 0.05 ns gave the same
layout, byte for byte, since the builder took its tree of 0.43 ns of
estimated skew as passing either aim. G4 instead delays, after the tree is
built, each leaf buffer whose earliest flip-flop the placement estimate
puts more than 60 ps before the median, with one ``sg13g2_buf_2`` in front
of it. Three leaves were delayed, and the routed spread fell to 1.378 to
1.521 ns (0.143 ns). The setup slack rose to +0.242 ns.

G4's global route ended with 17 gcell edges one track over their share on
TopMetal1, in a column over the working map (x 511 to 518 um) where two
nets from cells below the macro reach the engine band above it. The router
counted both physical tracks there as free, and detailed routing left no
marker, but the project's overflow check fails on any edge over.

5. G5 and G6: the tree's early leaves in the ECO stage
======================================================

G5 held no TopMetal1 capacity back at global routing, since over the
working map a tenth of two tracks left one. Its global route moved the
overflow instead: 17 Metal2 edges one track over at the working map's
lower right corner. It was stopped there, and the G4 approach was dropped,
because a change ahead of global routing moves the whole route.

G6 keeps G3's layout up to routing, byte for byte, and delays the early
leaves in the ECO stage on the routed database. On the extraction, every
leaf buffer whose earliest flip-flop lies more than 0.18 ns before the
latest one (20 ps inside the 0.2 ns target) gets one ``sg13g2_buf_2`` in
front of it. The first round delayed the same two leaves (15 flip-flops,
1.305 and 1.310 ns against 1.512 ns). With the two hold buffers and two
slew buffers that G3's first round also added, it changed six cells and
routed ten nets again with no marker. The second round changed
nothing. The flip-flops now spread from 1.362 to 1.512 ns (0.149 ns), and
the setup and hold slack are G3's. G6 is the grade's layout.

6. G6 against the fixed stepping
================================

The table below compares G6 with F1. Sign-off figures are from the whole
runs (G6 on commit 13b4bee, F1 on commit c50d434), the others from the
project's own checks. F1's setup slack is given at its own clock and, from
run G0, at 155.52 MHz. Power is the workload's at 155.52 MHz for both, from
the sign-off command's power check (F1's with ``-D layout=build/fix/8_fix``).

======================================= ================ ================
Figure                                  F1               G6
======================================= ================ ================
Setup slack at slow, sign-off           +0.959 ns        +0.441 ns
                                        (+0.142 ns at
                                        6.430 ns)
Setup slack at slow, own timing         +0.761 ns        +0.230 ns
Setup TNS                               0                0
Hold slack, sign-off                    +0.081 ns        +0.089 ns
Cell area, without fill                 478,459 um2      487,059 um2
Utilization of the L core               51.3%            51.6%
Hold cells, share of cell area          4.50%            5.13%
Power, workload at 155.52 MHz           37.13 mW         36.72 mW
core_clk insertion at slow              1.351 to         1.362 to
                                        1.484 ns         1.512 ns
core_clk skew at slow                   0.133 ns         0.149 ns
Wire length, routed                     2.032 m          1.998 m
Router and DRC markers                  0                0
======================================= ================ ================

G6 gives up 0.5 ns of F1's setup slack to the shorter period and keeps
0.44 ns in sign-off. Its cell area is 1.8% larger, from synthesis at the
shorter period, and its hold cells rise from 4.50 to 5.13% of the area.
Its layout picture is ``doc/layout_155.png``.

7. Not run
==========

G2, G4 and G5 were trials and had no sign-off run. The sign-off command ran
whole on G1 (power failed, as section 2 describes), G3 and G6, and the
project's own checks ran on G1, G3, G4 and G6. The worst core_clk paths of
G6 by class, from ``make grade-classes``, are one slot search end at
+0.230 ns and none other under 0.3 ns.
