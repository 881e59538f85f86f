..
   ----------------------------------------------------------------------------
   own-checks.rst    Own layout checks and how each was seen to fail
   ----------------------------------------------------------------------------

=====================================
Own checks of the routed block
=====================================

1. Checks
=========

The checks below run in ``make checks`` and ``make signoff`` on the routed
block, and none of them repeats a check of the sign-off command. Each reads
its inputs afresh, and an input that is missing or cannot be read fails it.

===============================  ================================================
Script                           Target
===============================  ================================================
``scripts/clock_checks.tcl``     slew at every pin of each clock tree at most
                                 0.8 ns, at both corners in both modes;
                                 insertion delay, skew and SRAM lead within
                                 their targets
``scripts/hold_area.py``         hold buffers at most 8% of the cell area
``scripts/check_floorplan.py``   52% utilization of the L within 3 points,
                                 channels, pin sides, chains and layers
overflow check of the flow       no overflow at the end of global routing
===============================  ================================================

2. Seen to fail
===============

Each check was run once on an input that should fail it, as listed below.

``clock_checks.tcl`` was given the SPEF of run R3 with the wire capacitance
of one core_clk leaf net multiplied by 400. It exited 1 and listed the four
pins on that net.

::

   over  core_clk slow   func  slew 1.515 ns  clkbuf_leaf_1_core_clk/X
   over  core_clk slow   func  slew 1.515 ns  u_req_queue.g_entry\[36\].u_gate.u_cell/CLK
   clock pins over 0.8 ns: 4
   Error: clock_checks.tcl, 151 4 clock pins over the 0.8 ns slew limit at slow func

``hold_area.py`` was given the clock tree DEF of run R1 with every cell
renamed as a hold buffer, and exited 1 at a share of 100%. Given a missing
file it also exited 1.

``check_floorplan.py`` stopped with ``cannot check`` on the routed DEF of
run R3 before it learned to read routed nets, and counted filler cells into
a utilization of 79.4%. Both were mended, and the figure on that DEF is
53.6%.

The overflow check failed on the log of run R3, which ended with one track
of overflow, and on a log with no overflow line. It then failed the clean
route of run O3, because the router prints no overflow line for the round
that clears the last overflow. It now reads the Total row of the router's
final congestion report, fails the log of run R9 at three tracks, and
fails a log without that report or with a Total row it cannot read.

3. Results on run R9
====================

The results on the layout of run R9, which the whole sign-off judged, are
given below.

=============================  ==============================  ========
Check                          Figure                          Result
=============================  ==============================  ========
Clock pin slew, slow           0.265 ns worst (core_clk)       pass
Clock pin slew, fast           0.122 ns worst (core_clk)       pass
core_clk latency, slow         4.68 to 4.88 ns, SRAMs -47 ps   pass
fab_clk latency, slow          1.52 to 1.53 ns, SRAMs -66 ps   pass
ring_clk latency, slow         0.83 to 0.84 ns                 pass
Hold buffer area               7.39% of 499,777 um2            pass
Utilization of the L           52.1%                           pass
Scan chains through the gates  eight chains, every scan flop   pass
Global route overflow          3 tracks on 2 gcell edges       fail
=============================  ==============================  ========

The slew and latency are the same in the shift mode, because the shift
mode opens the clock gates but the tree is the same. From run R7 the chain
check follows each chain's last flip-flop through the AND gate that
scan_en opens, and through the tree of buffers and inverter pairs behind
scan_en.

4. Results on run R10
=====================

The results on the layout of run R10, which the whole sign-off passed, are
given below.

=============================  ==============================  ========
Check                          Figure                          Result
=============================  ==============================  ========
Clock pin slew, slow           0.423 ns worst (core_clk)       pass
Clock pin slew, fast           0.180 ns worst (core_clk)       pass
core_clk latency, slow         5.22 to 5.53 ns, SRAMs -36 ps   pass
fab_clk latency, slow          1.17 to 1.20 ns, SRAMs +7 ps    pass
ring_clk latency, slow         0.86 to 0.88 ns                 pass
Hold buffer area               7.39% of 488,585 um2            pass
Utilization of the L           51.7%                           pass
Scan chains through the gates  eight chains, every scan flop   pass
Global route overflow          none                            pass
=============================  ==============================  ========

The core_clk latency grew by 0.6 ns against run R9. The record of run R10
gives the path of the tree and why it is long.

5. Results on runs R11 and E6
=============================

The clock check now also fails over the insertion delay and skew targets
of the Isaba-XCS Specification, section 10.5, and where the SRAM pins'
lead strays from the one the tree is built for, and each corner reads the
extraction scaled to its RC. On run R10's routed database it failed five
items (core_clk insertion 5.53 ns, skew 0.31 ns, no SRAM lead on either
clock, fab_clk 1.217 ns). The results on the layouts of runs R11 and E6,
which the whole sign-off passed, are given below.

=============================  ==============================  ==============================  ========
Check                          R11                             E6                              Result
=============================  ==============================  ==============================  ========
Clock pin slew, slow           0.326 ns worst (core_clk)       0.326 ns worst (core_clk)       pass
Clock pin slew, fast           0.215 ns worst (core_clk)       0.215 ns worst (core_clk)       pass
core_clk insertion, slow       1.351 to 1.485 ns, skew 0.134   1.351 to 1.484 ns, skew 0.133   pass
core_clk SRAM lead, slow       0.622 ns (built for 0.6)        0.622 ns                        pass
fab_clk insertion, slow        1.007 to 1.030 ns, lead 0.484   1.007 to 1.030 ns, lead 0.484   pass
ring_clk insertion, slow       0.811 to 0.825 ns               0.811 to 0.825 ns               pass
Hold buffer area               4.50% of 477,788 um2            4.50% of 478,011 um2            pass
Instances changed by the ECO   none                            51, 0.22%                       pass
Utilization of the L           51.3%                           not run                         pass
Scan chains through the gates  eight chains, every scan flop   not run                         pass
Four-state reset               no unknown control output       same RTL                        pass
Global route overflow          none                            not run again                   pass
=============================  ==============================  ==============================  ========

6. Speed grade, run G6
======================

The speed grade's layout is checked by the same scripts, read with the
second stepping's constraints at 6.430 ns. The clock check failed on run
G3 with core_clk skew 0.207 ns at the slow corner, which led to run G6
(runs/grade-g1.rst). The results on G6 are given below.

=============================  ===================================  ========
Check                          G6                                   Result
=============================  ===================================  ========
Clock pin slew, any corner     0.335 ns worst (core_clk, slow)      pass
core_clk insertion, slow       1.362 to 1.512 ns, skew 0.149        pass
core_clk SRAM lead, slow       0.654 ns (built for 0.6)             pass
fab_clk insertion, slow        1.126 to 1.157 ns, lead 0.519        pass
ring_clk insertion, slow       0.738 to 0.752 ns                    pass
Hold buffer area               5.13% of 487,059 um2                 pass
Utilization of the L           51.6%                                pass
Global route overflow          none                                 pass
Scan chains through the gates  eight chains, every scan flop        pass
Proof against the fixed RTL    equivalent, scan_en at 0             pass
Hand-off views                 every item of the view check         pass
Abstract and pin order         equal to F1's                        pass
=============================  ===================================  ========

Two scripts are new. ``scripts/compare_views.py`` compares the grade's
abstract and pin order file with the fixed revision's, and was seen to fail
by hand on a copy of F1's views with one pin shape of ``cmd_ready`` moved
by 2 um (one item), and with the pin order's line for ``cmd_ready`` naming
``cmd_valid`` as well (two items). ``scripts/path_classes.tcl`` only reports core_clk endpoints by
class and judges nothing. The four-state reset check and the synchronizer
model runs are those of the fixed RTL, which the grade shares.

7. Low-power stepping, run LP2
==============================

The low-power stepping's layout is checked by the same scripts, read with
the second stepping's constraints at 137.5 MHz. The clock check failed on
run LP1 with core_clk skew 0.390 ns at the slow corner, which led to run
LP2 (runs/lp-layouts.rst). The results on LP2 are given below.

=============================  ===================================  ========
Check                          LP2                                  Result
=============================  ===================================  ========
Clock pin slew, any corner     0.377 ns worst (core_clk, slow)      pass
core_clk insertion, slow       1.393 to 1.560 ns, skew 0.167        pass
core_clk SRAM lead, slow       0.646 ns (built for 0.6)             pass
fab_clk insertion, slow        1.022 to 1.032 ns, lead 0.554        pass
ring_clk insertion, slow       0.784 to 0.800 ns                    pass
Hold buffer area               4.98% of 485,269 um2                 pass
Utilization of the L           51.6%                                pass
Global route overflow          none                                 pass
Scan chains through the gates  eight chains, every scan flop        pass
Four-state reset               no unknown output after each reset   pass
Synchronizer model runs        87 of 87                             pass
Gating check                   workload and random seed 1           pass
Hand-off views                 every item of the view check         pass
Abstract and pin order         equal to F1's                        pass
Proof against the LP RTL       no verdict in 1,500 s                open
=============================  ===================================  ========

Two checks are new. ``make lp-gating`` (the Isaba-XCS Verification Plan,
section 12.1) was seen to fail on each of its four deliberate faults
(``make lp-gating-fault``). ``scripts/power_breakdown.py`` splits the
sign-off command's instance report and judges nothing, but it stops with
exit 1 on a line that it cannot read, and was seen to do so on a report
with a broken line. The proof against the low-power RTL is left out of
``make signoff`` (section 12 of the same plan).

8. Spares layout S3 and metal revision M5
=========================================

The spares layout and the metal revision are checked by the same scripts
as the low-power stepping, with three more. The results are given below.

=============================  ===================================  ========
Check                          S3 and M5                            Result
=============================  ===================================  ========
Clock pin slew, any corner     0.364 ns worst (core_clk, slow)      pass
core_clk insertion, slow       1.430 to 1.613 ns, skew 0.183        pass
core_clk SRAM lead, slow       0.640 ns (built for 0.6)             pass
fab_clk insertion, slow        1.079 to 1.094 ns, lead 0.467        pass
ring_clk insertion, slow       0.770 to 0.791 ns                    pass
Hold buffer area               5.62% of 500,921 um2                 pass
Utilization of the L           52.2%                                pass
Global route overflow          none (S3; M5 has no global route)    pass
Flow checks on the final       unclocked pins only spares' tied     pass
database                       clock pins
Spare reach, S3                319.5 um worst kind, target 330 um   pass
Free spare reach, M5           and2 339.4 um, reported              reported
Scan chains                    eight chains on S3 and on M5         pass
Masks of M5 against S3         Via1 to Metal5 differ, nothing else  pass
Hand-off views                 every item of the view check         pass
Abstract and pin order         equal to F1's, LP2's and S3's        pass
Four-state reset, M5 RTL       no unknown output after each reset   pass
Synchronizer model, M5 RTL     87 of 87                             pass
Gating check, M5 RTL           workload and random seed 1           pass
Stopped-clock flip, M5 RTL     6 cases, 6 triggers, no fault        pass
=============================  ===================================  ========

Three scripts are new. ``scripts/spare_reach.py`` measures the Manhattan
distance from each logic cell to the nearest free spare of each kind, and
fails with no spare in the layout, which it was seen to do on LP2's DEF.
``scripts/compare_layers.py`` lists the GDS layers that differ between two
layouts and fails on one outside the layers given. It failed as it must
on a copy of S3 with one spare moved by ten sites
(``make metal-layers-fault``). ``flow/final_checks.tcl`` runs the flow's
checks on a finished database, and failed as it must with a logic
flip-flop's clock pin taken off its net (``make spare-setup-fault``). The
stopped-clock flip check (``make flip-stop``) failed as it must on the
draft's logic, which flipped on the third request stage alone
(``make flip-stop-fault``). The four-state reset check and the synchronizer
model runs of the spares layout are the low-power stepping's, whose RTL it
shares.
