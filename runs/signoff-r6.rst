..
   ----------------------------------------------------------------------------
   signoff-r6.rst    Whole sign-off of run R6 and the fixes of R7 to R9
   ----------------------------------------------------------------------------

=====================================================
Whole sign-off of run R6, and runs R7 to R9 after it
=====================================================

1. Sign-off of run R6
=====================

The whole sign-off ran once on the routed block of run R6 (RTL of commit
54f7d84, flow of commit 4ca41da) and took 38 minutes. It ended with
``SIGNOFF FAIL``: 23 checks passed, and mutants, gatesim, rtl, power, ir,
drc and record failed. Slack, electrical, clocks, routing, antenna,
placement, grid, macros, lvs, equiv, crossings, structure and the goals
passed. The figures line read as below.

::

   figures: bench_request_cycles=33 bench_reload_us=383.8 synth_cells=14464
   die_area_um2=3.3718e+06 cell_area_um2=4.9629e+05 period_ns=7.2727
   setup_slack_ns=0.41169 hold_slack_ns=0.097636

The failing checks, their cause and what followed are given below.

=========  ===================================================  ==============================
Check      Report line                                          Cause and action
=========  ===================================================  ==============================
gatesim    every test: scan_out is not low in functional        the stitched chains drove the
           operation                                            scan outputs, which the RTL
                                                                ties low; gated by scan_en
                                                                from run R7
power, ir  the workload test=workload fails on the final        the same scan_out failure, so
           netlist                                              no activity and no power
drc        rule/M1.e: 9 Metal1 spacings of 0.21 um at the       router wires on Metal1; kept
           SRAMs' top edges                                     off Metal1 from run R8
rtl        442 of 4701 registers' next states differ from the   synthesis; eqcheck proves the
           RTL, in u_cmd_gen, u_recolor_engine, u_map_vld and   netlist equal from reset, and
           the page macros' write data                          a [[retimed]] entry was asked
                                                                for in the configuration
mutants    83.333 % (at least 85)                               the testbench's, not the
                                                                layout's
record     runs/signoff.csv has no row for isaba_xcs            the next whole run records
=========  ===================================================  ==============================

The M1.e markers were edge pairs 0.21 um apart over runs of 11 to 63 um,
with the lower edge on the SRAMs' top edge at y 1,413.85 um.

::

   edge-pair: (404.015,1414.06;341.2,1414.06)/(341.134,1413.85;404.081,1413.85)

The technology LEF gives Metal1 a spacing of 0.18 um and lacks the kit's
0.22 um to lines wider than 0.15 um, so the router could not see the rule.

2. Runs R7 to R9
================

Run R7 gated each scan output with scan_en at stitching and routed again
from global placement. The router then left one TopMetal1 spacing marker on
one net, which went once that net's wires were removed and routed anew.
Run R8 kept signal wires off Metal1. Its sign-off, stopped after 13
minutes to make room for run R9, found three scan outputs driven straight
from their AND gates, because port buffering leaves out outputs that are
constant in functional mode.

::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
   scan_out[2], scan_out[6], scan_out[7]

Run R8 also had hold buffers at 8.55% of the cell area, over the 8% limit.
The post-route repair, at a 0.1 ns margin, had padded 59 SRAM inputs that
met hold by 68 ps with 1,060 delay cells. Run R9 buffers each scan output
at stitching and keeps 0.05 ns of hold margin after routing.

The table below gives the layout tool's figures of the three runs.

==============================  ===========  ===========  ===========
Figure                          R7           R8           R9
==============================  ===========  ===========  ===========
Setup WNS, func, slow (ns)      +0.234       +0.237       +0.292
Hold WNS, func, slow (ns)       +0.184       +0.239       +0.172
Hold WNS, func, fast (ns)       +0.100       +0.115       +0.091
Setup WNS, shift, slow (ns)     +2.302       +2.305       +2.474
Global route overflow (edges)   4            4            2
Router markers                  1            0            0
Metal1 signal wire (um)         33,666       0            0
Hold buffer share               7.18%        8.55%        7.39%
core_clk latency, slow (ns)     4.2 to 4.3   4.2 to 4.3   4.4 to 4.6
==============================  ===========  ===========  ===========

The scan output gates and buffers moved placement, and the core_clk tree
came out about 1.2 ns longer than in run R6 (4.2 against 3.1 ns after the
tree), with 1,470 buffers against 1,218. The tree builder was given the same
settings, and the cause was not found in the time available.
