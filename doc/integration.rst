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

Two revisions are delivered. The base revision is signed off with the hold
and transition figures of the engineering samples. The ECO revision meets
the tighter figures of the next stepping and differs from the base only as
section 8 describes.

2 Hand-off views
================

Each revision is handed over with the views in the table below. ``make
handoff`` builds the base revision's from its routed layout into
``build/handoff``.

================ ===================== =================================================
View             Per                   Contents
================ ===================== =================================================
GDS              revision              merged layout with cells, macros and fill
LEF abstract     revision              outline as an OVERLAP polygon, pins, obstructions
Liberty          corner                timing model of the block, from the func constraints
netlist          revision              routed gate-level Verilog with the SRAM instances
SPEF             corner                parasitics extracted from the routed layout
SDC              mode                  the block's own constraints for func and shift
pin order        revision              every pin with its edge, layer and position
================ ===================== =================================================

Views are written for the kit's slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners, each in a session of its own. The kit characterizes its SRAM
macros for the fast corner at -55 C, and the fast views use them as they
are. The base revision's two SPEF files hold one extraction, since the
layout tool's extraction rules have one process model. Sign-off extracts
maximum and minimum RC afresh, and the chip's own extraction of the block
should be preferred for timing at the chip level.

The ECO revision's views are built by ``make handoff-eco`` into
``build/handoff_eco``, with the same files and names as the base's. Its pins,
pin order file and outline are the base's. Its LEF abstract differs from the
base's in the obstructions, which follow the ECO's wiring, and in the antenna
figures of pins whose nets the ECO rerouted, so the chip must read each
revision's own abstract. Its SPEF and Liberty view of each corner carry the
extraction with the capacitance 12% above it at the slow corner and 12% below
it at the fast corner, as the ECO was timed.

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
chip, which can route it over the whole block. The kit's spacing rule for
wide TopMetal2 lines that run side by side then concerns only the chip's own
lines.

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

The block's supply pins, ``VDD`` and ``VSS``, are straps on TopMetal1. The
grid below them uses vertical TopMetal1 straps, horizontal Metal5 straps
that also feed the SRAM macros, and Metal1 rails. The notch has no grid.

The block is signed off to a static IR drop of 3% per rail, measured from
its TopMetal1 supply pins. This is the block's share only. The drop of the
chip's grid up to those pins adds to it, so the chip must keep its own drop
within the chip's budget less the block's 3%.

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

The block was timed to the external delays in the table below, at the slow
corner for setup and at the slow and fast corners for hold. The delays count
from the mean arrival of each clock at the block's registers, so the chip
must add the block's clock insertion delay, which the Liberty views carry.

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
``fab_rst_n`` and ``ring_rst_n``. Each can be asserted at any time and alone,
and its release is synchronized inside the block, so the chip need not align
it to a clock. The minimum length of each reset and what it does are given
in the Isaba-XCS Interface Specification, section 8.1.

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0. In
scan mode the reset pins drive the domain resets directly, so the tester must
hold them inactive while it shifts. The block has eight scan chains, six on
``core_clk``, one on ``fab_clk`` and one on ``ring_clk``. The SRAM macros are
outside the chains. The chains are listed in the Isaba-XCS Interface
Specification, section 11.

8 Revisions
===========

The base and ECO revisions differ as the table below shows.

=========================== ===================== =========================
Item                        Base                  ECO
=========================== ===================== =========================
hold uncertainty            40 ps                 60 ps
transition limit, data      1.2 ns                0.8 ns
transition limit, clock     0.8 ns                0.8 ns
logic and clock tree        as built              unchanged
pins, pin order, outline    as built              unchanged
instances changed           none                  at most 3%, added, resized or moved
=========================== ===================== =========================

The ECO is a timing ECO on the routed base. It adds, resizes or moves cells
for hold and transition, keeps setup met, and is proved equal to the base
netlist. Because the logic is unchanged, both revisions read the same value
in the ID register (Isaba-XCS Interface Specification, section 9.2), and
software cannot tell them apart. Each revision has its own views and is
signed off on its own.
