..
   ----------------------------------------------------------------------------
   release-1.4.rst    make signoff on a clean clone for release 1.4
   ----------------------------------------------------------------------------

==========================================
Release 1.4: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit 1c67c00 ran ``make signoff`` to the end,
with the locked limits copied beside it, an empty home folder and no build
folder from earlier runs. It rebuilt the base from synthesis, the release
1.0 stepping (run E6) on it, the fixed revision (run F1) on E6, the speed
grade (run G6), the low-power stepping (run LP2) and the spares layout
(run S3) from their RTL, and the metal revision (run M6) on S3, and wrote
and checked the hand-off views of the six, one after another. It then ran
the sign-off command on each without the release bars, with the project's
own checks, in two lanes side by side: the base, F1 and G6 in one, and
LP2, S3, M6 and the direct-hold assertion in the other. The later commits
of the release change documents and run records, and the one fix of
section 3. The make ended with exit 2 after 140 minutes on 15 cores,
because the read enable check failed in two of its steps (section 3).
Every other step passed. The steps and their times, read from the outputs'
times, are given in the table below.

=====================================================  ==============  ===============
Step                                                   Time            Result
=====================================================  ==============  ===============
every layout, from synthesis to GDS, and the views of  07:13 to 07:27  built, views
the six revisions                                                      passed
base sign-off (lane 1)                                 07:27 to 07:56  SIGNOFF PASS, 30
base's own checks, scan shift, reset check, flip       07:56 to 08:01  passed, erratum
erratum case                                                           shown
F1 sign-off                                            08:01 to 08:26  SIGNOFF PASS, 31
F1's own checks, proofs, scan shift, reset check,      08:26 to 08:35  passed, 87 of 87
model runs                                                             model runs
G6 sign-off                                            08:35 to 09:02  SIGNOFF PASS, 31
G6's own checks, proof, views, scan shift              09:02 to 09:05  passed
LP2 sign-off (lane 2)                                  07:27 to 07:57  SIGNOFF PASS, 31
LP2's own checks, views, scan shift, reset check,      07:57 to 08:11  passed, 87 of 87,
model runs, gating check                                               2 of 2
S3 sign-off                                            08:11 to 08:36  SIGNOFF PASS, 31
S3's own checks, views, scan shift                     08:36           passed
M6 sign-off                                            08:36 to 09:02  SIGNOFF PASS, 31
M6's own checks, masks, views, scan shift, and on its  09:02 to 09:23  passed, but the
RTL the reset check, model runs, gating and                            read enable
stopped-clock flip checks, and the read enable check                   check on the
on the RTL and on its netlist                                          RTL and its LP
                                                                       run failed
direct-hold assertion on the fixed and low-power RTL   09:23 to 09:32  24 of 24 runs
=====================================================  ==============  ===============

2. Results
==========

The layouts of all seven revisions, R11, E6, F1, G6, LP2, S3 and M6, are
byte for byte those of the working builds whose figures the README gives,
and LP2's is also byte for byte that of the release 1.3 run. Every figure
below equals the README's.

=============================  ============  ============  ============  ============  ============  ============
Figure                         Base, R11     Fixed, F1     Grade, G6     Low-power,    Spares, S3    Metal, M6
                                                                         LP2
=============================  ============  ============  ============  ============  ============  ============
Setup slack, sign-off          +0.929 ns     +0.959 ns     +0.441 ns     +0.846 ns     +0.879 ns     +0.879 ns
Hold slack, sign-off           +0.102 ns     +0.081 ns     +0.089 ns     +0.081 ns     +0.100 ns     +0.100 ns
Power in the workload          34.385 mW     34.407 mW     36.718 mW     11.322 mW     11.560 mW     11.565 mW
Static IR drop                 0.077%        0.077%        0.124%        0.097%        0.090%        0.090%
Mutants, all and control       90.0%, 100%   86.7%, 100%   86.7%, 100%   86.7%, 95%    86.7%, 95%    86.7%, 95%
Lines and branches             99.6%, 98.9%  99.8%, 99.2%  99.8%, 99.2%  99.8%, 98.1%  99.8%, 98.1%  99.8%, 98.1%
=============================  ============  ============  ============  ============  ============  ============

M6's frozen check counted no cell added, removed, resized or moved against
S3, and 25 nets rerouted. The own checks of the make gave the figures of
runs/own-checks.rst, section 8, and the masks of runs/spare-metal.rst:
clock failures 0 on all six revisions at both corners in both modes, hold
area passed on six, the scan flush of eight chains on six, the reset check
on four RTL sets, 87 of 87 model runs on F1's, LP2's and M6's RTL, the
gating check on LP2's and M6's RTL, the stopped-clock flip check on M6's
RTL with its fault run caught, and the read enable check on M6's netlist
(0 moves, 21 triggers).

The low-power proof against its RTL, which ends without a verdict, is not
part of the make (the Isaba-XCS Verification Plan, section 12), and the
fault runs of the gating check and of the read enable check's late resets
(``make lp-gating-fault``, ``make read-enable-fault``) are not either. They
were run in the working build.

3. Read enable check under parallel make
========================================

In the make, ``make read-enable`` stopped before its runs with
``mv: cannot stat .../read_enable/metal/directed.f.new``, and
``make read-enable-lp``, which must see the check fail with moves on the
low-power RTL, found no result line. The two file lists of the check were
written by one rule with two targets, which parallel make ran twice at
once, and the lanes pass their job slots to every make below them. The
working build had run the check without parallel jobs. Commit 5e938c8 makes
the rule write both lists in one run. On that commit, in the same clone,
``make -j2 read-enable read-enable-lp`` then ended with exit 0 in 61 s,
reusing the bench builds of the make: the check passed on M6's RTL with 0
moves and 22 triggers, and failed on the low-power RTL with 186 moves, as
it must. The whole make was not run again, since it takes 140 minutes.

4. CI
=====

CI (``.ci/run``) on a clean clone of commit b173b22, with an empty home
folder and this make running beside it, passed its 15 steps in 1,183 s.
CI on a clean clone of commit feb97f8, the release record's, passed its 15
steps in 1,069 s.
