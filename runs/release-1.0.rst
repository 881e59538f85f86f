..
   ----------------------------------------------------------------------------
   release-1.0.rst    make signoff on a clean clone for release 1.0
   ----------------------------------------------------------------------------

==========================================
Release 1.0: make signoff on a clean clone
==========================================

1. Run
======

A clean clone of main at commit 5947d08 ran ``make signoff`` to the end,
with an empty home folder, eight layout threads and no build folder from
earlier runs. It rebuilt both revisions from synthesis, wrote and checked
their hand-off views, ran the sign-off command on each without the release
bars, and ran the project's own checks. The later commits of the release
change only documents and run records. The clone has no locked limits
beside it, so the sign-off command's lock check had nothing to judge there.
The steps and their times are given in the table below.

=====================================================  ==========  ===============
Step                                                   Time        Result
=====================================================  ==========  ===============
synthesis to the base's GDS                            2 min       built
base hand-off views and their check                    1 min       passed
base sign-off, the kit's extra DRC rules included      29 min      SIGNOFF PASS, 29
own checks, scan shift, four-state reset               1 min       passed
ECO, its GDS and its hand-off views                    2 min       built
ECO sign-off                                           31 min      SIGNOFF PASS, 30
ECO's own checks and proof against the base netlist    3 min       passed
whole ``make signoff``                                 66 min      exit 0
=====================================================  ==========  ===============

The clone's routed DEF and synthesized netlist were identical, byte for
byte, to those of runs R11 and E6 in the working build, so the layout
repeats exactly at a fixed thread count.

2. Figures
==========

The figures of the clean run are given in the table below against the
README's, which come from runs R11 and E6.

==========================  ===========  ===========  ===========  ===========
Figure                      README R11   Clean base   README E6    Clean ECO
==========================  ===========  ===========  ===========  ===========
setup_slack_ns              +0.929       +0.929       +0.959       +0.959
hold_slack_ns               +0.102       +0.102       +0.082       +0.082
cell_area_um2               477,860      477,860      478,090      478,090
power_mw                    34.39        34.39        34.39        34.39
synth_cells                 14,002       14,002       22,848       22,848
core_clk insertion, slow    1.351 to     1.351 to     1.351 to     1.351 to
                            1.485        1.485        1.484        1.484
hold cells, share           4.50%        4.50%        4.50%        4.50%
instances changed           .            .            51, 0.22%    51, 0.22%
==========================  ===========  ===========  ===========  ===========

Every figure of the clean run equals the README's.
