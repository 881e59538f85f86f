..
   ----------------------------------------------------------------------------
   release-1.1.rst    make signoff on a clean clone for release 1.1
   ----------------------------------------------------------------------------

==========================================
Release 1.1: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit 80b75fb ran ``make signoff`` to the end,
with an empty home folder, the layout at eight threads and the fix at four,
and no build folder from earlier runs. It rebuilt the base from synthesis,
the second stepping of release 1.0 (run E6) on it, and the fixed revision
(run F1) on E6, wrote and checked the hand-off views of the base and the
fixed revision, ran the sign-off command on both without the release bars,
and ran the project's own checks. The later commits of the release change
only documents and run records. The clone has no locked limits beside it,
so the sign-off command's lock check had nothing to judge there. The steps
and their times, read from the outputs' times, are given in the table below.

=====================================================  ==========  ===============
Step                                                   Time        Result
=====================================================  ==========  ===============
synthesis to the base's GDS and views                  2 min       built, views
                                                                   passed
base sign-off, the kit's extra DRC rules included      29 min      SIGNOFF PASS, 29
base's own checks, scan shift, four-state reset        1 min       passed
flip erratum case on the released RTL                  4 min       fails as it must
E6, the patched synthesis, the patch, F1 and its       4 min       built, views
views                                                              passed
F1 sign-off                                            27 min      SIGNOFF PASS, 30
F1's own checks, proof against the patched RTL, the    3 min       passed
patch's proofs and fault run, scan shift, reset check
87 synchronizer model runs of the patched RTL          7 min       87 passed
whole ``make signoff``                                 76 min      exit 0
=====================================================  ==========  ===============

The clone's routed DEFs of the base, of E6 and of F1 were identical, byte
for byte, to those of runs R11, E6 and F1 in the working build, so every
stage, the patch included, repeats exactly at a fixed thread count.

2. Figures
==========

The figures of the clean run are given in the table below against those
recorded for runs R11 and F1 in runs/signoff.csv and the README.

==========================  ===========  ===========  ===========  ===========
Figure                      Recorded     Clean base   Recorded F1  Clean F1
                            R11
==========================  ===========  ===========  ===========  ===========
setup_slack_ns              +0.929       +0.929       +0.959       +0.959
hold_slack_ns               +0.102       +0.102       +0.081       +0.081
cell_area_um2               477,864      477,864      478,459      478,459
power_mw                    34.38        34.38        34.41        34.41
IR drop, worst rail         0.077%       0.077%       0.077%       0.077%
mutants, all and control    90%, 100%    90%, 100%    86.7%, 100%  86.7%, 100%
core_clk insertion, slow    1.351 to     1.351 to     1.351 to     1.351 to
                            1.485        1.485        1.484        1.484
hold cells, share           4.50%        4.50%        4.50%        4.50%
instances changed           .            .            203, 0.89%   203, 0.89%
model runs of the fix       .            .            87 of 87     87 of 87
==========================  ===========  ===========  ===========  ===========

Every figure of the clean run equals the recorded one. The release 1.0
records give the base's cell area and power as 477,860 um2 and 34.39 mW,
the sign-off command's printed figures rounded, for the same 477,864 um2
and 34.385 mW.

3. Not run
==========

The whole runs of the clone ran without ``--release``. The release bars
were applied to the base's whole run on commit 38556a3 and to F1's on
commit c50d434, on the same layouts. The release 1.0 stepping's own
sign-off (``make eco-signoff``) is not part of ``make signoff`` in this
release and was not run on the clone.
