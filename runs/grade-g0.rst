..
   ----------------------------------------------------------------------------
   grade-g0.rst    Fixed stepping's layout timed at 155.52 MHz
   ----------------------------------------------------------------------------

===================================================
Run G0: the fixed stepping's layout at 155.52 MHz
===================================================

1. Run
======

Run G0 times the routed layout of the fixed stepping, run F1, at the speed
grade's core period of 6.430 ns, before any rework. The constraints are the
second stepping's with ``CORE_PERIOD=6.430``, which gives 0.193 ns of setup
uncertainty and a crossing bound of 6.4 ns. Nothing was changed in the
layout. The project's own timing (``eco/timing.tcl``) and the class script
(``make grade-classes-f1``) read F1's extraction at maximum and minimum RC,
and the sign-off command's slack, clocks, electrical, sdc and exceptions
checks ran with the grade's configuration on F1's DEF
(``-D layout=build/fix/8_fix``). The figures come from the working tree of
commit 0f7a28e with the period variable added to the constraints.

2. Results
==========

The project's timing fails two setup ends, both in the slot search, while
the sign-off command passes every check that it ran. The two timers differ
by about 0.2 ns at this layout, as they did at 137.5 MHz (+0.761 and
+0.959 ns).

=================================  ===========  ===========  =============
Figure at the slow corner          Own timing   Sign-off     F1 at 7.273 ns
=================================  ===========  ===========  =============
Setup WNS                          -0.056 ns    +0.142 ns    +0.959 ns
Setup TNS                          -0.059 ns    0            0
Failing setup ends                 2            0            0
Hold WNS (fast corner)             +0.071 ns    +0.081 ns    +0.081 ns
Transitions over 0.8 ns            0            0            0
=================================  ===========  ===========  =============

The core_clk endpoints with less than 0.3 ns of slack in the project's
timing fall into the classes below, each counted once by its worst path.

==================  ======  ========  ===========  =====================================================
Class               Ends    Failing   Worst        Worst path
==================  ======  ========  ===========  =====================================================
slot search         3       2         -0.056 ns    ``u_row_map.rdata[62]`` to ``u_slot_search.row_slot[0]``
ports               75      0         +0.031 ns    ``req_valid`` to ``u_req_queue.req_ready``
command store       5       0         +0.091 ns    ``u_slot_search.both_found`` to ``u_cmd_gen.next_word[15]``
SRAM reads          5       0         +0.115 ns    ``u_map_sel`` data pin 29 to ``u_map_sel.rdata[29]``
working map input   1       0         +0.258 ns    ``u_sched_ctrl.request[17]`` to ``u_map_sel.macro_write``
engine step         1       0         +0.266 ns    ``u_recolor_engine.walk_output[0]`` to ``walk_output[3]``
queue               0       0         .            .
==================  ======  ========  ===========  =====================================================

The slot search's paths run from the bitmaps' capture flip-flops through
the search for the first free slot, which synthesis at 7.273 ns built as a
chain of about thirty AND-OR stages. The port class is the request link,
whose budget inside the block falls from 3.45 to 2.64 ns. The SRAM reads
keep the review's remark of release 1.0: a read word reaches a capture
flip-flop that the placer set away from the pin, behind a weak buffer.

3. Decision
===========

F1 would pass the grade's timing in sign-off as it stands, with 0.14 ns of
setup slack, but its own timing misses, and its slot search and request
link were sized for 7.273 ns. The grade is therefore laid out anew from the
fixed RTL, synthesized at 6.430 ns (runs G1 to G4).
