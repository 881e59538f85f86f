..
   ----------------------------------------------------------------------------
   eco-e4.rst    ECO of the second stepping on run R10
   ----------------------------------------------------------------------------

==============================================
Runs E4 and E5: second stepping ECO on run R10
==============================================

1. Runs
=======

Run R10 replaced the base of runs E2 and E3. It was routed from the
current RTL, which no longer holds the row-indexed copy of plane a in the
recoloring engine, and its own whole sign-off passed. Run E4 is ``make
eco`` on R10 with the scripts of runs E2 and E3, in two rounds. Run E5 is
the same stage after the two fixes of section 3, built from commit
665040e in three rounds.

2. Work list
============

The base under the second stepping's constraints met setup with 0.236 ns
and hold with 0.069 ns at the fast corner. It broke the transition limit on
75 pins at the slow corner, up to 1.013 ns, and on none at the fast
corner. The worst nets were again read data of the map macro and write
masks of the bitmaps.

Run E4 cleared all 75 pins, but left five new ones over the limit on a
net that it had routed again, and fast hold fell from +0.069 to +0.039 ns.
The lines below are from the slow corner's report after run E4.

::

   Pin                                     Limit     Slew    Slack
   _14992_/B                               0.800    1.112   -0.312 (VIOLATED)
   _17940_/B                               0.800    1.111   -0.311 (VIOLATED)
   _14779_/A1                              0.800    1.111   -0.311 (VIOLATED)
   _14792_/A1                              0.800    1.111   -0.311 (VIOLATED)
   _14778_/X                               0.800    1.111   -0.311 (VIOLATED)

3. Cause and fix
================

3.1 Slew
--------

The five pins are the driver and the four loads of one net, ``_05703_``.
Its driver ``_14778_`` is a ``sg13g2_buf_1`` at (622.6, 1149.1) um, three
loads sit within 55 um of it, and the fourth, ``_14992_``, stands 310 um
to the north. In the base the net carried 0.07 pF of wire and the buffer
gave 0.441 ns. The ECO resized ``_14992_`` from ``sg13g2_nand2_2`` to
``sg13g2_nand2_1`` after buffering its output, so the net lost its wires
and was routed again. The new route carried 0.16 pF of wire and the slew
rose to 1.111 ns. No round of run E4 read an extraction that held this
route, so the repair never saw it. This is the case that the record of
runs E2 and E3 left open. The net is not held by case analysis, and no
port is on it.

The ECO stage now runs a third round, which starts from the second round's
database and reads its extraction. In run E5 the second round resized 2
cells and the third resized 1, and no pin was left over the limit. The
same resize of ``_14992_`` was made in run E5, and its net was routed
without a detour there.

3.2 Hold
--------

The fast hold end of run E4 was the write data of a page macro. The lines
below are from its path.

::

   0.126    0.210    2.054 v u_page0_1.macro_wdata[29]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.021    0.075    2.129 v load_slew3712/X (sg13g2_buf_1)
   0.109    0.112    2.241 v load_slew11779/X (sg13g2_buf_2)
   0.039    0.105    2.347 v load_slew3713/X (sg13g2_buf_4)
   0.026    0.057    2.404 v hold9872/X (sg13g2_buf_1)
                     2.404 v u_page0_1.u_macro/A_DIN[29] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                     0.039   slack (MET)

In the base, ``load_slew3712`` is a ``sg13g2_dlygate4sd3_1`` that drives a
long wire slowly. The slew repair turned it into a ``sg13g2_buf_1`` and
split its wire with a new buffer, so the path became faster. The router
did not cause this loss, since the ECO's estimate before routing already
gave the end +0.028 ns. The hold repair had run before the slew repair and did not see
it.

The ECO now sets the case analysis again after the slew repair and runs
the hold repair behind it. The hold margin rose from 30 to 65 ps. The
base has no end under 69 ps, so only ends that the ECO itself speeds up
are padded. In run E5 the repair resized ``hold9872`` to a
``sg13g2_dlygate4sd2_1``, the end is no longer among the twenty worst of
``core_clk`` (at least +0.077 ns), and the worst fast hold end is the
base's own at +0.069 ns.

4. Figures
==========

The table below compares the base under the second stepping's
constraints with runs E4 and E5, from the ECO stage's own timing on each
database's extraction. The setup slack of run E4 equals the base's in
every scene.

==========  ======  ======  ======  ======  ======  ======  ======  ======
Scene       Setup   Setup   Hold    Hold    Hold    Slews   Slews   Slews
            base    E5      base    E4      E5      base    E4      E5
            (ns)    (ns)    (ns)    (ns)    (ns)
==========  ======  ======  ======  ======  ======  ======  ======  ======
slow        +0.236  +0.236  +0.152  +0.152  +0.152  75      5       0
fast        +1.909  +1.909  +0.069  +0.039  +0.069  0       0       0
shift_slow  +2.162  +2.165  +0.152  +0.152  +0.152  75      5       0
shift_fast  +5.280  +5.281  +0.069  +0.039  +0.069  0       0       0
==========  ======  ======  ======  ======  ======  ======  ======  ======

The slews are counted over 0.8 ns with the case analysis lifted.

The quick sign-off of run E5 (slack, electrical, frozen and equiv) passed
every item of the four checks. Its figures are given in the table below.

==================================  ==================
Figure                              E5
==================================  ==================
Setup slack, func, slow (ns)        +0.405
Setup slack, shift, slow (ns)       +2.244
Hold slack, func, fast (ns)         +0.071
Hold slack, shift, fast (ns)        +0.071
Hold slack, func, slow (ns)         +0.161
Worst slew, slow (ns)               0.707 of 0.8
Worst load, slow (fF)               48.2 of 64
Cells added                         31
Cells resized                       23
Cells moved                         9, all resized
Nets routed again                   193
==================================  ==================

The project's own checks on run E5 are given in the table below.

==============================  ====================  ==================
Check                           Result                Limit
==============================  ====================  ==================
Cells changed                   54 of 23,989 (0.23%)  3% of the base
Router violations               0                     0
Antenna violations              0                     0
Hold buffer area                7.39% of cell area    8%
Clock pin slew, slow            0.464 ns              0.8 ns
Clock pin slew, fast            0.163 ns              0.8 ns
Equivalence with the base       proved, strict        proved
==============================  ====================  ==================

5. Whole sign-off
=================

The first whole sign-off of run E5 failed the rtl check after 12
minutes, and was stopped before it ended. The failure is given below.

::

   FAIL  rtl     426 of 4749 registers' next states differ from the RTL:
                 u_cmd_gen.cmd_data[23], u_cmd_gen.cmd_data[24], ... and 421 more

The 426 registers all lie in ``u_cmd_gen``, ``u_recolor_engine``,
``u_map_vld`` and the six page units. The base's configuration lists these
units as retimed, because synthesis uses states reachable from reset there
and the proof from reset of the placed netlist covers them. The ECO's
configuration lacked that table, so the check compared them from matching
start states. The same count on run E3 came from the same cause, and not
from the older RTL that its record blamed. The ECO's configuration now
carries the base's table, since the ECO netlist is proved equal to the
base netlist register by register.

The whole sign-off was then run again with ``--record`` on the same
database and took 30 minutes. It gave SIGNOFF PASS with 30 checks passed,
rtl and DRC among them, and rebuilt, levels, faults and record not
applicable. Its figures equal those of the quick run in section 4 and are
now in the recorded figures. The DRC check notes that density was not
checked.

The hand-off views of the second stepping were built again from run E5
with ``make handoff-eco``. Their netlist and GDS equal those of the ECO
stage.

6. Weaknesses and open items
============================

A third round covers a detour made by the second round, but a detour in
the third round would again be seen only at sign-off. In run E5 the third
round resized one cell and routed two nets again, and its extraction left
no pin over the limit. The stage does not fail on a slew in its own
after-report.

The hold margin of 65 ps is set from the base of run R10, whose worst
fast end has 69 ps. A base with less hold in hand would let the repair pad
its own ends, and hold buffers already take 7.39% of the cell area against
8%.

The slew repair still turns a base delay cell into a buffer where that
clears a slew, and the hold repair then restores the delay elsewhere on
the path. This costs two changed cells where one would do.

The remaining items of the earlier records still hold. The corners scale
capacitance alone, the router moves wires of neighbouring nets, and the
sign-off's proof holds ``scan_en`` at 0.
