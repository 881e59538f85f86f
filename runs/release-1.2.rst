..
   ----------------------------------------------------------------------------
   release-1.2.rst    make signoff on a clean clone for release 1.2
   ----------------------------------------------------------------------------

==========================================
Release 1.2: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit 7977dd0 ran ``make signoff`` to the end,
with an empty home folder and no build folder from earlier runs. It rebuilt
the base from synthesis, the release 1.0 stepping (run E6) on it, the fixed
revision (run F1) on E6 and the speed grade (run G6) from the fixed RTL,
wrote and checked the hand-off views of the base, F1 and the grade, ran the
sign-off command on the three without the release bars, and ran the
project's own checks. The later commits of the release change only
documents and run records. The clone has no locked limits beside it, so the
sign-off command's lock check had nothing to judge there. The steps and
their times, read from the outputs' times, are given in the table below.

=====================================================  ==========  ===============
Step                                                   Time        Result
=====================================================  ==========  ===============
synthesis to the base's GDS and views                  2 min       built, views
                                                                   passed
base sign-off                                          24 min      SIGNOFF PASS, 29
base's own checks, scan shift, four-state reset, the   6 min       passed, erratum
flip erratum case, then E6, the patched synthesis,                 shown, views
the patch, F1 and its views                                        passed
F1 sign-off                                            24 min      SIGNOFF PASS, 30
F1's own checks, proofs, scan shift, reset check and   8 min       passed, 87 of 87
synchronizer model runs                                            model runs
speed grade: synthesis at 6.430 ns to GDS and views    2 min       built, views
                                                                   passed
speed grade sign-off                                   26 min      SIGNOFF PASS, 30
speed grade's own checks, proof against the fixed      5 min       passed
RTL, views against F1's, scan shift
whole ``make signoff``                                 94 min      exit 0
=====================================================  ==========  ===============

2. Comparison
=============

The DEFs of R11, E6, F1 and G6 and the grade's synthesized netlist are
byte-identical to those of the working build from which the recorded
figures come, and the sign-off figures are the recorded ones, as the table
below shows. The GDS files differ only in their time stamps.

============  ============  ============  ===========
Revision      Setup slack   Hold slack    Power
============  ============  ============  ===========
base, R11     +0.929 ns     +0.102 ns     34.39 mW
fixed, F1     +0.959 ns     +0.081 ns     34.41 mW
grade, G6     +0.441 ns     +0.089 ns     36.72 mW
============  ============  ============  ===========

Each configuration passed 29, 30 and 30 checks here, one fewer than with
the release bars in the working tree, because the lock check had no locked
limits beside the clone.
