..
   ----------------------------------------------------------------------------
   release-1.6.rst    make signoff on a clean clone for release 1.6
   ----------------------------------------------------------------------------

==========================================
Release 1.6: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit abeaa73 ran ``make signoff`` to the end,
with the locked limits beside it, an empty home folder and no build folder
from earlier runs. It rebuilt the base from synthesis, the release 1.0
stepping (run E6) on it, the fixed revision (run F1) on E6, the speed grade
(run G6), the low-power stepping (run LP2), the spares layout (run S3) and
the compact derivative (run C6) from their RTL, the metal revision (run M6)
on S3 and the compact metal revision (run CM5) on C6, and wrote and checked
the hand-off views of the eight, one after another. It then ran the
sign-off command on each without the release bars, with the project's own
checks, in three lanes side by side: the base, F1 and G6 in one, LP2, S3,
M6 and the direct-hold assertion in another, and the compact derivative
and the compact metal revision in the third. A clean-clone CI run went
beside it for its first 17 minutes. The make ended with exit 0 after 175
minutes on 15 cores, from 21:08 to 00:04. The later commits of the
release change documents, run records, the compact metal revision's
picture, the CI entry and the ``ci`` target only, none of which ``make
signoff`` reads. The steps, with their ends read from the outputs' times,
are given in the table below.

=====================================================  ==============  ===============
Step                                                   Time            Result
=====================================================  ==============  ===============
every layout, from synthesis to GDS, and the views of  21:08 to 21:28  built, views
the eight revisions                                                    passed
base sign-off (lane 1)                                 21:28 to 22:01  SIGNOFF PASS, 30
F1 sign-off, after the base's own checks               to 22:35        SIGNOFF PASS, 31
G6 sign-off, after F1's own checks                     to 23:23        SIGNOFF PASS, 31
LP2 sign-off (lane 2)                                  21:28 to 22:03  SIGNOFF PASS, 31
S3 sign-off, after LP2's own checks                    to 22:45        SIGNOFF PASS, 31
M6 sign-off, after S3's own checks                     to 23:21        SIGNOFF PASS, 31
C6 sign-off (lane 3)                                   21:28 to 22:02  SIGNOFF PASS, 30
CM5 sign-off, after C6's own checks and runs           to 23:19        SIGNOFF PASS, 31
CM5's own checks, masks, views, scan shift, and on     to 00:04        passed, each
its RTL and routed netlist the reset check, model                      fault run caught
runs, gating, stopped-clock, read enable and parity
checks, direct-hold, the meeting, scan write, ID
and batch reset tests and the port comparison, with
their fault runs
=====================================================  ==============  ===============

2. Results
==========

The layouts of all nine revisions, R11, E6, F1, G6, LP2, S3, M6, C6 and
CM5, are byte for byte those of the working builds whose figures the
README gives, by their DEF files: ``6_final.def``, ``7_eco.def``,
``8_fix.def``, ``7_grade.def``, ``7_lp.def``, ``7_spare.def``,
``7_metal.def``, ``7_compact.def`` and ``7_compact_metal.def``.

The sign-off figures of the run are given in the table below. They equal
the README's, M6's power within its rounding (11.565 mW).

============  ============  ==========  ==========  ==========  ==============
Revision      Verdict       Setup       Hold        Power       Mutants, all
                                                                and control
============  ============  ==========  ==========  ==========  ==============
R11           PASS, 30      +0.929 ns   +0.102 ns   34.38 mW    90.0%, 100%
F1            PASS, 31      +0.959 ns   +0.081 ns   34.41 mW    86.7%, 100%
G6            PASS, 31      +0.441 ns   +0.089 ns   36.72 mW    86.7%, 100%
LP2           PASS, 31      +0.846 ns   +0.081 ns   11.32 mW    86.7%, 95%
S3            PASS, 31      +0.879 ns   +0.100 ns   11.56 mW    86.7%, 95%
M6            PASS, 31      +0.879 ns   +0.100 ns   11.56 mW    86.7%, 95%
C6            PASS, 30      +0.744 ns   +0.086 ns   10.68 mW    86.7%, 95%
CM5           PASS, 31      +0.743 ns   +0.078 ns   10.71 mW    90.0%, 95%
============  ============  ==========  ==========  ==========  ==============

M6 reads SIGNOFF PASS where release 1.5 read OPEN, since its Metal1 item
now lists the nets whose Via1 cuts moved. CM5's mutant score is 90.0%,
where C6's run gives 86.7%: the sign-off command's mutant check proves the
engine's WRITE_LAST write-mask mutant equivalent in some runs and not in
others (README, section 5).

Every own check of the nine passed and each fault run failed as it must,
among them the flip erratum, the patch faults, the stopped-clock faults
(the echo without the due flip and the flip on ``request_sync`` alone),
the read enable faults, the port comparisons' faults (the late page bit
on ``fab_map`` and an ID bit on ``ring_out_data``), the parity faults, the
swapped pins, the held-fall copy of the batch reset test and the mask
comparison's fault. CM5's port comparison with C6's RTL gave 15 runs and 30
comparisons, every difference allowed, and its mask comparison found 4 of
34 layers changed, Metal2, Via1, Via2 and Metal3.
