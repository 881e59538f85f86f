.. ----------------------------------------------------------------------------
.. integration.rst    Hand-off views and chip integration of isaba_xcs
.. ----------------------------------------------------------------------------

==================================
Isaba-XCS Integration Notes
==================================

1 Design
========

Isaba-XCS is the middle-stage slot scheduler of a 16-port STM-4 VC-12
grooming cross-connect. It is delivered as one hardened block, ``isaba_xcs``,
in IHP SG13G2, with an L-shaped outline whose lower-right notch is left to
the fabric's crossbar datapath. Its function is specified in the Isaba-XCS
Interface Specification, and its structure, floorplan and clocking in the
Isaba-XCS Specification.

Release 1.4 delivers seven revisions. The base revision is signed off with
the hold and transition figures of the engineering samples. The ECO
revision of release 1.0 meets the tighter figures of the next stepping. The
fixed revision of release 1.1 is that ECO revision with a functional fix of
the page flip, for the next stepping in its place. The speed grade of
release 1.2 is the fixed revision's logic laid out anew for a core clock of
155.52 MHz, and it can take the fixed revision's place. The low-power
stepping of release 1.3 has the fixed revision's function at 137.5 MHz with
clock gates and a page read enable added, and it can also take the fixed
revision's place. The spares layout of release 1.4 is the low-power
stepping's logic laid out anew with spare cells for metal-only fixes, and
the metal revision is that layout with the low-power stepping's read
enable fault fixed in its metal layers. The first three differ as section 8
describes, the base's errata are given in section 9, the speed grade is
described in section 11, the low-power stepping in section 12, and the
spares layout, the metal revision and the low-power stepping's erratum in
section 13. Release 1.5 adds the compact derivative, the metal revision's
logic with both pages of the fabric map in three larger macros on a
smaller L, which section 14 describes. Release 1.6 adds the compact metal
revision, the compact derivative with three fixes in its Via1 to Metal3
layers, which section 15 describes. The launch hold revisions of section 16
replace all of these, which are no longer delivered.

2 Hand-off views
================

Each revision is handed over with the views in the table below. ``make
handoff`` builds the base revision's from its routed layout into
``build/handoff``, ``make handoff-eco`` the ECO revision's into
``build/handoff_eco`` and ``make handoff-fix`` the fixed revision's into
``build/handoff_fix``, with the same files and names. Both run the same
script and end with a check of the views, which fails on a missing or
empty view, a LEF without the L or with a shape in the notch, a Liberty
without a port's arcs or a clock's insertion delay, and a fast Liberty
whose clock-to-output equals the slow one's.

================ ===================== =================================================
View             Per                   Contents
================ ===================== =================================================
GDS              revision              merged layout with cells, macros and fill
LEF abstract     revision              outline as an OVERLAP polygon, pins with layers
                                       and antenna figures, obstructions
Liberty          corner                timing model of the block from the func
                                       constraints, with each clock's insertion delay
netlist          revision              routed gate-level Verilog with the SRAM instances
SPEF             corner                parasitics at the corner's RC
SDC              mode                  the block's own constraints for func and shift
pin order        revision              every pin with its edge, layer and position
================ ===================== =================================================

Views are written for the kit's slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners. The kit characterizes its SRAM macros for the fast corner at
-55 C, and the fast views use them as they are.

2.1 Parasitics
--------------

Each revision is extracted once, with the flow's nominal extraction rules
for IHP SG13G2 and the cut resistances of the technology LEF. The rules hold
a single process model, so the two RC corners are derived from that
extraction as sign-off derives them, as the table below shows.

========== ========= ====================== ==============
Corner     RC        Capacitance            Resistance
========== ========= ====================== ==============
slow       maximum   nominal x 1.12         nominal
fast       minimum   nominal x 0.88         nominal
========== ========= ====================== ==============

The scale is carried by the SPEF's capacitance unit, so ground and coupling
capacitance move alike. The kit's maximum and minimum rule sets lie 11.5%
above and 11.4% below its nominal set in capacitance, and about 3% either
way in resistance, which is not applied. On run R10 the block's SPEF held
3.0% more total capacitance and 0.3% less resistance than sign-off's own
extraction, at both corners. The chip's own extraction of the block should
be preferred for timing at the chip level.

2.2 Timing models
-----------------

Each corner's Liberty model is written in a session that loads only that
corner's libraries and reads only that corner's SPEF. With both corners
loaded, the fast model could take the slow corner's clock-to-output and
hide hold misses at the chip level. The model is written from the func
constraints without the driving cell, which would otherwise be counted into
every arc from an input. Each model holds setup and hold checks at the
inputs, clock-to-output arcs at the outputs, and each clock's insertion
delay as minimum and maximum clock tree paths. ``scan_en`` and
``scan_mode`` are held by case analysis and ``scan_out`` is held low in
functional operation, so these ports have no arcs. Scan shift is described
by the shift SDC alone. Path exceptions that name a destination or a
through point are not carried into the models, which can make them tighter
than the block.

3 Outline and notch
===================

The die is the L's bounding box, about 2,000 um wide. The notch at the lower
right takes a quarter of the box. The LEF abstract gives the box as the
block's size and the L as an OVERLAP polygon, and it carries no obstruction
inside the notch. The chip places the fabric's crossbar datapath in the
notch, where the fabric pins of the block face it from the notch's two
inner edges.

Inside the block's own layout the notch holds a placement blockage, routing
obstructions on every layer and no power grid. Nothing of the block is drawn
there.

The block uses Metal1 to Metal5 and TopMetal1. TopMetal2 is left to the
chip, which can route it over the whole block. The block draws no
TopMetal2, so the kit's TopMetal2 rules apply to the chip's own lines
alone: at least 2.0 um of width and of space, and 5.0 um of space between
lines wider than 5.0 um that run side by side for over 50 um. The block's
area counts toward the chip's TopMetal2 density of 25% to 70%, which the
chip's straps and fill must meet over it. Chip straps on TopMetal2 can
reach the block's supply straps through TopVia2 anywhere along them.

4 Pins
======

Pins are grouped by interface on the edges given in the table below. Bus
bits are placed in ascending order.

===================== ===================================================================
Edge                  Pins, in order
===================== ===================================================================
west, north to south  request link, completion, ``core_clk``, ``core_rst_n``, test,
                      ``ring_clk``, ``ring_rst_n``, ring
north, west to east   command link, east of the bitmaps
notch upper edge      ``fab_clk``, ``fab_rst_n``, ``fab_mfp``, ``fab_slot``,
                      ``fab_page``, from the inner corner eastward
notch inner side      ``fab_map``, from the inner corner downward
===================== ===================================================================

The pin order file and the LEF abstract of each revision give the exact
positions, and they are the reference for the chip. The ECO keeps every pin,
its layer and its order, so the two revisions fit one chip floorplan.

5 Power
=======

The block's supply pins, ``VDD`` and ``VSS``, are vertical straps on
TopMetal1, 4.0 um wide at a pitch of 60 um for each supply, starting 20 um
from the core's edge. The grid below them uses horizontal Metal5 straps
that also feed the SRAM macros, and Metal1 rails. The notch has no grid.

The block is signed off to a static IR drop of 3% per rail, measured from
its TopMetal1 supply pins. Sign-off measured 0.070% on VDD and 0.077% on VSS
on run R11.
This is the block's share only. The drop of the chip's grid up to those
pins adds to it, so the chip must keep its own drop within the chip's
budget less the block's 3%.

6 Clocks and timing
===================

The three clocks of the block are asynchronous to each other and to any
other clock of the chip. Each enters on its own pin, and the block has no
generated, divided or forwarded clock. They are given in the table below.

========== =========== ========== ===============================
Clock      Frequency   Period     Edge
========== =========== ========== ===============================
core_clk   137.5 MHz   7.2727 ns  west
fab_clk    77.76 MHz   12.860 ns  notch upper edge
ring_clk   25 MHz      40.0 ns    west
========== =========== ========== ===============================

In scan shift every clock runs at 25 MHz from its own pin.

Each clock enters through a strong buffer at its pin, and the trees of
``core_clk`` and ``ring_clk`` start at a second one in the middle of their
registers (the Isaba-XCS Specification, section 10.5). The clock pins of
the SRAM macros lead the flip-flops on purpose, because the macros need
about 0.88 ns of hold on their inputs at the slow corner. The insertion
delay from each clock pin to the flip-flops, the skew among them and the
SRAM pins' lead on the flip-flops' mean are given in the table below, for
run R11 at each corner's RC. The ECO revision keeps the tree, and its
figures lie within 3 ps of these.

========== ======== ==================== ========= ==================== ==========
Clock      Corner   Flip-flops (ns)      Skew (ns) SRAM pins (ns)       Lead (ns)
========== ======== ==================== ========= ==================== ==========
core_clk   slow     1.351 to 1.485       0.134     0.761 to 0.815       0.622
core_clk   fast     0.584 to 0.654       0.069     0.364 to 0.389       0.234
fab_clk    slow     1.007 to 1.030       0.023     0.502 to 0.571       0.484
fab_clk    fast     0.436 to 0.450       0.015     0.236 to 0.285       0.181
ring_clk   slow     0.811 to 0.825       0.014     none                 none
ring_clk   fast     0.356 to 0.367       0.012     none                 none
========== ======== ==================== ========= ==================== ==========

The clock gates of ``core_clk`` are reached 0.67 to 0.90 ns after the pin
at the slow corner. The Liberty views carry the insertion delays as their
minimum and maximum clock tree paths, counted from a sharp edge at the
pin.

The block was timed to the external delays in the table below, at the slow
corner for setup and at the slow and fast corners for hold. The delays count
from the mean arrival of each clock at the block's registers, not from the
clock pin. In the constraints each port delay names as reference the
register whose clock arrives nearest that mean at each corner, so the chip
must add the block's clock insertion delay to its own budgets, which the
Liberty views do.

========================= ============ ===========================
Ports                     Clock        Input and output delay
========================= ============ ===========================
``req_*``, ``req_done_*`` core_clk     0.0 to 3.6 ns
``cmd_*``                 core_clk     0.0 to 4.0 ns
``fab_*``                 fab_clk      0.0 to 4.5 ns
``ring_*``                ring_clk     0.0 to 16.0 ns
``scan_*`` in func        chain clock  0 to 40% of the period
every port in shift       40 ns clock  0.0 to 16.0 ns
========================= ============ ===========================

Every input was assumed driven by ``sg13g2_buf_4`` and every output loaded
with 15 fF. A stronger load or a weaker driver must be timed at the chip
with the Liberty views. The fabric samples ``fab_map`` four fabric clocks
after it launches ``fab_slot``, as the Isaba-XCS Interface Specification,
section 6.2, states, and the crossbar datapath in the notch must meet that.

7 Resets and test
=================

Each clock domain has its own active-low reset, ``core_rst_n``,
``fab_rst_n`` and ``ring_rst_n``. Each can be asserted at any time and
alone, at any phase of any clock, and its release is synchronized inside
the block, so the chip need not align it to a clock. The minimum length of
each reset and what a reset of that domain alone does at the ports are
given in the table below. The Isaba-XCS Interface Specification, section
8.1, states them in full.

=========== ================== ==============================================
Reset       Minimum length     At the ports
=========== ================== ==============================================
core_rst_n  4 core_clk cycles  ``req_ready``, ``req_done_valid`` and
                               ``cmd_valid`` low; a request in service is
                               dropped without completion. ``req_ready``
                               rises after a CLEAR_ALL command, at the edge
                               that the Isaba-XCS Interface Specification,
                               section 8.1, gives. ``fab_map`` and
                               ``fab_page`` keep running on the active page.
                               The ring reads STATUS and the counters as
                               they were before the reset until a wait
                               after the release, which that section also
                               gives.
fab_rst_n   4 fab_clk cycles   ``fab_map`` all zeros and ``fab_page`` 0 until
                               the next flip. The core rewrites its standby
                               page, and the request link keeps running.
ring_rst_n  4 ring_clk cycles  ``ring_out_frame`` low; the configuration
                               returns to its reset values. The core and
                               fabric sides keep running, and the core keeps
                               its FLIP_TIMEOUT until the first transfer
                               after the release returns it to the reset
                               value.
=========== ================== ==============================================

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0. In
scan mode the reset pins drive the domain resets directly, so the tester must
hold them inactive while it shifts. The block has eight scan chains, six on
``core_clk``, one on ``fab_clk`` and one on ``ring_clk``. The SRAM macros are
outside the chains, and so are the spare flip-flops that a metal revision
uses (section 16). The chains are listed in the Isaba-XCS Interface
Specification, section 11. The compact metal revision adds two rules for
its test patterns, given in section 15.4.

8 Revisions
===========

The three revisions differ as the table below shows.

=========================== ================= ======================= =========================
Item                        Base              ECO, release 1.0        Fixed, release 1.1
=========================== ================= ======================= =========================
hold uncertainty            40 ps             60 ps                   60 ps
transition limit, data      1.2 ns            0.8 ns                  0.8 ns
transition limit, clock     0.8 ns            0.8 ns                  0.8 ns
logic                       as built          unchanged               flip fix, ID stepping 1
clock tree                  as built          unchanged               unchanged
pins, pin order, outline    as built          unchanged               unchanged
instances changed           none              51 of 22,872 (0.22%)    203 of 22,897 against the
                                                                      ECO (0.89%): 122 added,
                                                                      80 removed, 1 resized
LEF obstructions, antenna   as built          follow the wiring       follow the wiring
=========================== ================= ======================= =========================

The ECO of release 1.0 is a timing ECO on the routed base (run E6 on run
R11). It adds, resizes or moves cells for hold and transition, keeps setup
met, and is proved equal to the base netlist, so it reads the base's ID.

The fixed revision (run F1 on run E6) is a functional ECO. The core reads
the page state only once the flip handshake has settled, and waits four
cycles after a COMMIT's batch before it sends COMMIT, as the Isaba-XCS
Interface Specification, section 12, describes. Its pins, pin order,
outline and clock tree are those of the ECO revision. At the ports it
differs from the ECO revision only in behaviour: the ID register reads
0x49580101, a COMMIT takes about 30 more ``core_clk`` cycles, a flip lost
to a fabric reset completes with FLIP_TIMEOUT, and STATUS bit 1 changes at
the core's read rather than at the acknowledge. Its pins and their
shapes are the ECO revision's. Its Liberty views differ from the ECO
revision's at 38 of 242 pins at the slow corner and 16 at the fast corner,
by at most 6 ps and 8 ps in any table entry, both at ``cmd_ready``, whose
load now includes the COMMIT's wait. The port budgets are unchanged, and
the chip must read the fixed revision's own views.

Each revision has its own views and is signed off on its own, and the chip
must read each revision's own abstract.

9 Errata of the base
====================

The base revision and the ECO revision of release 1.0 share the errata
below, which the fixed revision corrects, and so does the base with the
launch hold (run RH2, section 16). Software can tell the steppings apart by
the stepping field of the ID register (0 or 2 with the errata, 1 or 3
without).

================================ ========================================== ======================================
Erratum                          Effect                                     Shown by
================================ ========================================== ======================================
1, flip met by a fabric reset    with page-valid 0 before a flip, a         ``make flip-erratum``, run SM1 in
                                 fabric reset between E2 and E3 can be      runs/sync-model.rst
                                 seen by the acknowledge's synchronizer
                                 and missed by page-valid's. The next
                                 COMMIT names the page that ``fab_page``
                                 shows, its flip changes no page, and the
                                 time switches stay on their old page
2, batch met by a fabric reset   a fabric reset while commands of a         the Isaba-XCS Design Review,
                                 COMMIT's batch are unsent leaves part of   section 5, finding T2; no run on the
                                 the batch off the switches' active page,   base
                                 and the flip changes no page
================================ ========================================== ======================================

Both errata need a fabric reset while a COMMIT is in progress. System
software on the base avoids them by not asserting ``fab_rst_n`` from the
sending of a COMMIT until its completion, and by sending no COMMIT within
1 us after a fabric reset. Where a fabric reset cannot be held off, the
software waits for the COMMIT's completion and an empty queue (STATUS bit
5) and reads STATUS. Bit 2 (page valid) at 0 with bit 1 (core's active
page) at 1 is the state of erratum 1: a core reset of at least four cycles
then makes the core take page 1 as standby again, and the connections are
loaded anew. Otherwise one more COMMIT, with no request before it, flips to
the page opposite ``fab_page`` and gives the switches the whole batch,
which clears erratum 2. The fabric shows no traffic from the fabric reset
until that COMMIT's flip in either case.

10 Rebuilding a revision
========================

Every view rebuilds from the release commit on a machine with the tools
that the README lists. The delivered revisions are the launch hold
revisions of section 16, each made from the routed layout of an earlier
revision, which ``make`` builds first. The commands and their times on 15
cores are given in the table below, with the layouts at four threads and
the earlier layouts already built where a revision starts from one.

============================================ ============================================ ==========
Result                                       Command                                      Time
============================================ ============================================ ==========
every earlier layout and its views           ``make gds fix grade lp spare compact``      15 min
launch hold revision, one of the six made    ``make hold-base`` (or ``fix``, ``grade``,   2 to 3 min
by ECO                                       ``lp``, ``spare``, ``compact``)
metal revision on SH2 or CH2                 ``make hold-metal``, ``make                  1 min
                                             hold-compact_metal``
one revision's views                         ``make handoff-hold-base`` (or another name) 1 to 2 min
one revision signed off with its own checks  ``make hold-signoff-base`` (or another name) not timed
every delivered revision signed off          ``make signoff``                             not timed
============================================ ============================================ ==========

The layout is repeatable at a fixed thread count. ``make signoff`` builds
every layout and view first and then runs the sign-off command and the
project's own checks on the eight revisions in three lanes side by side,
and fails if any of them fails. The earlier revisions and their views
still build with their own targets (``make eco``, ``make fix``, ``make
metal``, ``make compact-metal`` and the ``handoff-`` targets), and ``make
signoff-earlier`` signs them off as release 1.6 did.

11 Speed grade at 155.52 MHz
============================

The speed grade of release 1.2 runs ``core_clk`` at 155.52 MHz (6.430 ns)
and takes the fixed revision's place in the chip's floorplan. Its logic is
the fixed revision's, so its ports behave exactly as that revision's and
its ID register reads the same 0x49580101. The fabric and ring clocks, the
port budgets in nanoseconds, 60 ps of hold uncertainty and the 0.8 ns
transition limit are unchanged. Unlike the fixed revision, it is a new
layout (run G6 in runs/grade-g1.rst), synthesized and placed for the
shorter period, with its own clock trees.

Its outline, pin names, pin shapes and layers, and pin order are those of
the fixed revision. ``make grade-views`` compares the abstract and the pin
order file with the fixed revision's and fails on any difference. The
obstructions and the antenna figures of 60 pins follow the new wiring.

The clock figures of run G6 at each corner's RC are given in the table
below. The port delays still count from the mean arrival of each clock at
the registers.

========== ======== ==================== ========= ==================== ==========
Clock      Corner   Flip-flops (ns)      Skew (ns) SRAM pins (ns)       Lead (ns)
========== ======== ==================== ========= ==================== ==========
core_clk   slow     1.362 to 1.512       0.149     0.786 to 0.824       0.654
core_clk   fast     0.596 to 0.670       0.074     0.372 to 0.400       0.247
fab_clk    slow     1.126 to 1.157       0.031     0.607 to 0.636       0.519
fab_clk    fast     0.488 to 0.501       0.013     0.274 to 0.303       0.206
ring_clk   slow     0.738 to 0.752       0.014     none                 none
ring_clk   fast     0.327 to 0.335       0.008     none                 none
========== ======== ==================== ========= ==================== ==========

The grade's views are written by ``make handoff-grade`` into
``build/handoff_155``, with the same files as the other revisions. Its
constraints and Liberty views are timed at 6.430 ns, so the chip must read
them, not the fixed revision's, when it runs the block at 155.52 MHz. The
worst arc of each interface's pins in the slow view is given in the table
below against the fixed revision's, from ``make grade-views``. Inputs give
the largest setup or hold requirement and outputs the largest
clock-to-output delay. Every value lies within the port budgets.

============== ========== ================== ================
Ports          Direction  Fixed revision     Speed grade
============== ========== ================== ================
``req_*``      inputs     1.495 ns           1.104 ns
``req_*``      outputs    4.279 ns           4.112 ns
``cmd_ready``  input      0.853 ns           0.970 ns
``cmd_*``      outputs    4.208 ns           4.129 ns
``fab_*``      inputs     0.727 ns           0.599 ns
``fab_*``      outputs    2.993 ns           3.157 ns
``ring_*``     inputs     3.904 ns           3.431 ns
``ring_*``     outputs    3.045 ns           2.906 ns
``scan_in*``   inputs     0.979 ns           0.958 ns
============== ========== ================== ================

A chip that runs the grade at 137.5 MHz can read the grade's views with
its own clock definition, since every path that meets 6.430 ns meets
7.273 ns. The fixed revision's views must not be used at 155.52 MHz.

12 Low-power stepping
=====================

The low-power stepping of release 1.3 runs at the fixed revision's clocks
and takes its place in the chip's floorplan. Its ports, protocol, port
budgets, reset and test behaviour are those of the fixed revision, and its
ID register reads the same 0x49580101. It differs inside: clock gates on
the SRAM wrappers' and the scheduler's registers, and a read enable on
port B of the page macros, so that only the page that the fabric uses is
read (the Isaba-XCS Specification, section 14). It is a new layout (run
LP2 in runs/lp-layouts.rst) with its own clock trees, at 60 ps of hold
uncertainty and the 0.8 ns transition limit.

Its power in the bench's workload is 11.32 mW at the typical corner,
against 34.41 mW for the fixed revision (runs LP0 and LP2). In that
workload the fabric sees no valid page until the reload's flip, near the
end, so the fixed revision read both pages for nothing most of the time.
With a valid page the stepping reads one page of three macros on every
fabric clock, which the fixed revision's report puts at about 2.03 mW a
macro, 6.1 mW in all.

Its outline, pin names, pin shapes and layers, and pin order are those of
the fixed revision. ``make lp-views`` compares the abstract and the pin
order file with the fixed revision's and fails on any difference. The
obstructions and the antenna figures of 60 pins follow the new wiring.

The clock figures of run LP2 at each corner's RC are given in the table
below. The port delays still count from the mean arrival of each clock at
the registers.

========== ======== ==================== ========= ==================== ==========
Clock      Corner   Flip-flops (ns)      Skew (ns) SRAM pins (ns)       Lead (ns)
========== ======== ==================== ========= ==================== ==========
core_clk   slow     1.393 to 1.560       0.167     0.797 to 0.840       0.646
core_clk   fast     0.593 to 0.689       0.096     0.389 to 0.421       0.237
fab_clk    slow     1.022 to 1.032       0.010     0.448 to 0.494       0.554
fab_clk    fast     0.446 to 0.451       0.005     0.204 to 0.246       0.223
ring_clk   slow     0.784 to 0.800       0.017     none                 none
ring_clk   fast     0.348 to 0.361       0.013     none                 none
========== ======== ==================== ========= ==================== ==========

The stepping's views are written by ``make handoff-lp`` into
``build/handoff_lp``, with the same files as the other revisions. Their
timing differs from the fixed revision's, so the chip must read the
stepping's own views. The worst arc of each interface's pins in the slow
view is given in the table below against the fixed revision's, from
``make lp-views``. Inputs give the largest setup or hold requirement and
outputs the largest clock-to-output delay. Every value lies within the port
budgets.

============== ========== ================== ==================
Ports          Direction  Fixed revision     Low-power stepping
============== ========== ================== ==================
``req_*``      inputs     1.495 ns           1.267 ns
``req_*``      outputs    4.279 ns           3.972 ns
``cmd_ready``  input      0.853 ns           0.922 ns
``cmd_*``      outputs    4.208 ns           3.986 ns
``fab_*``      inputs     0.727 ns           0.728 ns
``fab_*``      outputs    2.993 ns           3.009 ns
``ring_*``     inputs     3.904 ns           3.267 ns
``ring_*``     outputs    3.045 ns           3.197 ns
``scan_in*``   inputs     0.979 ns           0.979 ns
============== ========== ================== ==================

The power grid, its pins and the IR drop target are the fixed revision's.
The stepping's static drop is 0.097% of the supply in its workload.


13 Spares layout and metal revision
===================================

Release 1.4 adds two revisions of the low-power stepping for the chip's
masks (the Isaba-XCS Specification, section 15). The spares layout (run S3
in runs/spare-metal.rst) is the low-power stepping's logic laid out anew
with 31 groups of spare cells. The metal revision (run M6) is that layout
with the low-power stepping's read enable fault fixed in the metal layers
alone. Both run at the low-power stepping's clocks, take the fixed
revision's place in the chip's floorplan and read the ID 0x49580101.

13.1 Spares
-----------

Each group holds 20 spare cells with six tie-low cells and a tie-high: two
inverters, a buffer, two NAND2, two NAND3, two NOR2, a NOR3, an AND2, an
OR2, an AOI21, an OAI21, a MUX2, an XOR2, an XNOR2, two flip-flops with
reset (one with both outputs) and an antenna diode. There are 620 spare
cells and 217 tie cells, 9,843 um2 or 1.96% of the standard-cell area. The
groups stand beside ``page_flip``, ``fabric_read``, ``recolor_engine``,
``slot_search``, ``sched_ctrl`` and seven SRAM wrappers, on a 300 um grid
over the L's rows and wherever a logic cell lay more than 280 um from a
group. ``build/spare/reports/spare_groups.txt`` lists each group's place,
and ``doc/layout_spare.png`` shows them. Every logic cell lies within
319.5 um of a spare of each kind. Spare inputs are tied low, outputs are
open, and the spare flip-flops are held in reset, load no clock tree and
are in no scan chain. The spare cells are instances named ``spare_*`` in
the netlist and the DEF, and the chip's own checks should expect them.

13.2 Metal revision
-------------------

The metal revision changes 22 nets, deletes 2 and uses 7 spares of the two
groups beside ``page_flip`` and ``fabric_read``. No cell is added, removed,
moved or resized. The GDS differs from the spares layout's on Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5, which are the masks that the
revision needs, and every base layer, Metal1, TopVia1 and TopMetal1 stay
as they are. ``build/handoff_metal/changed_layers.txt`` lists them.

It closes the low-power stepping's read enable fault (section 13.4).
Each page macro's ``B_MEN`` and ``B_REN`` now come from a register without
reset, so no reset and no stopped ``fab_clk`` moves them between edges.
The fab side acts on a flip request one ``fab_clk`` later than before, so a
request that the synchronizer settles exactly at E1 of a multiframe slot
waits for the next multiframe slot. The acknowledge, the echo and the
core's handshake are unchanged.

13.3 Views and clocks
---------------------

Both revisions keep the fixed revision's outline, pin names, shapes,
layers and pin order. ``make spare-views`` compares the spares layout's
abstract and pin order file with the fixed and low-power steppings', and
``make metal-views`` the metal revision's with the spares layout's. The
spares layout's Liberty differs from the low-power stepping's at most
pins, as any new layout does. The metal revision's differs from the spares
layout's at 2 of 242 pins in the slow view, by +0.529 ns of setup at
``fab_mfp``, which now also feeds the enable registers, and by 5 ps at
``fab_slot[2]``. The worst arc of each interface in the slow view
is given in the table below.

============== ========== ================== ================== ==================
Ports          Direction  Low-power stepping Spares layout      Metal revision
============== ========== ================== ================== ==================
``req_*``      inputs     1.267 ns           1.485 ns           1.485 ns
``req_*``      outputs    3.972 ns           4.028 ns           4.028 ns
``cmd_ready``  input      0.922 ns           0.947 ns           0.947 ns
``cmd_*``      outputs    3.986 ns           4.253 ns           4.253 ns
``fab_*``      inputs     0.728 ns           0.735 ns           1.263 ns
``fab_*``      outputs    3.009 ns           3.221 ns           3.221 ns
``ring_*``     inputs     3.267 ns           3.214 ns           3.214 ns
``ring_*``     outputs    3.197 ns           3.249 ns           3.249 ns
``scan_in*``   inputs     0.979 ns           0.918 ns           0.918 ns
============== ========== ================== ================== ==================

The clock figures of both revisions at each corner's RC are given in the
table below. The metal revision's clock trees are the spares layout's, with
one more sink on a ``fab_clk`` leaf.

========== ======== ==================== ========= ==================== ==========
Clock      Corner   Flip-flops (ns)      Skew (ns) SRAM pins (ns)       Lead (ns)
========== ======== ==================== ========= ==================== ==========
core_clk   slow     1.430 to 1.613       0.183     0.824 to 0.886       0.640
core_clk   fast     0.607 to 0.697       0.090     0.399 to 0.436       0.241
fab_clk    slow     1.079 to 1.094       0.015     0.564 to 0.674       0.467
fab_clk    fast     0.454 to 0.474       0.020     0.248 to 0.319       0.179
ring_clk   slow     0.770 to 0.791       0.021     none                 none
ring_clk   fast     0.336 to 0.350       0.014     none                 none
========== ======== ==================== ========= ==================== ==========

``make handoff-spare`` and ``make handoff-metal`` write the views into
``build/handoff_spare`` and ``build/handoff_metal``. The chip must read
each revision's own views. The spares layout's power in the workload is
11.56 mW and the metal revision's 11.57 mW, at a static drop of 0.090% of
the supply.

13.4 Erratum of the low-power stepping
--------------------------------------

In the low-power stepping (run LP2) the page read enables are
combinational from ``page_flip``'s registers, which the fabric reset
clears at once. A fabric reset asserted in the cycle in which ``flip_now``
is high drops the not yet selected page's ``B_MEN`` and ``B_REN`` between
``fab_clk`` edges, and a reset can glitch a low enable while page-valid and
the page select clear. Port B only reads, and the map register and
page-valid are reset with the enables, so the read is discarded, but the
kit states no outcome for an enable that moves inside the macro's setup
and hold window. ``make read-enable-lp`` shows the moves on the low-power
RTL. Where the low-power stepping is used, a fabric reset should be
asserted only with ``fab_mfp`` low at the two ``fab_clk`` edges before it,
so that ``multiframe``, and with it ``flip_now``, is low when the reset
comes. That rule does not reach the glitch of a low enable, which depends
on the layout's delays and which no run has shown. The metal revision
needs no such rule.

14 Compact derivative
=====================

The compact derivative of release 1.5 holds both pages of the fabric map in
three two-port macros of 512 words, where every earlier revision used six of
256 words, and it is laid out on a smaller L (run C6 in runs/compact.rst).
Its RTL is the metal revision's with a fourth patch, and the layout is made
anew through the spares layout's scripts (the Isaba-XCS Specification,
section 16). It runs at the low-power stepping's clocks and limits and keeps
the fixed stepping's ports, protocol, pin names and pin order. Because the
page is now an address bit of the macros, the flip is decided one
``fab_clk`` edge earlier, and it differs from the metal revision's in two
edge cases (section 14.4). Its ID register reads 0x49580101, as the metal
revision's does, so software cannot tell the two apart by the ID. Its die
is lower than the released steppings', so the chip's floorplan must be made
for its own outline and pin positions (sections 14.1 and 14.2).

14.1 Outline
------------

The outline is the L of section 3 in a lower bounding box. The die and the
notch are given in the table below against the released steppings', from
the LEF abstracts of ``make handoff-fix`` and ``make handoff-compact``.

====================================== ============================ ============================
Figure                                 Released steppings           Compact derivative
====================================== ============================ ============================
die, the LEF's SIZE                    2,000 x 1,685.88 um          2,000 x 1,504.44 um
die area                               3,371,760 um2                3,008,880 um2
notch, to the lower right corner       from (999.84, 842.94) um     from (999.84, 752.22) um
notch share of the die                 25.0%                        25.0%
L, area of the OVERLAP polygon         2,528,685 um2                2,256,540 um2
obstruction shapes                     11,931                       9,276
====================================== ============================ ============================

The OVERLAP polygon has its corners at (0, 0), (999.84, 0),
(999.84, 752.22), (2,000, 752.22), (2,000, 1,504.44) and (0, 1,504.44) um.
The hand-off check measured its area against the L of the layout's rows,
and it found no pin and no obstruction in the notch. The block's layers and
the chip's TopMetal2 rules over it are those of section 3.

14.2 Pins
---------

Pin names, directions, layers, edges and order are those of the fixed
stepping (run F1), and ``make compact-views`` holds the pin order and layer
on each edge to F1's hand-off. Every pin keeps its x coordinate. The west
and north pins keep their distance from the top edge and are 181.44 um lower
than F1's, which is the difference in die height. The pins of the notch
keep their distance from its inner corner and are 90.72 um lower, as the
corner is. The first and last pin of each edge are given in the table
below, as centre positions from the pin order file
(``build/handoff_compact/isaba_xcs.pins``), with the pitch along the edge.

============================ ===== ====== ================================ ================================ ===========
Edge, pin order              Pins  Layer  First pin                        Last pin                         Pitch (um)
============================ ===== ====== ================================ ================================ ===========
west, north to south         100   Metal3 ``req_valid``, y 1,392.30 um     ``ring_out_frame``, y 893.34 um  5.04
north, west to east          34    Metal4 ``cmd_valid``, x 1,733.76 um     ``cmd_data[31]``, x 1,900.32 um  5.28 and
                                                                                                            4.80 in turn
notch upper edge, eastward   12    Metal4 ``fab_clk``, x 1,003.68 um       ``fab_page``, x 1,049.88 um      4.20
notch inner side, downward   96    Metal3 ``fab_map[0]``, y 748.02 um      ``fab_map[95]``, y 349.02 um     4.20
============================ ===== ====== ================================ ================================ ===========

The west pins stand at x 0.36 um, the north pins at y 1,504.08 um, the pins
of the notch's upper edge at y 752.58 um and those of its inner side at
x 999.48 um. F1's first and last pins lie at the same x, and at y
1,573.74 and 1,074.78 um on the west edge, 1,685.52 um on the north edge,
843.30 um on the notch's upper edge and 838.74 to 439.74 um on its inner
side. The supply pins are the TopMetal1 straps of section 5 at the same x
positions, 33 of each supply, shortened to the lower die. The abstract
lists 66 supply pin shapes against F1's 68.

14.3 Macros
-----------

The derivative contains seven SRAM macros, where the released steppings
contain ten. The three page macros stand in a stack in the left arm,
120 um from the notch edge, beside ``fabric_read`` and the fabric side of
``page_flip`` at the inner corner. The bitmaps stand along the top edge, and
the working map one 120 um pin channel above the top page macro. Every
macro keeps a 40 um halo. The placed lower-left corners are given in the
table below (the Isaba-XCS Specification, section 16.6). In the netlist and
the DEF each macro is the instance ``u_macro`` of the wrapper named here.

================ ================================= ================ ========== ========== ===========
Instance         Macro                             Size (um)        x (um)     y (um)     Orientation
================ ================================= ================ ========== ========== ===========
u_page_0         RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  193.92     7.56       MX
u_page_1         RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  193.92     347.33     R0
u_page_2         RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  193.92     607.10     MX
u_map_sel        RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  45.12      946.87     MX
u_map_vld        RM_IHPSG13_1P_256x16_c2_bm_bist   236.80 x 118.78  989.28     946.87     MX
u_row_map        RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   45.12      1,432.52   R0
u_col_map        RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   909.60     1,432.52   R0
================ ================================= ================ ========== ========== ===========

``u_page_0``, ``u_page_1`` and ``u_page_2`` hold bits 31:0, 63:32 and 95:64
of the map word. Slot s of page p is at address 256p + s, so address bit 8
is the page. The seven macros take 674,236 um2, against 799,886 um2 for the
ten of the released steppings.

14.4 Differences from the released steppings
--------------------------------------------

The derivative is built on the metal revision of release 1.4. What the
chip sees change against that revision is given in the table below. The
other released steppings share the metal revision's outline, pins and
port list.

================================ ============================ ============================
Item                             Metal revision, run M6       Compact derivative, run C6
================================ ============================ ============================
die                              2,000 x 1,685.88 um          2,000 x 1,504.44 um
SRAM macros                      ten, 799,886 um2             seven, 674,236 um2
standard-cell area               501,221 um2                  461,300 um2
pin names, layers, edges, order  the fixed stepping's         the fixed stepping's
pin positions                    the fixed stepping's         section 14.2
flip at the ports                Interface Specification,     two cases differ, given
                                 section 7                    below
ID register                      0x49580101                   0x49580101
power in the workload, typical   11.565 mW                    10.680 mW
static IR drop, VDD and VSS      0.090% worst rail            0.169% and 0.279%
scan chains                      section 7                    section 14.5
hand-off views                   ``build/handoff_metal``      ``build/handoff_compact``
================================ ============================ ============================

With both pages in one macro, the page is chosen by address bit 8 at the
edge E2 that reads the multiframe slot, so the derivative decides a flip at
the edge E1 that samples ``fab_mfp`` and takes it at E2 (the Isaba-XCS
Specification, section 16.3). It decides on the request that its
synchronizer has held at two edges, E0 and the edge before, where the
metal revision flipped on the request held at E0 and E1. The request
returned to the core is the synchronized request or the flip that is due,
each through a synchronizer of its own, so the returned request stays high
from the decision until the flip is taken. The two cases in which the flip
differs at the ports are given in the table below. Every other flip is
taken at the metal revision's edge, with the same ``fab_map`` and
``fab_page``.

==== ======================================== ======================== ================================
Case Condition                                Metal revision           Compact derivative
==== ======================================== ======================== ================================
(a)  the synchronizer settles the request     flips at E2              waits for the next multiframe
     exactly at E0                                                     slot
(b)  the flip is due at E1 and the            does not flip            flips at E2, with the
     synchronized request falls at E1, after                           acknowledge high for one
     a withdrawal by the watchdog or a core                            ``fab_clk`` cycle
     reset
==== ======================================== ======================== ================================

In case (a) the flip comes one multiframe later than on the metal
revision. A request settled at E1 waits for the next multiframe slot on
both. In case (b) ``fab_page`` changes with the first word of the new page
at E3, as in any flip. The core learns the outcome from the synchronized
page select, as the Isaba-XCS Interface Specification, section 7, states,
and a COMMIT withdrawn by the watchdog still completes with FLIP_TIMEOUT.
Case (b) needs a withdrawal within a few fabric cycles of the multiframe
marker. The interface specification gives both rules in that section, so
the fabric and the system software need no change, but a comparison of the
derivative's ports with the metal revision's, at the chip level, must
allow both cases.

The power grid, its pins and the IR drop target are those of section 5.
The derivative's power in the bench's workload is 10.680 mW at the typical
corner, 0.89 mW less than the metal revision's, with 1,678,350 um of wire
against 2,031,940 um. In service, with a page valid, the three page macros
read on every fabric edge. The Isaba-XCS Specification, section 16.7,
estimates the block at about 16 mW there, and the analysis run on C6
(``make compact-service-power``) measured 18.67 mW, against 13.71 mW for
the metal revision. The static IR drop of C6 is 0.169% of the supply on
VDD and 0.279% on VSS, against the specification's 3% per rail and 0.090%
for the metal revision.

The clock figures of run C6 at each corner's RC are given in the table
below. The ``core_clk`` lead on the SRAM pins is larger than in the
released layouts on purpose, so that it covers the hold of the page
macros' port A inputs without hold buffers (the Isaba-XCS Specification,
section 16.7). The port delays still count from the mean arrival of each
clock at the registers. The worst slew at a clock pin is 0.305 ns, on
``core_clk`` at slow, against a limit of 0.8 ns.

========== ======== ==================== ========= ==================== ==========
Clock      Corner   Flip-flops (ns)      Skew (ns) SRAM pins (ns)       Lead (ns)
========== ======== ==================== ========= ==================== ==========
core_clk   slow     1.358 to 1.532       0.173     0.599 to 0.634       0.834
core_clk   fast     0.579 to 0.683       0.105     0.265 to 0.299       0.354
fab_clk    slow     1.028 to 1.057       0.030     0.595 to 0.598       0.447
fab_clk    fast     0.422 to 0.435       0.013     0.291 to 0.294       0.137
ring_clk   slow     0.647 to 0.663       0.017     none                 none
ring_clk   fast     0.276 to 0.295       0.018     none                 none
========== ======== ==================== ========= ==================== ==========

The derivative's Liberty views differ from the fixed stepping's at 229 of
242 pins, in the slow view and in the fast view. The worst arc of each
interface's pins in the slow view is given in the table below against the
fixed stepping's, from ``make compact-views``. Inputs give the largest
setup or hold requirement and outputs the largest clock-to-output delay.

============== ========== ================== ==================
Ports          Direction  Fixed revision     Compact derivative
============== ========== ================== ==================
``req_*``      inputs     1.495 ns           1.668 ns
``req_*``      outputs    4.279 ns           4.108 ns
``cmd_ready``  input      0.853 ns           0.929 ns
``cmd_*``      outputs    4.208 ns           4.384 ns
``fab_*``      inputs     0.727 ns           0.762 ns
``fab_*``      outputs    2.993 ns           3.274 ns
``ring_*``     inputs     3.904 ns           3.664 ns
``ring_*``     outputs    3.045 ns           2.687 ns
``scan_in*``   inputs     0.979 ns           0.887 ns
============== ========== ================== ==================

``make handoff-compact`` writes the views of section 2 from the routed
layout into ``build/handoff_compact`` and ends with the same check of the
views. The chip must read the derivative's own views. The files are given
in the table below.

========================== ==================================================
File                       View
========================== ==================================================
isaba_xcs.gds              merged layout with cells, macros and fill
isaba_xcs.lef              LEF abstract
isaba_xcs.pins             pin order, with each pin's edge, layer and position
isaba_xcs.v                routed gate-level netlist with the SRAM instances
isaba_xcs_slow.lib         timing model at the slow corner
isaba_xcs_fast.lib         timing model at the fast corner
isaba_xcs_slow.spef        parasitics at the slow corner's RC
isaba_xcs_fast.spef        parasitics at the fast corner's RC
isaba_xcs_func.sdc         constraints of functional operation
isaba_xcs_shift.sdc        constraints of scan shift
========================== ==================================================

14.5 Resets and test
--------------------

The resets, their minimum lengths and what each does at the ports are
those of section 7, and so is the scan interface. The BIST pins of the
seven macros are tied off as in every revision, with ``A_DLY`` and
``B_DLY`` tied to 1. The page macros' unused ``A_REN``, ``B_WEN``,
``B_DIN`` and ``B_BM`` are tied off as well (the Isaba-XCS Specification,
section 16.2), each of the 224 tied inputs of a page macro on a tie cell of
its own beside the pin. The macros are outside the scan chains, and so are
the spare cells of the derivative's 29 spare groups, which are named
``spare_*`` as in section 13.1.

The derivative has eight scan chains on the clocks of section 7. Their
lengths are given in the table below against the metal revision's. The
core chains are shorter because the derivative has three page wrappers
fewer, and the ``fab_clk`` chain holds one flip-flop more.

======= ========== ==================== ====================
Chain   Clock      Metal revision       Compact derivative
======= ========== ==================== ====================
0 to 5  core_clk   730 or 731 each      695 each
6       fab_clk    117                  118
7       ring_clk   254                  254
all                4,755                4,542
======= ========== ==================== ====================

``make compact-scan-flush`` shifted a pattern through every chain of C6's
routed netlist, with no wrong or unknown bit, and each output became known
after exactly its chain's length. The floorplan check found the same chains
on the layout. The chain lengths and the logic that the chains capture
differ from every released stepping's, so the test patterns must be
generated for the derivative's own netlist, ``isaba_xcs.v`` of
``build/handoff_compact``. No pattern set of a released stepping applies to
it.

15 Compact metal revision
=========================

The compact metal revision of release 1.6 (run CM) is the compact
derivative's routed layout (run C6) with three fixes made in its metal
layers from C6's spare cells (the Isaba-XCS Specification, section 17).
The ID register gets a code of its own, the core holds off the page rewrite
after a fabric reset until the fabric side runs again, and port A of the
page macros writes nothing in scan shift. No cell is added, removed, moved,
resized or turned. The outline, the pins and their order, the clock trees'
cells and every base layer are C6's, so the revision takes C6's place in
the chip's floorplan. Its RTL is C6's with a fifth patch, and it is held to
C6's clocks and limits.

15.1 Outline, pins and masks
----------------------------

The outline of section 14.1 and the pins of section 14.2, with their names,
layers, positions and order, are unchanged, and so are the supply pins.
Wires and vias change on Via1, Metal2, Via2 and Metal3 only. The
revision's GDS was compared with C6's layer by layer over 34 GDS layers.
The layers that differ are given in the table below, with the number of
shapes and the area of the difference between the two layouts.

========== ========== ========== ============
Mask       GDS layer  Shapes     Area (um2)
========== ========== ========== ============
Via1       19/0       142        1.759
Metal2     10/0       1,462      379.181
Via2       29/0       410        7.347
Metal3     30/0       344        580.339
========== ========== ========== ============

The other 30 layers are unchanged, Metal1 and every layer from Via3 up
included, so these four masks are made new and every other mask of C6 is
reused. Metal1 is unchanged as a mask, although Via1 cuts are added and
removed on the cells' Metal1 pins. A net that gains a pin gets a new branch
from its existing wire on Metal2 and Metal3. A net that loses a pin loses
the whole branch to it, with no floating remainder, so the cuts add no
antenna area and no load. The wires differ from C6's, so the chip must read
the revision's own netlist, parasitics and timing models.

15.2 Differences from the compact derivative
--------------------------------------------

What the chip sees change against C6 is given in the table below.

================================= ============================== ==============================
Item                              Compact derivative, run C6     Compact metal revision, run CM
================================= ============================== ==============================
RTL                               metal revision's with a        C6's with a fifth patch
                                  fourth patch
ID register                       0x49580101                     0x49580201
rewrite after a fabric reset      starts 3 to 4 ``core_clk``     starts once the fabric side
                                  cycles (22 to 29 ns) after     has shown a ``fab_clk`` edge
                                  the reset asserts              since the release
``fab_clk`` stopped after a       requests complete, a COMMIT    no request served and no
fabric reset that page-valid      completes with FLIP_TIMEOUT    COMMIT sent until ``fab_clk``
showed                                                           runs
port A of the page macros in      writes words of both pages     neither writes nor reads
scan shift
test pattern rules                resets held inactive in        section 15.4
                                  shift (section 7)
layout                            new                            C6's, with 24 spares of five
                                                                 groups used and 56 nets changed
clock trees                       as laid out                    C6's cells, with one more sink
                                                                 on a ``fab_clk`` leaf and two
                                                                 more on a ``core_clk`` leaf
outline, pins, pin order          sections 14.1 and 14.2         unchanged
masks                             all new                        Via1, Metal2, Via2 and Metal3
                                                                 new, every other mask C6's
================================= ============================== ==============================

With ``fab_clk`` stopped when a fabric reset comes, the read address and
read enable of the page macros' port B have no reset and keep the page and
slot last read until the next ``fab_clk`` edge. C6 rewrites the page
opposite the reset page select at once, which can be the page that port B
holds, and a ``fab_clk`` restart during the rewrite can then present one
address to both ports of a page macro. CM starts the rewrite only once the
fabric side has shown a ``fab_clk`` edge since its reset was released. A
flip-flop on ``fab_clk`` records that edge, and a two-stage synchronizer
passes it to the core. The page-valid fall is seen as in C6, so the check
before COMMIT is unchanged, and only the start of the rewrite waits. The
wait shows at the ports as a later ``req_ready``, later completions and a
later COMMIT command after a fabric reset. If ``fab_clk`` never restarts
after a fabric reset that page-valid showed, CM serves no request and
sends no COMMIT until it runs, so a chip that stops ``fab_clk`` and resets
the fabric side must restart ``fab_clk`` before it expects more
completions. The Isaba-XCS Interface Specification, sections 7 and 12.4,
gives the length of the wait, the case of a fabric reset with no page
valid, and three sequences of C6 that remain, in which the core can still
write the page that port B holds while ``fab_clk`` is stopped.

In C6 the page wrappers' strobe, address, data and mask registers are on
the scan chains, so in shift they drive port A with shifted values and
port A writes words of both pages. CM drives each page macro's
``A_BIST_EN`` from ``scan_en`` through spare buffers or a pair of
inverters. While ``scan_en`` is high, port A takes its BIST inputs, which
are tied low, and neither writes nor reads. Port B reads in shift as in
C6.

15.3 ID register
----------------

The ID register's fields and the code of every revision are given in the
Isaba-XCS Interface Specification, section 9.2. The revisions are given in
the table below with their layouts. The eight launch hold revisions, from
RH2 on, replace the nine earlier ones, which are no longer delivered.

============================================ ====== ===========================================
Revision                                     Run    Layout
============================================ ====== ===========================================
base                                         R11    base RTL, full-size outline
ECO revision, release 1.0                    E6     timing ECO of R11
fixed revision, release 1.1                  F1     flip fix, full-size outline
speed grade, release 1.2                     G6     F1's logic at 155.52 MHz
low-power stepping, release 1.3              LP2    clock gates and a page read enable
spares layout, release 1.4                   S3     LP2's logic with spare cells
metal revision, release 1.4                  M6     S3 with the read enable fix in metal
compact derivative, release 1.5              C6     both pages in three macros, compact L
compact metal revision, release 1.6          CM     C6 with three fixes in metal
base with the launch hold                    RH2    R11 with the launch hold, in place of R11
                                                    and E6
fixed revision with the launch hold          FH2    F1 with the launch hold
speed grade with the launch hold             GH2    G6 with the launch hold
low-power stepping with the launch hold      LH2    LP2 with the launch hold
spares layout with the launch hold           SH2    S3 with the launch hold
metal revision with the launch hold          MH2    SH2 with M6's change in metal
compact derivative with the launch hold      CH2    C6 with the launch hold
compact metal revision with the launch hold  CMH2   CH2 with CM's change in metal
============================================ ====== ===========================================

Revisions that share a code cannot be told apart over the ring, since none
of their differences shows in a register. Their outline or clock is known
to the chip that places them, and the chip must record which layout it
placed in its own ID.

15.4 Resets and test
--------------------

The resets, their minimum lengths and what each does at the ports are those
of section 7, except that the rewrite after a fabric reset waits as section
15.2 describes. The macros' BIST pins other than the page macros'
``A_BIST_EN`` are tied off as in section 14.5.

The scan chains are C6's, with the lengths of section 14.5. The three spare
flip-flops that the revision uses, ``fab_live`` and the two stages of
``u_live_sync``, are on no chain, as no spare cell is. Scan can therefore
neither load nor observe them, and faults on them and on the ``fab_down``
net that they drive are lost to the revision's patterns. The coverage
reported for the patterns must note that loss. The logic that the chains
capture differs from C6's in the ID bits, the rewrite hold and the page
macros' ``A_BIST_EN``, so the patterns must be generated on CM's own
netlist, and no pattern set of C6 applies unchanged.

Two rules apply to the patterns besides holding the resets inactive in
shift (section 7):

* Before each capture, a pattern that must keep the page contents loads 0
  into the three ``u_page_*.macro_write`` registers. In capture ``scan_en``
  is low and port A works as in function, so a capture edge writes a word
  wherever that register holds 1.
* ``scan_en`` changes only while ``core_clk`` is low at the page macros.
  ``A_BIST_EN`` also selects the macro's BIST clock, so a change with
  ``core_clk`` high gives port A a clock edge. The macro's Liberty has no
  timing arc on ``A_BIST_EN``, so no timing check covers this rule, and the
  tester's timing of ``scan_en`` must keep it.

16 Launch hold revisions
========================

In every earlier revision a reset of one domain alone could let the other
domain capture a FLIP_TIMEOUT, STATUS or counter word while it changed, a
value that nobody wrote. Each launch hold revision is an earlier
revision's routed layout with the launch of that crossing fixed by a
functional ECO, or for MH2 and CMH2 the metal change of M6 or CM made again
on such a layout (the Isaba-XCS Specification, section 18). Section 15.3
lists them with the revisions that they replace. For the chip they differ
from those revisions in the points below.

* The pins, their order, the outline and the supply pins are those of the
  revision replaced, so each takes its place in the chip's floorplan. RH2
  is repaired to the second stepping's hold and transition figures and
  signed off with them, so it takes the place of E6 as well as R11.
* The layouts differ from those of the revisions replaced, and each
  revision has its own views, which the chip must read. ``make
  handoff-hold-NAME`` writes them into ``build/handoff_hold_NAME``, where
  NAME is base, fix, grade, lp, spare, metal, compact or compact_metal. The six layouts made by the functional
  ECO need every mask new. MH2 and CMH2 share their base layers with SH2
  and CH2.
* The ID register reads a new code (the Isaba-XCS Interface Specification,
  section 9.2).
* After a core reset the ring reads STATUS and the counters as they were
  before the reset, until a wait after the release and one transfer (the
  Interface Specification, section 8.1). Software that reads STATUS bit 0
  (initialization done) after a core reset must allow for it. After a ring
  reset the core's FLIP_TIMEOUT returns to the reset value one ring cycle
  later than before, within the same bound.
* The seven flip-flops that the ECO adds are scan flip-flops on their
  domain's chain, just ahead of the request register of their direction,
  and the launch registers stay on their chains with their reset pins
  tied. The ring chain is one longer and one core chain six longer than in
  the revision replaced (the Isaba-XCS Verification Plan, section 17).
  MH2 and CMH2 keep the misses of their metal changes: the spare
  flip-flops that those use are on no chain (1 in MH2, 3 in CMH2), and
  faults on them are lost to the patterns (the Isaba-XCS Specification,
  section 9). The coverage reported for those two must note that loss.
  The patterns must be generated on each revision's own netlist, and no
  pattern set of an earlier revision applies.

The clocks, the resets and their minimum lengths are those of the revision
replaced. The cases that the launch hold leaves, among them a ``ring_clk``
stopped across a core reset, are given in the Isaba-XCS Specification,
section 18.6.
