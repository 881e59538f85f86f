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

=============================  ================================================
Script                         Target
=============================  ================================================
``scripts/clock_checks.tcl``   slew at every pin of each clock tree at most
                               0.8 ns, at both corners in both modes, with
                               skew and insertion delay at the registers and
                               the SRAM clock pins
``scripts/hold_area.py``       hold buffers at most 8% of the cell area
``scripts/check_floorplan.py`` 52% utilization of the L within 3 points,
                               channels, pin sides, chains and layers
overflow check of the flow     no overflow at the end of global routing
=============================  ================================================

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
of overflow, and on a log with no overflow line.

3. Results on run R6
====================

The results on the layout of run R6 are given below.

=============================  ==============================  ========
Check                          Figure                          Result
=============================  ==============================  ========
Clock pin slew, slow           0.313 ns worst (core_clk)       pass
Clock pin slew, fast           0.138 ns worst (core_clk)       pass
core_clk latency, slow         3.261 to 3.594 ns, SRAMs -43 ps pass
fab_clk latency, slow          1.667 to 1.716 ns, SRAMs +43 ps pass
ring_clk latency, slow         0.857 to 0.871 ns               pass
Hold buffer area               33,637 um2, 6.78%               pass
Utilization of the L           52.0%                           pass
Global route overflow          4 edges, one track each         fail
=============================  ==============================  ========

The slew and latency are the same in the shift mode, because the shift
mode opens the clock gates but the tree is the same.
