..
   ----------------------------------------------------------------------------
   compact.rst    Compact derivative, runs C1 to C6
   ----------------------------------------------------------------------------

==========================================
Runs C1 to C6: compact derivative
==========================================

1. Runs
=======

Each C run is ``make compact``: the metal revision's RTL with the
two-page patch (``eco/compact/two_page.patch``), synthesized, laid out on
the derivative's L through the low-power stepping's scripts with the spare
plan and ``flow/compact.tcl``, and closed with the same two ECO rounds. All
ran at four threads in ``build/compact``. The table below gives the runs,
with the worst setup and hold slack of the project's own timing after the
last stage at the slow and fast corners.

======  =========  =========  =====================================================================
Run     Setup      Hold       Change and outcome
======  =========  =========  =====================================================================
C1      +0.600     +0.032     page stack 80 um off the notch edge; stopped at global routing with
        (grt)      (grt)      11 tracks of overflow on TopMetal1 over ``u_page_2``
C2      +0.578     +0.084     stack 120 um off the notch edge, no overflow; the command link's
                              port buffers lay 450 um from the nearest spare group
C3      +0.573     +0.083     the pins count for the spares' reach; 17 tracks of overflow on
                              TopMetal1 over ``u_map_sel`` at global routing
C4      +0.587     +0.079     160 um between the working map's macros, no overflow; whole
                              sign-off passed 30 on the draft of the patch
C5      +0.495     +0.066     C4's scripts on the first revision of the patch
C6      +0.577     +0.076     the final patch; the reach leaves out cells in macro halos;
                              released
======  =========  =========  =====================================================================

2. Floorplan
============

The outline is that of the Isaba-XCS Specification, section 16.5: 2,000 by
1,504.44 um, 3,008,880 um2, with the notch from (999.84, 752.22) um. The
floorplan log of every run gives::

    outline: die 2000.00 x 1504.44 um, notch from (999.84, 752.22) um, L core 2260493 um2, macros 674236 um2
    engine band 366.9 um between the bitmaps and the working map

C1 placed the page stack 80 um off the notch edge, as the released
layouts' page-1 stack. The page write bus runs from ``page_writer`` in the
engine band to the wrappers of all three page macros, two of them below
the top macro, and the router took part of it straight over ``u_page_2``,
where TopMetal1 is the only upright layer. Global routing ended with 11
tracks of overflow there::

    Vertical congestion  srcs: net:_08604_ net:net6909  capacity:1 usage:2
    _08604_ ( _17743_ X ) ( u_page_1.macro_wdata\[20\]$_DFF_P_ D )

C2 widened the strip beside the notch edge to 120 um, which gives the bus
an upright path on Metal2 and Metal4 past the stack, and global routing
ended clean. The own spare reach check then failed at 450 um: the command
link's output buffers stand at their pins in the north-east corner, which
``buffer_ports`` places after the spare groups, so the groups never saw
them. C3 counts the pins among the logic cells for the reach
(``spare_reach_ports``, which the released layouts leave unset), and the
groups grew from 29 to 31. The changed placement sent two bus nets over
``u_map_sel`` instead, with 17 tracks of overflow on TopMetal1. C4 opened
the gap between the working map's macros from 80 to 160 um, right above
the top page macro's pin channel, and global routing ended clean again.

========================================  ==========  ==========  ==========  ==========
Figure                                    C2          C3          C4          C6
========================================  ==========  ==========  ==========  ==========
Overflow at global routing, tracks        0           17          0           0
Spare groups                              29          31          31          29
Largest reach of a spare kind             450.3 um    within 330  within 330  within 330
========================================  ==========  ==========  ==========  ==========

C6's first placement stopped in the spares script::

    a logic cell at (523.6, 589.4) um lies 304.2 um from the nearest spare group after 12 added groups

The cell stood, after global placement, in the 40 um gap between the
back-to-back page macros, which their halos fill, so every group added for
it went elsewhere. Such cells are legalized out of the halos later. The
reach now leaves out cells inside a macro's halo
(``spare_reach_skip_blocked``, unset in the released layouts), and seven
groups were added for reach.

3. Clock lead and hold
======================

The core clock's SRAM branch leaves a buffer beside the hub, as in every
layout, but on the smaller die it reaches the macros sooner. C4's own clock
check failed its lead::

    latency  core_clk slow   func  macros        7  0.614 to 0.658 ns  lead on the register mean 0.818 ns
    over  core_clk slow   func  SRAM lead 0.818 ns, built for 0.60 ns

The 512x32 macro needs 0.98 ns of hold on its write data at the slow
corner, and the wrapper registers give 0.34 ns of clock to output and the
60 ps of uncertainty, so a lead of 0.70 ns covers the hold without buffers.
The derivative's lead target is therefore 0.8 ns within 0.2 ns
(specification, section 16.7, and ``clock_sram_lead`` in
``flow/compact.tcl``). The hold figures of C6 are given in the table below
against the spares layout's, for the tree stage and the routed block.

========================================  ==============  ==============
Figure                                    S3              C6
========================================  ==============  ==============
core_clk SRAM lead at slow                0.640 ns        0.834 ns
core_clk SRAM lead at fast                0.241 ns        0.354 ns
fab_clk SRAM lead at slow                 0.467 ns        0.447 ns
fab_clk SRAM lead at fast                 0.179 ns        0.137 ns
SRAM inputs under the hold margin at      808             494
the tree, fast
of them with negative hold slack          586             210
Scan inputs under the margin, fast        188             60
Port paths under the margin, fast         79              31
Hold buffers at the tree stage            1,651           741
Hold buffers, routed                      2,447           1,505
Hold buffer area                          28,160 um2      15,036 um2
Hold share of the cell area               5.62%           3.26%
========================================  ==============  ==============

The SRAM inputs stay the largest class under the margin, but the core
clock's larger lead leaves fewer of them short, and the hold buffers take
about half of the spares layout's area. The remaining misses are on the
fab_clk side, whose lead stays at the 0.5 ns target within its window.

4. Patch revisions
==================

C4 was signed off whole on the draft of the patch, which took the echo to
the core from a third stage of the request, ``request_armed``: SIGNOFF PASS,
30 checks, setup +0.705 ns, hold +0.090 ns and 10.79 mW. The synchronizer
model then failed 5 of its 87 runs on the draft's RTL
(``make compact-sync-model``)::

    FLIP_TIMEOUT 650 cycles after the COMMIT, expected 638 to 649

A withdrawal without a flip completes once the core sees the returned
request low, and the third stage returned it one fab cycle later, which
took the model's slowest completions one cycle past the bench's bound.
The first revision (C5) returned the synchronized request or the flip that
is due, each through its own synchronizer, and decided the flip on
``request_sync`` alone. The model runs passed 87 of 87, but the review of
that revision (the Isaba-XCS Design Review, section 9.1, row C22) showed
that a request caught only in the synchronizer's first stage when
``fab_clk`` stops could then flip after the restart, which the metal
revision's two-edge hold prevents. The final patch (C6) decides the flip
on the request held at two edges again and keeps the first revision's
echo. On its RTL the model runs pass 87 of 87, the stopped-clock check 18
of 18 with its fault run caught, and the port comparison finds only the
difference of a due flip taken when the request falls at E1.

5. Against the spares layout and the metal revision
===================================================

The table below gives the sign-off figures of C6 against S3 and M6, from
the sign-off command's runs on each, and the own checks' figures.

========================================  ==============  ==============  ==============
Figure                                    S3              M6              C6
========================================  ==============  ==============  ==============
Setup slack at slow                       +0.879 ns       +0.879 ns       +0.744 ns
Hold slack, worst corner                  +0.100 ns       +0.100 ns       +0.086 ns
Total negative slack                      0               0               0
Power in the workload                     11.560 mW       11.565 mW       10.680 mW
Power in service (analysis)               .               13.71 mW        18.67 mW
Cell area                                 501,221 um2     501,221 um2     461,300 um2
Macro area                                799,886 um2     799,886 um2     674,236 um2
Die area                                  3,371,760 um2   3,371,760 um2   3,008,880 um2
Utilization of the L core                 52.2%           52.2%           51.1%
Skew among core_clk flip-flops, slow      0.183 ns        0.183 ns        0.173 ns
core_clk insertion at slow                1.613 ns        1.613 ns        1.532 ns
Wire length                               2,030,660 um    2,031,940 um    1,678,350 um
Static IR drop, worst rail                0.090%          0.090%          0.279%
========================================  ==============  ==============  ==============

The power by class of C6's workload, from ``scripts/power_breakdown.py``
on its instance report, is given in the table below against S3.

========================================  ==============  ==============
Class                                     S3              C6
========================================  ==============  ==============
Flip-flops                                4.766 mW        4.712 mW
Clock buffers                             3.507 mW        2.830 mW
Macros                                    1.868 mW        1.899 mW
Combinational cells                       1.154 mW        0.997 mW
Clock gates                               0.233 mW        0.228 mW
Hold buffers                              0.031 mW        0.014 mW
========================================  ==============  ==============

The page macros take 0.171 mW against S3's 0.141 mW, since each read is
of a larger macro. The workload reads no valid page until its last flip.

In service (``make compact-service-power``, the bench's random run from
185 to 375 us) the derivative takes 18.67 mW, of which the three page
macros take 9.62 mW. The metal revision's six took 3.67 mW in the same
window. The page read enable of the derivative is high on every fabric
clock once a page is valid, while each of the metal revision's two
enables is high about half the time, and the sign-off command's power
check appears to count a macro's access at about the square of its
enable's duty (README, section 5). The derivative's figure is therefore
the nearer to the macros' datasheet energy (36.01 pJ a read at 77.76 MHz
is 2.80 mW a macro), and the metal revision's likely low by about 2.5 mW.

The worst setup path of C6 at the slow corner runs from the ``req_valid``
port to the enable of a request queue entry's clock gate, at +0.744 ns. In
C5 it was the row bitmap's read into the slot search (+0.727 ns), the
released layouts' worst path. The clock trees take 0.68 mW less than S3's,
with 873 buffers against 961 on the smaller die.

6. What failed or was not checked
=================================

* C1 and C3 overflowed at global routing and were not judged further. C2
  failed the own spare reach check.
* C4's whole sign-off was on the draft of the patch, whose synchronizer
  model runs failed, and C5 carried the first revision, which the review
  found open to a flip after a stopped clock. Neither is released. C5's
  whole sign-off was stopped when the final patch came.
* The own proof of the placed netlist against the RTL
  (``make compact-equivalence``) ended without a verdict after 1,324 s on
  C4's placement, as the low-power stepping's does. It is left out of
  ``make signoff``. The sign-off command's equiv and rtl checks prove the
  routed netlist against the synthesis and the RTL.
