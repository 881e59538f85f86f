..
   ----------------------------------------------------------------------------
   fix-f1.rst    Flip fix of the second stepping on run E6
   ----------------------------------------------------------------------------

==============================================
Run F1: flip fix of the second stepping on E6
==============================================

1. Run
======

Run F1 puts the flip fix of release 1.1 into the routed second stepping of
release 1.0, run E6, as a functional ECO. ``make fix`` applies
``eco/fix/flip_settle.patch`` to a copy of the released RTL and bench,
synthesizes the patched RTL with the base's script, computes the netlist
edits with ``scripts/eco_patch.py``, and applies them to E6's routed
database in ``eco/fix/edit.tcl``. Two rounds of the second stepping's own
ECO script, ``eco/eco.tcl``, then repair hold and transitions on the
extraction of the round before. Every step ran at four threads. The layout
of this record is that of commit e357579, and the figures below come from
it.

2. Patch
========

Synthesis of the patched RTL gave the same 4,749 registers by name as the
released RTL's, so the fix adds no register, the scan chains keep their
flip-flops and the clock tree needs no new leaf. The patch compared 17,434 observation points (each
register's functional D input, every macro input, clock-gate enable and
output) between E6's routed netlist and the patched synthesis, by 4,224
random patterns and then a proof over each point's cone. 27 points differed
on the patterns and 3 more were not proven equal, and all 30 were patched:
the sequencer's state, standby page, quiet counter and timeout flag, the
page writer's read address, read enable and write slot, which follow the
rewrite start, the command FIFO's valid, which follows the later COMMIT
push, and bit 0 of the ring's read word, which carries the ID's stepping
bit. Each cone was copied from the synthesis down to nets that E6 already
had (105 reused, 5 more through an inverter), and the 80 cells left without
a load were swept. No point was left after the patch.

``make fix-patch`` proves the patched netlist, and the routed database with
the edits applied, equal to the patched synthesis with the equivalence
checker, register by register with ``scan_en`` at 0. A patch with one new
gate left out (``--drop-new-gate``) is rejected by the script and found
not equivalent by the checker. The lines below are from the report.

::

   Observation points  17434
   Differing points    27 by simulation, 3 more not proven equal
   New instances       115
   Reused nets         105 (8 by leaf proof), 5 more through an inverter
   Swept instances     80
   Points left after the patch  0 differing, 0 not proven

3. Layout
=========

Each new cell was placed at the centre of the placed cells it connects to
and legalized with every other cell locked, and the largest legalization
move was 91 um. The new cells come sized for no wires, so setup was repaired
on placement estimates for the new nets with the extraction of E6 for all
others, with the transition margin of the ECO rounds (10%). A first try
with a 15% margin resized 18 cells of E6 and buffered 21 nets, most of them
untouched by the fix, and the router then rebuilt one of them, a long net
across a page macro, with a TopMetal1 spacing fault that two more routes
did not clear. With the ECO rounds' margin only the new logic's nets were
repaired, six of its nets were buffered, and every route
ended without a fault. Routing rebuilt the 257 nets whose pins changed. The
first repair round buffered one net that the new routes had lengthened past
0.8 ns, and the second changed nothing.

Against E6, 203 instances changed, as the table below shows.

================================= ========= ==================================================
Change                            Cells     Kind
================================= ========= ==================================================
added by the patch                115       nor2 17, inv 16, o21ai 15, nand2 12, a22oi 10,
                                            nand3 8, nor3 7, and 30 others
added by repair                   7         six buffers of the edit's repair, for transition
                                            and fanout, and one transition buffer of the first
                                            repair round
removed                           80        the gates of the old cones: nor2 15, a22oi 11,
                                            inv 11, o21ai 11, nor3 7, and 25 others
resized                           1         one inverter of E6's repair, inv_1 to inv_2
moved                             0
total                             203       0.89% of E6's 22,897, the ECO check's limit 3%
================================= ========= ==================================================

Against the base, run R11, 254 instances changed (147 added, 80 removed, 27
resized, 12 moved), 1.11% of its 22,872. The clock tree, pins, pin order
and outline are E6's, as the sign-off command's frozen check confirms.

4. Timing
=========

The worst path of each clock in the functional mode is given in the table
below, from the project's timing of the extracted layout at each corner's
RC. Sign-off's own figures are in section 5.

========== ====== ======== ================================================================
Clock      Check  Slack    Path
========== ====== ======== ================================================================
core_clk   setup  +0.761   row bitmap read word to the slot search's row slot (unchanged)
core_clk   hold   +0.071   page macro write data register to the page macro
fab_clk    setup  +3.993   page macro read to the parity flag
fab_clk    hold   +0.086   ``fab_map[95]`` register to its port
ring_clk   setup  +18.377  ``ring_in_frame`` to the read word
ring_clk   hold   +0.108   ``ring_in_frame`` to the frame output register
========== ====== ======== ================================================================

The worst setup path through the new cells ends at the standby page
register with +1.134 ns at slow. The worst hold path through them ends at
the command valid register with +0.143 ns at fast.

5. Sign-off
===========

The figures below are from ``signoff run signoff/isaba_xcs_fix.toml``,
first with ``--only size,placement,routing,power,slack,bench,constrained,exceptions
--record``, which wrote them to runs/signoff.csv, and then whole with
``--release``. The table compares them with E6's whole run.

=============================== ============== ==============
Figure                          E6             F1
=============================== ============== ==============
setup slack at slow             +0.959 ns      +0.959 ns
hold slack, 60 ps uncertainty   +0.082 ns      +0.081 ns
cell area                       478,087 um2    478,459 um2
wire length                     2.022e6 um     2.032e6 um
power                           34.39 mW       34.41 mW
hold cells, share of cell area  4.50%          4.50%
worst clock pin slew at slow    0.326 ns       0.327 ns
core_clk insertion at slow      1.351-1.484 ns 1.351-1.484 ns
core_clk skew at slow           0.133 ns       0.133 ns
fab_clk, ring_clk insertion     1.030, 0.825   1.030, 0.825
utilization of the L core       51.3%          51.3%
bench commit cycles             608            627
=============================== ============== ==============

The whole run with ``--release`` ran on commit c50d434 in 12 minutes 47
seconds and ended with SIGNOFF PASS, 31 checks passed and three not
applicable (no rebuilt view, no hardened macro, no listed fault). The
lines below are from its report. The static IR drop was 0.077% on VSS, the
DRC deck's 590 rules found nothing, LVS and the frozen check passed, the
bench ran 12 runs, and the gate-level runs passed on the synthesized and
the final netlist from three random starts and from all ones.

::

   PASS  frozen       4 of 4 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  rtl          6 of 6 items passed, 297 s
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   PASS  coverage     lines 99.781 %, branches 99.183 %
   SIGNOFF PASS isaba_xcs-fix: 31 passed; not applicable: rebuilt, levels, faults

The mutants were drawn on the patched RTL. Of the four survivors, three are
those of the base (bit 30 of REQUESTS, the parity-failure constant, the
engine's plane-a load state). The fourth, the engine's write mask in
WRITE_LAST, is proved equal at the engine's ports with its direct input
held at either value (``make engine-mask-proof``), as the Isaba-XCS
Verification Plan, section 9, explains.

6. Own checks
=============

``make fix-checks fix-equivalence fix-scan-flush fix-reset-x
fix-sync-model`` passed on this layout. Clock slew, insertion and skew
were checked at both corners in both modes with no failure, hold cells
are 1,980 (4.50% of cell area, limit 8%), utilization 51.3% of the L core,
and a whole global route of the fixed netlist with the base's capacities
ends with no overflow. The scan shift passes through all eight chains of
the routed netlist, the four-state reset check sampled 962 core, 544
fabric and 174 ring edges with no unknown value on the patched RTL, and
the 87 synchronizer model runs of the second stepping pass. The equivalence
checker proves the routed netlist equal to the patched RTL's reference.

7. Not checked
==============

The incremental route of the edit prints no congestion report, so overflow
was judged on a separate whole global route, which is not the route that
was used. The patch's proof holds ``scan_en`` at 0, so scan shift rests on
the scan flush run alone.
