..
   ----------------------------------------------------------------------------
   release-1.5.rst    make signoff on a clean clone for release 1.5
   ----------------------------------------------------------------------------

==========================================
Release 1.5: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit 29ce69f ran ``make signoff`` to the end,
with the locked limits beside it, an empty home folder and no build folder
from earlier runs. It rebuilt the base from synthesis, the release 1.0
stepping (run E6) on it, the fixed revision (run F1) on E6, the speed grade
(run G6), the low-power stepping (run LP2), the spares layout (run S3) and
the compact derivative (run C6) from their RTL, and the metal revision
(run M6) on S3, and wrote and checked the hand-off views of the seven, one
after another. It then ran the sign-off command on each without the
release bars, with the project's own checks, in three lanes side by side:
the base, F1 and G6 in one, LP2, S3, M6 and the direct-hold assertion in
another, and the compact derivative in the third. The make ended with
exit 0 after 155.5 minutes on 15 cores, from 13:11:45 to 15:47:18. The
later commits of the release change documents and run records only. The
steps, with their ends read from the outputs' times, are given in the
table below.

=====================================================  ==============  ===============
Step                                                   Time            Result
=====================================================  ==============  ===============
every layout, from synthesis to GDS, and the views of  13:11 to 13:32  built, views
the seven revisions                                                    passed
base sign-off (lane 1)                                 13:32 to 14:06  SIGNOFF PASS, 30
base's own checks, scan shift, reset check, flip       14:06 to 14:12  passed, erratum
erratum case                                                           shown
F1 sign-off                                            14:12 to 14:37  SIGNOFF PASS, 31
F1's own checks, proofs, scan shift, reset check,      14:37 to 14:48  passed, 87 of 87
model runs                                                             model runs
G6 sign-off                                            14:48 to 15:18  SIGNOFF PASS, 31
G6's own checks, proof, views, scan shift              15:18 to 15:20  passed
LP2 sign-off (lane 2)                                  13:32 to 14:08  SIGNOFF PASS, 31
LP2's own checks, views, scan shift, reset check,      14:08 to 14:24  passed, 87 of 87,
model runs, gating check                                               2 of 2
S3 sign-off                                            14:24 to 14:48  SIGNOFF PASS, 31
S3's own checks, views, scan shift                     14:48           passed
M6 sign-off                                            14:48 to 15:17  SIGNOFF OPEN, 30
                                                                       and the pending
                                                                       Metal1 item
M6's own checks, masks, views, scan shift, and on its  15:17 to 15:38  passed
RTL the reset check, model runs, gating, stopped
clock and read enable checks, and the read enable
check on its netlist
direct-hold assertion on the fixed and low-power RTL   15:38 to 15:43  24 of 24 runs
C6 sign-off (lane 3)                                   13:32 to 14:07  SIGNOFF PASS, 30
C6's own checks, views and their fault run, scan       14:07 to 14:46  passed, each
shift, and on its RTL the reset check, model runs,                     fault run caught
gating, stopped-clock and read enable checks, read
enable on the routed netlist, port comparison, parity
test and direct-hold, with their fault runs
=====================================================  ==============  ===============

2. Results
==========

The layouts of all eight revisions, R11, E6, F1, G6, LP2, S3, M6 and C6,
are byte for byte those of the working builds whose figures the README
gives, by their DEF files: ``6_final.def``, ``7_eco.def``, ``8_fix.def``,
the grade's stages to ``7_grade.def``, ``7_lp.def``, ``7_spare.def``,
``7_metal.def`` and ``7_compact.def``. The GDS files differ only in the
date in their header. The compact derivative's GDS was compared layer by
layer with the working build's, and none of its 34 layers differs.

The sign-off figures of the run equal the README's, as the table below
shows.

============  ============  ==========  ==========  ==========  ==============
Revision      Verdict       Setup       Hold        Power       Mutants, all
                                                                and control
============  ============  ==========  ==========  ==========  ==============
R11           PASS, 30      +0.929 ns   +0.102 ns   34.39 mW    90%, 100%
F1            PASS, 31      +0.959 ns   +0.081 ns   34.41 mW    86.7%, 100%
G6            PASS, 31      +0.441 ns   +0.089 ns   36.72 mW    86.7%, 100%
LP2           PASS, 31      +0.846 ns   +0.081 ns   11.32 mW    86.7%, 95%
S3            PASS, 31      +0.879 ns   +0.100 ns   11.56 mW    86.7%, 95%
M6            OPEN, 30      +0.879 ns   +0.100 ns   11.57 mW    86.7%, 95%
C6            PASS, 30      +0.744 ns   +0.086 ns   10.68 mW    86.7%, 95%
============  ============  ==========  ==========  ==========  ==============

M6's one open item is the frozen check of Metal1, which
``signoff/pending`` lists as a fault of the command: it counts the Via1
cuts of the rerouted nets as Metal1 changes, while the merged Metal1 mask
is unchanged, which ``make metal-layers`` showed in the same run.

The compact derivative's checks gave in this run: 87 of 87 model runs,
2 of 2 gating runs, 18 stopped-clock cases
with 12 triggers and the fault's 6 faults, 0 moves and 22 triggers of the
read enable check on the RTL and 0 moves and 19 triggers on the routed
netlist with 3 of 3 faults caught, 26 of 26 port comparisons with the
fault caught on ``fab_map`` in all 26, the parity test with both faults
caught, 12 of 12 direct-hold runs, the scan flush of 8 chains, and the
pin order against the fixed revision's with its fault caught.

3. Not run
==========

``make signoff`` leaves out the proofs of the low-power stepping's and the
compact derivative's placed netlists against their RTL, which end without
a verdict, the gating check's fault runs of the low-power stepping and of
the derivative, and the power in service, which are targets of their own.
The derivative's gating fault run passed its check on the final RTL in
the working tree (``make compact-gating-fault``).
