..
   ----------------------------------------------------------------------------
   release-1.3.rst    make signoff on a clean clone for release 1.3
   ----------------------------------------------------------------------------

==========================================
Release 1.3: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit c7322bd ran ``make signoff`` to the end,
with the locked limits beside it, an empty home folder and no build folder
from earlier runs. The sign-off command's lock check passed before the
make. It rebuilt the base from synthesis, the release 1.0 stepping (run
E6) on it, the fixed revision (run F1) on E6, the speed grade (run G6) and
the low-power stepping (run LP2) from their RTL, wrote and checked the
hand-off views of the four, ran the sign-off command on each without the
release bars, and ran the project's own checks and the direct-hold
assertion. The later commits of the release change only documents and run
records. The make ended with exit 0 after 126 minutes on 15 cores, in
4.0 GB at most. The steps and their times, read from the outputs' times,
are given in the table below.

=====================================================  ==========  ===============
Step                                                   Time        Result
=====================================================  ==========  ===============
synthesis to the base's GDS and views                  2 min       built, views
                                                                   passed
base sign-off                                          22 min      SIGNOFF PASS, 30
base's own checks, scan shift, four-state reset, the   6 min       passed, erratum
flip erratum case, then E6, the patched synthesis,                 shown, views
the patch, F1 and its views                                        passed
F1 sign-off                                            21 min      SIGNOFF PASS, 31
F1's own checks, proofs, scan shift, reset check and   7 min       passed, 87 of 87
synchronizer model runs                                            model runs
speed grade: synthesis at 6.430 ns to GDS and views    2 min       built, views
                                                                   passed
speed grade sign-off                                   23 min      SIGNOFF PASS, 31
speed grade's own checks, proof against the fixed      2 min       passed
RTL, views against F1's, scan shift
low-power stepping: synthesis to GDS and views         2 min       built, views
                                                                   passed
low-power sign-off                                     22 min      SIGNOFF PASS, 31
low-power own checks, views against F1's, scan         9 min       passed, 87 of 87
shift, reset check, synchronizer model runs, gating                model runs, 2 of
check                                                              2 gating runs
direct-hold assertion on the fixed and low-power RTL   12 min      24 of 24 runs
=====================================================  ==========  ===============

2. Results
==========

The layouts of R11, E6, F1, G6 and LP2 are byte for byte those of the
working builds whose figures the README gives, and every figure below
equals the README's.

=============================  ============  ============  ============  ============
Figure                         Base, R11     Fixed, F1     Grade, G6     Low-power,
                                                                         LP2
=============================  ============  ============  ============  ============
Setup slack, sign-off          +0.929 ns     +0.959 ns     +0.441 ns     +0.846 ns
Hold slack, sign-off           +0.102 ns     +0.081 ns     +0.089 ns     +0.081 ns
Power in the workload          34.385 mW     34.407 mW     36.718 mW     11.322 mW
Mutants, all and control       90.0%, 100%   86.7%, 100%   86.7%, 100%   86.7%, 95%
Lines and branches             99.6%, 98.9%  99.8%, 99.2%  99.8%, 99.2%  99.8%, 98.1%
=============================  ============  ============  ============  ============

In this run the WRITE_LAST write-mask mutant survived in both F1's and the
grade's mutant checks, while the clean-clone run of commit 6c8b0cb had
proved it equivalent in the grade's and given 90.0% there (the Isaba-XCS
Verification Plan, section 9). The low-power proof against its RTL, which
ends without a verdict, is not part of the make (the Isaba-XCS
Verification Plan, section 12). The gating check's fault runs
(``make lp-gating-fault``) are not part of it either, and were run in the
working build, where they caught all four faults.
