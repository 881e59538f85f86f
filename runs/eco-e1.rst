..
   ----------------------------------------------------------------------------
   eco-e1.rst    Hold and transition ECO of the second stepping
   ----------------------------------------------------------------------------

====================================================
Runs E0 and E1: hold and transition ECO on run R6
====================================================

1. Runs
=======

The second stepping keeps the routed base of run R6 and tightens two
figures. Hold uncertainty rises from 40 to 60 ps on every clock, and the
transition limit on every net falls from 1.2 to 0.8 ns. The ECO
constraints source the base constraints and add these two lines, so the
base stays as it is and ``make route`` still rebuilds it. No RTL or test
change was needed, so the ECO carries no patch.

Run E0 timed the base database under the ECO constraints. Run E1 is the
ECO stage, ``make eco``, on the same database. It reads the base with its
extracted parasitics at both corners, repairs hold ends that miss, then
repairs slew, legalizes the new and resized cells with every other cell
locked, and routes again only the nets on changed cells. Fill is removed
before the edits and placed again after them.

The flow's extraction holds one process model. The slow corner reads it
with every capacitance 12% higher and the fast corner 12% lower, which
stands in for maximum and minimum RC.

2. Work list
============

Run E0 found setup and hold met in both modes at both corners. The base
had been repaired with a hold margin of 0.1 ns, so 60 ps of uncertainty
still left 68 ps of hold slack at the fast corner. The work list was
therefore transitions alone. The table below gives the base under the ECO
constraints, from the ECO stage's own timing.

===========  =========  =========  ======  =========  ===========  ======
Scene        Setup WNS  Setup TNS  Ends    Hold WNS   Slew pins    Worst
             (ns)       (ns)       failing (ns)       over 0.8 ns  (ns)
===========  =========  =========  ======  =========  ===========  ======
slow         +0.350     0.000      0       +0.142     55           0.960
fast         +2.234     0.000      0       +0.068     0            0.000
shift_slow   +2.149     0.000      0       +0.142     55           0.960
shift_fast   +5.261     0.000      0       +0.068     0            0.000
===========  =========  =========  ======  =========  ===========  ======

The 55 pins lie on 24 nets of two kinds. Single drivers of size 1 reach
the SRAM write mask registers across the bitmap rows (``_12667_`` to
``u_col_map.macro_wmask[13]``, 0.960 ns), and the scan enable's buffer
tree reaches the page macros' write registers (``load_slew5316`` and the
``rebuffer67xx`` inverters, 0.94 ns). A few lines of the slow corner's
report are given below.

::

   Pin                                     Limit     Slew    Slack
   u_col_map.macro_wmask[13]$_DFF_P_/D     0.800    0.960   -0.160 (VIOLATED)
   u_page1_0.macro_wmask[20]$_DFF_P_/SCE   0.800    0.942   -0.142 (VIOLATED)
   u_row_map.macro_wmask[55]$_DFF_P_/D     0.800    0.935   -0.065 (VIOLATED)
   rebuffer6965/A                          0.800    0.884   -0.084 (VIOLATED)

3. Cause and fix
================

The base was built to 1.2 ns, and the long runs from the engine band to
the macro pin rows were left on the smallest drivers. The scan enable
nets were not seen at first. Case analysis holds ``scan_en`` and
``scan_mode`` constant in both modes, and the timer checks no slew on a
held net, so the first ECO cleared the data nets only and the sign-off's
electrical check still found 18 scan enable pins up to 0.881 ns. These
nets switch in silicon whatever the mode. The ECO now lifts the case
analysis for its slew repair and for its own slew count.

The slew repair keeps 10% of the limit in hand, because the new wires are
estimated and sign-off extracts them afresh. It resized 20 cells and
inserted 24 buffers. Hold repair found no end below its margin of 30 ps
and added nothing. With its default settings the hold repair also pads
ends that meet hold narrowly, and a first trial added 526 buffers to 801
such ends. It now pads only the ends that miss.

4. Figures
==========

The table below compares the base under the ECO constraints with the ECO,
from the ECO stage's own timing on each database's extraction.

===========  =========  =========  =========  =========  ==========  ==========
Scene        Setup E0   Setup E1   Hold E0    Hold E1    Slews E0    Slews E1
             (ns)       (ns)       (ns)       (ns)       over 0.8    over 0.8
===========  =========  =========  =========  =========  ==========  ==========
slow         +0.350     +0.351     +0.142     +0.141     55          0
fast         +2.234     +2.234     +0.068     +0.068     0           0
shift_slow   +2.149     +2.149     +0.142     +0.141     55          0
shift_fast   +5.261     +5.261     +0.068     +0.068     0           0
===========  =========  =========  =========  =========  ==========  ==========

The quick sign-off of the ECO (slack, electrical, frozen and equiv) passed
every item of the four checks. Its figures are given in the table below.

==================================  ==================
Figure                              E1
==================================  ==================
Setup slack, func, slow (ns)        +0.413
Setup slack, shift, slow (ns)       +2.216
Hold slack, func, fast (ns)         +0.078
Hold slack, shift, fast (ns)        +0.078
Hold slack, func, slow (ns)         +0.175
Worst slew, slow (ns)               0.721 of 0.8
Cells added                         24
Cells resized                       20
Cells moved                         9, all resized
Nets routed again                   117
==================================  ==================

The project's own checks on the ECO are given in the table below. The
change share counts added, removed, resized and moved cells against the
base's 24,291 cells, fill aside.

==============================  ====================  ==================
Check                           Result                Limit
==============================  ====================  ==================
Cells changed                   44 (0.18%)            3% of the base
Router violations               0                     0
Antenna violations              0                     0
Hold buffer area                6.77% of cell area    8%
Clock pin slew, slow            0.336 ns              0.8 ns
Clock pin slew, fast            0.129 ns              0.8 ns
Equivalence with the base       proved, strict        proved
==============================  ====================  ==================

The proof compares the ECO netlist with the base netlist register by
register with scan enabled as well as disabled, so the scan chains are
proved too. It took 1.5 s. The router cured 11 antenna violations of the
rerouted nets with jumpers of its own, and one more by a jumper at global
routing, and no diode was needed.

The change check was seen to fail on four bad inputs. A DEF with every
twentieth cell moved by 480 nm gave 5.15% of cells changed. A report with
one short gave one router violation. A report with a line that is no
violation entry, and a missing report, each stopped the check. The proof
was seen to fail on an ECO netlist with one ``nand2`` swapped for a
``nor2``, and named that cell.

5. Weaknesses and open items
============================

Hold at the fast corner has 78 ps in hand at sign-off. That margin comes
from the base's own hold repair, and the ECO added no hold buffer, so a
re-routed base with less margin would make the ECO pad hold ends, and
could change more cells.

The corner parasitics scale capacitance alone, from the flow's extraction.
The ECO stage read no slew over 0.8 ns, and sign-off read a worst of
0.721 ns on its own extraction, so the 10% margin covered the difference
in this run. Resistance is the same at both corners.

The router routed 117 nets again where the ECO touched 96, because it also
moved wires of neighbouring nets. Wires of the clock tree may move too,
which the frozen check does not judge.

The sign-off's equivalence compares only with ``scan_en`` at 0. The
project's own proof covers scan as well, but it is a best-effort guard on
clock pulses and proves no crossing.

The whole sign-off of the ECO was not run in this record. Routing, DRC,
LVS, antenna, grid, IR drop and the bench on the ECO netlist are
therefore unchecked for the second stepping. The hand-off views of the
second stepping (LEF, Liberty and SPEF) are not yet built, only its GDS.
