..
   ----------------------------------------------------------------------------
   spare-metal.rst    Spares layout and metal-only read-enable ECO
   ----------------------------------------------------------------------------

========================================================================
Runs S1 to S3 and M1 to M6: spares layout and metal-only read-enable fix
========================================================================

1. Runs
=======

Each S run lays out the low-power RTL anew with ``make spare``, through the
low-power stepping's scripts and settings with the spare plan of the
Isaba-XCS Specification, section 15 (``flow/spare.tcl``). Each M run is
``make metal``, the scripted metal-only ECO of ``eco/metal/edit.tcl`` on the
routed spares database. All ran at four threads in ``build/spare`` and
``build/metal``. The table below gives the runs, with the worst setup and
hold slack of the project's own timing after the last stage at the slow and
fast corners.

======  =========  =========  =====================================================================
Run     Setup      Hold       Change and outcome
======  =========  =========  =====================================================================
S1      +0.577     +0.069     grid of 280 um and a group beside each of 15 units, 31 groups; the
                              largest reach of a kind was 340 um
M1      +0.577     +0.069     on S1, spares taken nearest to the request synchronizer; three came
                              from a grid group 255 to 270 um away; routed clean
M2      stopped    stopped    M1 with detailed routing held to Metal2 to Metal4: 10,328 markers in
                              the first pass, 798 and 130 antenna faults left after eight rounds
S2      +0.702     +0.086     grid of 300 um, units within a quarter pitch share a group, and 8
                              groups added where a cell lay over 280 um from every group
M3      +0.702     +0.086     on S2, each spare nearest to its drivers and its load, global routes
                              on Metal2 to Metal4; the sign-off command's fanout check failed on
                              the clock leaf that took the spare flip-flop (9 sinks)
M4      +0.702     +0.086     the spare flip-flop on the nearest leaf with fewer than 8 sinks;
                              reviewed (Isaba-XCS Design Review, section 8)
S3      +0.650     +0.092     S2 with the spare flip-flops' clock pins tied as well
M5      +0.650     +0.092     on S3, the flip on the request held by both stages (one AND2
                              more) and the inverses that synthesis built
M6      +0.650     +0.092     M5 with each enable register loading read_wanted or flip_next;
                              7 spares, 22 nets; released
======  =========  =========  =====================================================================

2. Spares layout
================

S1 placed a group at the centroid of the flip-flops of each of 15 units
and one on each point of a 280 um grid that was clear of the macros'
halos, which left the channels beside the stacked macros and the strip
above the working map thin: a cell of ``cmd_gen`` at (1198, 1291) um lay
339 um from the nearest spare ``sg13g2_o21ai_1``. S2 drops grid points that a macro pushes more
than half a pitch away, lets units within a quarter pitch share a group
(map_vld, page0_1 and page1_1 share their neighbours'), and adds a group at
the logic cell farthest from every group while it lies over 280 um away.
Eight were added, three at the die's west edge, one under the bitmaps,
three beside the page-0 stack and one at the foot of the page-1 stack, and
the largest reach of a kind fell to 319.5 um.

The review of the draft found that the spares script tied only the inputs
of signal type, so the spare flip-flops' clock pins were left open in S1
and S2. S3 ties every input, and the sign-off command's structure and
constrained checks then pass with no entry for the spares. S3's figures
against run LP2, both from whole sign-offs except where marked, are given
in the table below.

======================================  ==============  ==============
Figure                                  LP2             S3
======================================  ==============  ==============
Setup slack at slow                     +0.846 ns       +0.879 ns
Hold slack, worst corner                +0.081 ns       +0.100 ns
TNS                                     0               0
Power in the workload, typical          11.322 mW       11.560 mW
of it clock buffers                     3.272 mW        3.507 mW
of it flip-flops                        4.770 mW        4.766 mW
of it macros                            1.868 mW        1.868 mW
of it combinational                     1.154 mW        1.154 mW
of it hold buffers                      0.024 mW        0.031 mW
of it free spares (620 cells)           .               0.000 mW
Cell area                               485,405 um2     501,220 um2
Spare cells and their ties              none            837 cells, 9,843 um2, 1.96%
Utilization of the L (own)              51.6%           52.2%
Hold buffers, share of cell area (own)  4.98%           5.62%
core_clk skew at slow (own)             0.167 ns        0.183 ns
SRAM lead on core_clk (own)             0.646 ns        0.640 ns
Wire length                             1.994 m         2.031 m
Static IR drop                          0.097%          0.090%
Largest reach of a spare kind (own)     .               319.5 um
======================================  ==============  ==============

The reach of each kind on S3 (``make spare-checks``) is given below, as
the largest and the mean Manhattan distance from a logic cell to the
nearest spare of the kind.

::

   kind                 count  largest reach um  mean reach um
   sg13g2_a21oi_1          31             318.6          116.1
   sg13g2_and2_1           31             318.6          116.1
   sg13g2_antennanp        31             311.0          117.1
   sg13g2_buf_2            31             319.0          117.2
   sg13g2_dfrbp_1          31             312.0          117.3
   sg13g2_dfrbpq_1         31             315.2          116.5
   sg13g2_inv_1            62             318.1          116.5
   sg13g2_mux2_1           31             316.0          117.4
   sg13g2_nand2_1          62             318.8          116.0
   sg13g2_nand3_1          62             317.6          115.6
   sg13g2_nor2_1           62             317.4          115.7
   sg13g2_nor3_1           31             319.0          116.4
   sg13g2_o21ai_1          31             319.5          115.9
   sg13g2_or2_1            31             319.5          116.3
   sg13g2_xnor2_1          31             314.1          116.9
   sg13g2_xor2_1           31             315.5          117.3

The breakdown by class is ``scripts/power_breakdown.py`` on each run's
instance report. The spares draw only leakage, which the report rounds to
zero. The clock trees of S3 have 961 buffers against LP2's 919 and take
0.235 mW more, since the tree builder clusters the changed placement anew.
Hold buffers rose from 952 to 1,277 and take 0.007 mW more.

The picture of the placement with the groups marked is
``doc/layout_spare.png`` (``make spare-picture``). Group numbers follow
``build/spare/reports/spare_groups.txt``: 0 and 1 beside ``page_flip`` and
``fabric_read``, 2 to 4 beside ``recolor_engine``, ``slot_search`` and
``sched_ctrl``, 5 to 11 beside the SRAM wrappers, 12 to 22 on the grid and
23 to 30 added for reach.

3. Metal-only ECO
=================

M1 took each spare nearest to the request synchronizer, which drew three
from a grid group 255 to 270 um away while the ``fabric_read`` group was
nearer to the loads. From M3 each spare is taken nearest to the centre of
its drivers and its load.

M2 asked the detailed router for Metal2 to Metal4 only, to keep Metal5 and
its vias unchanged. On a routed database the lower top layer made every
existing wire above it a fault, and the run did not converge (10,328
markers, then 798 with 130 antenna faults after eight rounds). It was
stopped. From M3 the changed nets get their global routes on Metal2 to
Metal4 and are routed in detail within the base's layer range.

M3's trial sign-off failed the fanout check at
``clkbuf_leaf_6_fab_clk_trunk8824/X``, which drove 9 sinks after the spare
flip-flop joined ack's leaf. From M4 the spare joins the nearest fab clock
leaf with fewer than eight sinks. M4 was the draft that the review of the
Isaba-XCS Design Review, section 8, worked on. Its finding S5, a flip after
a stopped fab clock, changed the patch: M5 flips on ``request_sync`` and
``request_armed`` together, which takes one spare AND2 more, and it takes
the inverses of ``ack_next`` and ``select_next`` from the inverters that
synthesis built, which saves two spare inverters. M5's enable registers
loaded the next cycle's enable, which reads the target page from the core
side through the next page select. The check of the read enables on M5's
RTL showed that the enable of the cycle now ending already holds the next
one outside a flip, so M6 loads it or the flip condition one edge ahead
alone. The target page then no longer reaches the enables, and the change
takes two NAND2 gates where M5 took two NAND2, two NAND3 and the page state
registers' inputs.

M6 changes 22 nets and deletes 2, and uses 7 spares: the
``sg13g2_dfrbpq_1``, the ``sg13g2_and2_1``, the NAND3 ``spare_00_nand3_1_6``,
an inverter and a NAND2 of group 0, and an inverter and a NAND2 of group 1. The two OR
gates that drove the page enables stay with their inputs on tie cells and
their outputs open. ``build/metal/reports/metal_changes.txt`` lists every
net. No cell was added, removed, moved or resized, which the ECO script
checks before it routes and the sign-off command's frozen check confirms.
Routing left no marker and no antenna violation. The GDS comparison with
S3 (``make metal-layers``) gives the masks of M6 in the listing below.

::

   34 layers compared, 8 differ
   differs  Metal2.drawing          10/0       402 shapes      168.992 um2
   differs  Via1.drawing            19/0        45 shapes        0.699 um2
   differs  Via2.drawing            29/0       103 shapes        3.718 um2
   differs  Metal3.drawing          30/0       161 shapes      343.996 um2
   differs  Via3.drawing            49/0        13 shapes        0.469 um2
   differs  Metal4.drawing          50/0        31 shapes       78.413 um2
   differs  Via4.drawing            66/0         8 shapes        0.289 um2
   differs  Metal5.drawing          67/0        14 shapes       85.456 um2

Every base layer, Metal1, TopVia1 and TopMetal1 are unchanged. Metal5
changes because each changed net is routed again whole. The comparison
failed as it must on a copy of S3 with one spare moved by ten sites
(``make metal-layers-fault``: Activ, GatPoly, Cont, Metal1, pSD and NWell).

M6's whole sign-off with the release bars (``signoff run
signoff/isaba_xcs_metal.toml --release`` on commit a6bd609) ended with
SIGNOFF PASS, 31 passed: setup +0.879 ns, hold +0.100 ns, 11.565 mW in the
workload, no cell added, removed, resized or moved, and 25 nets rerouted
by the frozen check's count, where the script changed 22 nets and deleted
2.
Its timing and power equal S3's to the figures given, since the change
touches only the page enables' logic. S3's whole sign-off (on the files of
commit 41a1eb6) also passed, with 31.

After the fix the free AND2 of group 0 is gone, and the free-spare reach of
``sg13g2_and2_1`` is 339.4 um, over the 330 um target that the spares layout
meets. The metal revision's check reports it and does not judge it.

4. Not checked
==============

Keeping Metal5 unchanged would need the changed nets' new branches spliced
into their old wires, which the ECO script does not do. No run asserts a
fabric reset while fab_clk is stopped (the Design Review, section 8, S3).
The spares' own function is not simulated, since they drive nothing, and
the test patterns of the metal revision were not generated again.
