.. ----------------------------------------------------------------------------
.. verification.rst    Test plan and results of the isaba_xcs testbench
.. ----------------------------------------------------------------------------

===================================
Isaba-XCS Verification Plan
===================================

1 Design
========

The block is verified end to end at its ports by one self-checking
testbench, ``tb_isaba_xcs``, written from the Isaba-XCS Interface
Specification without reference to the RTL. The bench plays every partner
of the block. It sends requests, accepts commands as the port time switches
would, runs a fabric that presents slot addresses and reads the map, and
drives the configuration ring. Every output is compared, in every cycle in
which it is defined, against a reference of the specified algorithm that
runs inside the bench.

The bench holds the state that the specification makes visible. The
reference keeps the working map with both timeslots of each connection and
the row and column bitmaps. The time switch model keeps, for the input and
the output switch of every port, two pages indexed by middle slot. Commands
change only the standby page, and on each change of ``fab_page`` the model
changes its active page on that fabric edge, copies the active page into the
standby page and holds ``cmd_ready`` low for 16 core cycles.

After each commit the map that the fabric reads and the time switch tables
must realise exactly the connections of the reference, each as input port,
input timeslot, output port and output timeslot.

2 Reference model and vectors
=============================

``model/xcs_model.py`` is the reference model of the specification in
Python. It serves ADD, DELETE and COMMIT requests with the lowest common
slot and the alternating-path walk of section 3.4 of the interface
specification, emits the exact command stream, and models both map pages and
both pages of every time switch. ``model/generate_cases.py`` runs the
directed cases and the reload through the model, asserts the intended
outcome of each construction, and writes the vectors in ``tests/cases``.
Each vector file says in its first line that it is generated and by what.

The vector files are read by the bench with ``$readmemh``. Each line holds
an 8-bit kind and a 96-bit payload. The kinds are given in the table below.

===== ================================================================
Kind  Payload
===== ================================================================
01    request word, sent in order
02    completion of the request, with the count and a hash of its commands
03    command word, in order (directed file only)
04    committed map word, 256 after each COMMIT
10    bench action (wait until idle, core reset, stop or start the
      command link)
FF    end of file
===== ================================================================

The bench's own reference is an SV implementation of the same algorithm
(``tb/xcs_reference.sv``). In the workload and directed runs every result
of that reference is compared with the vectors, so that a coding slip in
either implementation fails the run. Both were written from one reading of
the specification, so a misreading common to both is not caught this way.

Regenerate the vectors with ``python3 model/generate_cases.py``.

3 Checks
========

Every check counts how often its trigger fired. A run enables the checks
that apply to it, prints every count at its end, and fails when an enabled
check never fired, because a property whose trigger never fires is
unchecked. The checks are listed in the table below.

===================== ================================================== =============================
Check                 Property                                           Trigger
===================== ================================================== =============================
core_reset_outputs    ``req_ready``, ``req_done_valid``, ``cmd_valid``   core cycle in core reset
                      low in core reset
init_length           ``req_ready`` stays low for 256 cycles after the   first ``req_ready`` after
                      release of ``core_rst_n``                          a core reset
ready_when_room       ``req_ready`` high whenever fewer than 48 requests cycle after initialization,
                      are outstanding (one cycle of grace)               two cycles with room
queue_bound           never more than 49 requests outstanding            each accepted request
completion            tag, status, slot and alt of every completion,     each completion
                      in order, none without a request
command               every command word, in order, none unexpected      each command transfer
command_stable        ``cmd_valid`` held and ``cmd_data`` unchanged      cycle with valid and not ready
                      until the transfer
commit_page           COMMIT names the page opposite ``fab_page``        each COMMIT transfer
commit_outcome        COMMIT completes OK on the target page only after  each COMMIT completion
                      the fabric showed it, FLIP_TIMEOUT only where the
                      bench withheld the boundary, with the page that
                      then stands; a COMMIT met by a fabric reset
                      completes OK naming its target, with no further
                      boundary where the reset came over one core_clk
                      period after the flip edge
switches_realised     the active time switch pages hold exactly the      each COMMIT completion after
                      committed connections                              a flip
service_bound         an ADD or DELETE completes within 48 cycles        each measured request
                      (section 4 of the interface specification)
map_word              every ``fab_map`` word equals the committed word   each fabric cycle
                      of the slot launched four fabric clocks earlier,
                      zero above slot 251 and while no page is valid
flip_boundary         ``fab_page`` changes only on the sample of a slot  each page change
                      that carried ``fab_mfp``, and only to the page of
                      an accepted COMMIT
flip_no_command       no command outstanding and the COMMIT accepted     each flip
                      when the page changes
fab_reset_outputs     ``fab_map`` and ``fab_page`` zero in fabric reset  fabric cycle in fabric reset
ring_symbol           every ring output symbol one cycle after its input each ring cycle after reset
                      symbol, hop count decremented, reads replaced
ring_reset_outputs    ``ring_out_frame`` low in ring reset and until the ring cycle in ring reset
                      first symbol the node acts on
ring_read             ID, FLIP_TIMEOUT and unlisted registers read back  each such read
status_read           each STATUS bit took that value at the ports       each STATUS read
                      within the last 72 ring cycles
counter_read          REQUESTS, RECOLORS and TIMEOUTS within the values  each counter read
                      of the last 72 ring cycles
timeout_applied       the watchdog limit written on the ring (and its    each watchdog case
                      reset value after a ring reset) is the one used;
                      the overshoot at a written limit of 1,000 equals
                      that at the reset value
timeout_cycle         FLIP_TIMEOUT 14 to 24 cycles after the COMMIT's    each watchdog expiry
                      transfer plus the limit, ``fab_page`` and the
                      completion's page unchanged, the next COMMIT
                      flips onto the page the timed-out one named
reset_phase           every eighth of both other clocks' periods, each   each swept assertion
                      of the 36 handshake cycles and each of the 16
                      ring cycles of the FLIP_TIMEOUT crossing received
                      a reset assertion
progress_requests     a completion within 6,000 cycles while requests    cycle with requests outstanding
                      are outstanding
progress_commands     a command within 6,000 ready cycles while the      ready cycle with commands due
                      reference expects commands
progress_flip         a COMMIT completes within its bound after the      cycle with a COMMIT in flight
                      COMMIT command was accepted
scan_out              ``scan_out`` low in functional operation           core cycle out of reset
vectors               the bench's reference agrees with the model's      each vector entry
                      vectors
===================== ================================================== =============================

Every check was seen to fail during bring-up, on a behavioural stand-in of
the block kept outside the repository. Ten faults were then put into the
stand-in one at a time (map one fabric clock late, ``fab_page`` one clock
late, flip requested before the COMMIT was accepted, ``cmd_data`` changing
under backpressure, a queue of 40, a counter read one high, the alternate
slot lost, an output-only EXCHANGE naming an input, no CLEAR_ALL after a
core reset, and no standby rewrite after a flip), and each failed at least
one run.

A failed progress monitor, 200 errors, a core still initializing 1,000
cycles after its reset, or 6 ms of simulated time end a run at once with
its counts and ``BENCH FAIL``, so that a design that stalls fails in
seconds.

4 Progress windows
==================

The progress monitors follow the reference documents on progress watchdogs
("A Bus That Can Hang Forever: The Three-Way Deadlock", section "What catches
it", and the progress watchdog evidence, section "Build the checker"). Each
compares outstanding work with completed work over a window, and the windows
are longer than every legitimate wait so that reset, initialization and a
commit cannot raise a false failure.

The bench's multiframe is two rows of 256 slot addresses, 512 fabric cycles
or about 905 core cycles, instead of the 38,880 fabric cycles of a real
500 us multiframe. A COMMIT then takes at most about 905 + 40 (handshake) +
260 (rewrite) core cycles. A request can also wait behind a COMMIT, behind
the longest ``cmd_ready`` stop of a run (600 cycles in the directed run,
1,200 cycles for a held COMMIT), or behind the 2,000-cycle watchdog limit
that the flip run writes. The request and command windows of 6,000 cycles
are above all of these. The flip window is the run's multiframe plus 656
cycles, and the watchdog limit plus 600 where the bench withholds the
boundary.

Two runs set their own windows. The watchdog run lets the watchdog reach
its reset value of 131,072 cycles, so its request and command windows are
132,072 cycles and its flip window 131,672. The multiframe run uses the
real multiframe of 38,880 fabric cycles, about 68,800 core cycles, and its
request and command windows are the multiframe plus 1,656 cycles, about
70,400. The default window of 6,000 cycles was seen to fail both runs.

5 Runs
======

The runs are the ``bench.plusargs`` entries of ``design.json``. Each is
described in the table below with the review cases of the Isaba-XCS Design
Review that it covers. Times are processor seconds from one build on this machine, with
the RTL as integrated when the plan was written.

=================== ============================================================== ============= ========== ==========
Run                 What it does                                                   Review cases  Verilator  Four-state
                                                                                                 (s)        (s)
=================== ============================================================== ============= ========== ==========
workload            reload of all 4,032 connections from the model's vectors,      R1            1.8        4.4
                    every input and output port full, then a commit; prints the
                    three figures and gives the activity for power
directed            two back-to-back 15-step recoloring adds, full row and full    R1, R5, R8,   0.9        1.8
                    column (NO_SLOT), malformed words (BAD_REQUEST), NOT_FOUND,    R11
                    two commits with no request between; after a core reset the
                    case a = 5, b = 70 ending at row 3; after another the
                    stale-delete case; after another the two 15-step adds with
                    ``cmd_ready`` low across both
random +seed=1      eight ports filled to 1,900 connections, then 1,000 random     R4            1.7        3.7
                    adds, deletes, commits and malformed words, ``cmd_ready``
                    random, random slot order in the fabric's second row
random +seed=2      1,500 requests on four ports with full rows, then a            R4            3.0        5.6
                    stretch with ``cmd_ready`` mostly low so the queue fills
resets              three rounds of core, fabric and ring reset alone in           R2            1.7        3.8
                    mid-traffic, each followed by an access on the first cycle
                    it is allowed (request held on the link, boundary on the
                    first fabric edge, ring frame on the first ring edge)
reset_sweep         resets of 4 cycles alone and together from the start, then a   R2            2.4        5.0
                    core and a fabric reset at each of 36 core-cycle offsets
                    over one flip handshake, and a ring reset at every fourth
flip                standby refresh across two commits, fabric reset with page 1   R2, R3, R4,   1.7        3.3
                    active and between a page write and the next commit, commits   R7
                    held on the link, a commit behind a stopped link, withheld
                    boundary and ``fab_clk`` stopped before the fabric side takes
                    the request (FLIP_TIMEOUT), ``fab_clk`` stopped after it
                    (no completion until the clock runs again), a boundary
                    swept over 36 cycles around the withdrawal, watchdog limits
                    of 1 to 8 cycles, ring reset restoring the limit, a fabric
                    reset after the acknowledge swept over the fabric cycle at 7
                    phases from page 0 valid, page 1 valid and page 0 with no
                    valid page (14 flips lost, 7 taken again)
ring                reads and writes of every register, frames for other nodes,    .             1.8        3.4
                    short and long frames, unlisted and read-only writes,
                    counters and STATUS under traffic, ring reset
watchdog            the flip watchdog runs to its reset value twice, once with     S3            3.7        5.0
                    ``fab_clk`` stopped before the fabric side takes the request
                    and once with ``fab_mfp`` withheld and ``fab_clk`` running;
                    each FLIP_TIMEOUT is checked at its cycle with both pages,
                    then an add, a commit and a flip follow; a third timeout at
                    a written limit of 1,000 pins the reset value (272,676 core
                    cycles)
multiframe          the 500 us multiframe of 38,880 fabric cycles with two flips;  R1            1.5        1.9
                    the second COMMIT is sent just after a boundary and prints
                    commit_cycles (74,167 core cycles)
reset_phase         from a random start, each reset for 4 of its own cycles, one   R2, S5        2.4        17.2
                    assertion per core cycle of the flip handshake (core,
                    fabric, ring and all three) and per ring cycle of the
                    FLIP_TIMEOUT crossing (core, ring and both), at phases
                    stepped through the other clocks' periods; every bin must
                    be hit (146,081 core cycles)
=================== ============================================================== ============= ========== ==========

The eleven runs take 16.4 s of simulation in the sign-off command's bench
(run R11), within the 40 s allowed. The directed run also loses three
flips to a fabric reset and checks the pages of the following COMMITs
against the model.

R7 is covered in every run by map_word and flip_boundary. For reset_sweep a
random start state is asked for by the Verilator options
``+verilator+rand+reset+2 +verilator+seed+N`` in its plusargs, and the
four-state runs give it one through ``tools/sim.mk``. The run was also
passed from a random start in both simulators.

``make -f tools/sim.mk bench-verilator`` and ``bench-four-state`` (see tools/)
repeat the runs, and the four-state simulator ran all eight on the first
integration with every run passing.

6 Figures
=========

The figures printed on the first integration are given in the table below.

================ ============== ============================= =========================================
Figure           Value          Limit                         Measured
================ ============== ============================= =========================================
request_cycles   35             48, the specification's       worst ADD or DELETE, from acceptance or
                                                              the previous completion, with ``cmd_ready``
                                                              high throughout and no standby rewrite
reload_us        383.8          1,500, the specification's    first ADD accepted to last ADD completed
commit_cycles    608            about 1,205 in this bench     final COMMIT, accepted to completed
max commit       68,186         multiframe plus 1,656         second COMMIT of the multiframe run, sent
cycles                                                        just after a boundary
================ ============== ============================= =========================================

The workload run gives 33 cycles and the directed run 35, on a 15-step add.

7 Four-state reset check
========================

``tb/tb_reset_x.sv`` starts every domain unknown in the four-state
simulator, pulses each reset at its minimum length, together and then each
alone, and samples ``req_ready``, ``req_done_valid``, ``cmd_valid``,
``ring_out_frame``, ``fab_page`` and the 16 valid bits of ``fab_map`` on
every edge of their clock from the moment the reset has acted. It fails on
any unknown or floating value and when a domain was never sampled. Timing
checks of the kit's models are off, because the RTL has no delays.

It is run by ``make -f tools/sim.mk reset-x``. On the first integration it
sampled 962 core, 544 fabric and 174 ring edges with no unknown value. The
deliberate bug in ``tests/faults/reset_x_judged_early.patch`` judges the
core domain twenty cycles before its reset, and ``reset-x-fault`` applies
it to a copy and requires the check to fail. It did, with 41 unknown
control outputs.

8 Parity test
=============

The parity path is checked by an own test, ``tb/tb_parity.sv``, beside the
bench. It runs the RTL with the kit's SRAM models in the four-state
simulator and, unlike the bench, reaches inside the design: it reads the
fabric side's parity flag and writes into a page macro's memory array as a
soft error would. It programs four connections through the request link
(slots 0 and 1) and commits them to page 1. Every ``fab_map`` word is
checked against the slot launched four fabric clocks earlier, and the flag
on every fabric cycle. STATUS is read on the ring 80 ring cycles after
each event. The steps are given in the table below.

==================================================== ==================================================
Step                                                 Expected at the ports
==================================================== ==================================================
bit 10 of slot 253 of the active page inverted       no change: the word is never sent, the flag and
                                                     STATUS bit 4 stay 0
bit 32 of slot 0 of the active page inverted         field 5 sent as all zeros, the other fields
(field 5, which spans two macros)                    unchanged, the flag set on the edge that loads
                                                     the word, STATUS bit 4 reads 1
two COMMITs, so page 1 is rewritten as standby       the stored word and ``fab_map`` are correct
and then shown again                                 again, the flag and STATUS bit 4 stay 1
fabric reset of 4 cycles, then a COMMIT              ``fab_map`` and ``fab_page`` zero until the flip,
                                                     the flag and STATUS bit 4 cleared, then the map
                                                     is correct
==================================================== ==================================================

The test fails if any check never fired. It is run by ``make parity`` and
passes only on a zero exit with ``PARITY PASS`` as its last line, so a
missing simulator, a crash or a time-out fails. Its first run checked
3,931 map words (3 of them corrupted), the flag 5,374 times and STATUS
6 times, in 69 us of simulated time and 2.8 s of run time.
``make parity-fault`` applies a deliberate bug from ``tests/faults`` to a
copy of the RTL and requires the test to fail. The parity-failure constant
mutant (``parity_field_constant.patch``) failed with 3 map errors, and a
flag that never sets (``parity_flag_never_set.patch``) with 2,070 errors,
both STATUS reads included. CI runs both.

9 Mutants
=========

The sign-off command's mutant check was run on the bench at its third
revision, with the RTL before the unused plane was removed. It caught 27 of the 30
mutants drawn over all modules (2 more were proved equivalent) and all 20
drawn in control logic. The three survivors are given in the table below.

================================================ ==========================================================
Survivor                                         Result
================================================ ==========================================================
bit 30 of the ring copy of REQUESTS stuck at 0   no run completes 2^30 requests, out of reach of
                                                 simulation
constant of the field sent on a parity failure   survives the bench, which cannot corrupt a page word;
                                                 the parity test of section 8 fails on it with 3 map
                                                 errors
state bit 1 stuck at 0 in the LOAD compare of    equivalent: outside LOAD the load counter is 0 or 5,
the plane a load in the engine                   never 3, so the load never changes. The equivalence
                                                 checker proves the mutated engine equal to the RTL
                                                 at the engine's ports from reset, with every input
                                                 free (make engine-mutant-proof, 8.6 s)
================================================ ==========================================================

The engine proof covers the engine alone, and nothing else in the block
changes with the mutant, so it holds at the block's ports. The engine's
reset lasts at least six core cycles, more than the three that the proof
assumes. A proof of the whole block ended undecided after 745 s. The
deliberate bug ``tests/faults/engine_load_a_early.patch`` loads plane a one
cycle early, and ``make engine-mutant-proof-fault`` requires the checker to
find it unequal, which it did. CI runs both.

The first mutant run, before the stopped-clock case of the flip run was
added, let a returned flip request stuck low survive. That case now
catches it.

On the patched RTL of release 1.1 the mutant check draws again. It caught
26 of 30 (86.7%, one more proved equivalent) and all 20 in control logic,
among them a pending rewrite stuck at 0 in the COMMIT's new wait, caught by
batch_fab_reset. Three survivors are those above. The fourth makes the
label WRITE_LAST of the engine's bitmap logic never match for
``col_wmask``, which then keeps its default. The default is the one-hot
mask of bits 5:0 of slot a while the engine's ``direct`` input is 1 and of
slot b while it is 0, and the label's mask is always that of slot b. The
two therefore differ only in a WRITE_LAST cycle with ``direct`` at 1 and the
two slots in different bit positions. With every input free, the
equivalence checker finds such a cycle 12 cycles from reset: a direct run
starts (IDLE to WRITE_A), ``direct`` falls to 0 in WRITE_B so that the
engine goes on to WRITE_LAST, and it is 1 again in WRITE_LAST, where the
column bitmap is written with the mask of slot a.

This sequence cannot reach the engine from the block's ports. The engine
enters WRITE_LAST only from WRITE_B with ``direct`` at 0, so the mutant is
equivalent if ``direct`` holds over each run. In the block, ``direct`` is
the slot search's register ``both_found``. It is cleared when a search
starts, which sched_ctrl asks for only in DECODE, and it is set on a hit
while that search's four read words arrive. The last word arrives the cycle
before ``search_done`` rises, and that is the cycle in which sched_ctrl, in
SEARCH, starts the engine. sched_ctrl then stays in ENGINE until the
engine's registered ``done``, which is high once the engine is back in
IDLE, and it passes through IDLE before the next DECODE. ``both_found``,
``both_slot``, ``row_slot`` and ``col_slot`` therefore hold from the
engine's start cycle until it has returned to IDLE. The core reset clears
sched_ctrl, the slot search and the engine together, and the fix's patch
changes none of these paths. No bench case can therefore catch the
mutant, and none was added.

The checker proves the mutated engine equal at its ports with ``direct``
held at 0 and with it held at 1 (``make engine-mask-proof``, 5 s), and CI
runs the proof. That ``direct`` holds over every run rests on the reading
above. A proof of the engine inside sched_ctrl and the slot search, with
their other inputs free, ended without a verdict after 936 s. A model check
of the same three units by SymbiYosys (PDR) proved the property once in
19 s, but ran past 15 minutes on the same inputs when it was repeated, so
it is not part of the project (section 10).

The reading is checked in simulation by ``make direct-hold``. An assertion
bound into the engine (``tests/direct/direct_hold.sv``), outside the
bench's files, requires ``direct`` to keep in every cycle of an engine run
the value that it had at the run's start. A run begins at the edge where
the engine, in IDLE, takes ``start``, and it ends with the first cycle in
which the registered ``done`` is high. The target runs every bench run of
the fixed and of the low-power RTL in two states at 137.5 MHz, and a run
passes only with BENCH PASS, at least one engine run seen and the
assertion's PASS line. Each list must also reach WRITE_LAST at least once.
Both lists gave the counts in the table below.

=============  ==========  ===========  ===========  ========  =============
RTL            Runs        Engine runs  Recoloring   Cycles    In WRITE_LAST
=============  ==========  ===========  ===========  ========  =============
fixed          12 of 12    13,424       173          41,945    173
low-power      12 of 12    13,424       173          41,945    173
=============  ==========  ===========  ===========  ========  =============

Recoloring runs, and so WRITE_LAST, come only from the workload, directed
and random seed 1 runs, and no core reset fell within an engine run.
``make direct-hold-fault`` registers ``engine_direct`` in a copy of the
fixed RTL, so that it follows ``both_found`` one cycle late, and requires
the assertion to fail. On the directed run it reported 540 changes in 297
runs. The run checks the reading on the bench's stimulus only and is not a
proof.

The sign-off command's mutant check tries to prove each survivor
equivalent, so the class of this mutant depends on whether that proof
decides it. In the run of ``make signoff`` on a clean clone of commit
6c8b0cb, the fixed stepping's mutant check left it a survivor (86.7%, one
proved equivalent). The speed grade's check in the same run, on the same
RTL and the same draw, proved it equivalent (90.0%, 27 of 30, two proved
equivalent).

10 Misses and weaknesses
========================

No run fails on the first integration or on the RTL of run R11. One RTL fault was found and fixed:
a ring frame starting on the first edge after a ring reset was passed
without action.

The following weaknesses are known.

* The parity test corrupts one bit at one position (slot 0, field 5,
  page 1) with ``cmd_ready`` held high and a multiframe of 256 fabric
  cycles, and it reads the parity flag inside the design. A corruption of
  the standby page is not tested.
* Only the earliest FLIP_TIMEOUT cycle (limit plus 14) is specified. The
  bench allows 11 cycles more, worked out from the synchronizers' lag and
  the settling wait of the second stepping, and 25 is the most seen, with
  the synchronizer model on (``fab_mfp`` withheld). The reset value is pinned exactly by comparison with a
  written limit of 1,000. The watchdog runs use the bench's 512-cycle
  multiframe, and the multiframe run restarts slot addresses at 0 on each
  marker.
* STATUS is checked bit by bit against what the ports showed in the last
  72 ring cycles, which cannot catch a bit that is late by less than that.
  Counters are checked against the range of their recent values.
* ``ready_when_room`` allows ``req_ready`` one cycle to rise after room
  appears, and the bench knows the queue only from outstanding requests.
* The reset_phase run bins phases in eighths of each period, about 2.8
  hits per bin. The status and counter crossing to the ring and the parity
  flag loop continuously and cannot be anchored at the ports, so resets
  fall at spread times over them but not on each of their cycles.
* The checks of outputs in reset start at the second edge of a run, since
  a reset that starts low shows no falling edge in the two-state
  simulator.
* STATUS bits 2 and 3 may read 0 while the core is in reset or
  initializing. The interface specification does not say what STATUS
  shows then, and the bench accepts it.
* A request that starts right after a COMMIT met by a fabric reset is not
  held to 48 cycles, because it waits behind the standby rewrite that the
  interface specification, section 7, allows.
* When page-valid was 0 before a flip, a fabric reset between E2 and E3
  leaves a page-valid pulse as short as the acknowledge. The released RTL
  relies on its acknowledge and page-valid synchronizers both catching it.
  They always agree in zero-delay simulation. The synchronizer model of
  section 11 shows them disagreeing, and the next COMMIT then names the
  page that ``fab_page`` already shows. This is the base's erratum, fixed
  in the second stepping of release 1.1.
* A fabric reset that moves ``fab_page`` while commands of a COMMIT's batch
  are unsent makes the released RTL flip to the page already shown, with
  part of the batch on the switches' active page. It was found in the
  review of the fix (the Isaba-XCS Design Review, section 5) and is fixed
  in the second stepping of release 1.1. The base's bench has no run of
  it.
* The synchronizer model delays any change at random, more often than
  silicon, whose first stage can only go metastable near the edge. With
  any delay, the model loses an acknowledge that spans a core edge far
  from both its ends, and the flip run's commit_outcome check fails on the
  released RTL for that reason as well as for the erratum.
* ``fab_clk`` stopped with the flip request only in the first stage of the
  fabric side's synchronizer, and a second ``fab_page`` change during the
  switches' copy, are stated as limits (the Isaba-XCS Interface
  Specification, section 12.4) and have no run.
* The longest path reached by random traffic is 7 steps. The 14- and
  15-step paths come from the workload and the directed constructions.
* scan mode and scan shift are not simulated by this bench; ``scan_en`` and
  ``scan_mode`` stay low, and ``scan_out`` is required low as section 11 of
  the interface specification states.
* The COMMIT outcome when a fabric reset clears an acknowledged flip is
  settled in the interface specification, section 10, and checked exactly
  in the flip and directed runs.
* The fourth mutant survivor of release 1.1, the engine's WRITE_LAST write
  mask, is equivalent only because ``direct`` holds over every engine run,
  which section 9 reads from the RTL. ``make direct-hold`` checks that
  property over every bench run of the fixed and low-power RTL, but only on
  the bench's stimulus, where 173 of 13,424 engine runs reach WRITE_LAST
  and no core reset falls inside a run. No proof of it stands, since the
  model check of the engine inside its drivers did not repeat its verdict.
* The project's own proof of the low-power stepping's layout against its
  RTL ends without a verdict (section 12). Only the sign-off command's
  register-by-register proof covers that pair.
* The speed grade of release 1.2 is checked by the same bench and mutants
  as the fixed stepping, on the same RTL. The bench runs at 137.5 MHz
  except the workload run that gives power, which runs at 155.52 MHz
  (``+period_ns=6.430``). Its ``reload_us`` figure is converted from
  cycles at 137.5 MHz in either case.
* The read enable check (section 13.1) runs without delays, so a page
  enable that settles late after a fabric reset near an edge is not
  judged, and no run asserts a fabric reset while ``fab_clk`` is stopped.
  The read-enable RTL's extra read of both pages when a request falls at
  a multiframe edge is counted by no committed check.

11 Synchronizer model
=====================

Zero-delay simulation resolves every synchronizer on the first destination
edge, so two of them never disagree about one event. ``tb/sync_model.sv``
replaces the two-stage and reset synchronizers in model runs only. At each
edge where a first stage would take a new value it takes it or, at random,
keeps the old one for exactly one more cycle. A level therefore arrives at
most one cycle late, and a pulse sampled by a single edge can be lost by
one synchronizer and caught by another. Each instance draws from its own
stream, seeded from the plusarg ``+sync_seed`` and its instance path, and
reports its delays at the end of the run. ``+sync_window_ps=500`` delays
only changes less than 500 ps old at the edge, which is nearer silicon.

The runs and their results are recorded in runs/sync-model.rst. They are
listed in ``tests/sync_model_runs.txt`` for the released RTL and in
``tests/sync_model_fix_runs.txt`` for the second stepping of release 1.1,
and the new directed runs are given in the table below.

=================== ============================================================== ===================
Run                 What it does                                                   Review cases
=================== ============================================================== ===================
flip_fab_reset      a fabric reset between E2 and E3 of a first flip from          erratum, G1, G3
                    page-valid 0, after a fabric reset and after power-on, swept
                    over the phases of both clocks (89 cases in which the pulse
                    spans one core edge); checks the COMMIT's outcome, the
                    standby page, the next boundary and the map words
batch_fab_reset     four ADDs and a COMMIT behind a held link, sent with           T2
                    ``cmd_ready`` low every other cycle; a fabric reset swept
                    from three commands before the batch's end to after the
                    COMMIT's transfer, with page 1 and page 0 active (48
                    cases); checks the switches' active page against
                    ``fab_map`` after the flip
watchdog_ack        FLIP_TIMEOUT of 40 with E2 placed so that the watchdog         G2
                    expires one cycle before, on, or one cycle after the
                    acknowledge reaches the core, at 12 phases (36 cases)
=================== ============================================================== ===================

``make flip-erratum`` runs flip_fab_reset on the released RTL with the
500 ps window and passes only if it fails on the COMMIT's page, which it
does in every seed. ``make fix-sync-model`` runs the 87 runs of the second
stepping (five sync seeds, three for watchdog and random, with any delay,
with the 500 ps window and with the model off), and every one passes.
``make fix-sync-short`` runs 11 of them in CI. ``make sync-model-fault``
applies the deliberate bugs of ``tests/faults/flip_map_valid_late.patch``
and ``flip_sweep_no_stretch.patch``, and the reset_flip_map and
reset_flip_sweep checks fail on them. On the second stepping, batch_fab_reset
is also the twelfth run of the sign-off command's bench.


12 Low-power stepping
=====================

The low-power stepping's RTL is the fixed stepping's with the low-power
patch, and it is checked by the same locked bench, vectors and runs. The
sign-off command's bench, coverage and mutant checks run on that RTL, and
``make lp-reset-x`` and ``make lp-sync-model`` repeat the four-state reset
check and the 87 synchronizer model runs on it. The results of run LP2 are
given in the table below.

=================================  =========================================
Check                              Result on the low-power RTL
=================================  =========================================
bench, 17 runs                     every run passes, 33 cycles worst service
                                   in the workload, 383.8 us reload
lines and branches                 99.8%, 98.1%
mutants, all and control draws     26 of 30 (86.7%), 19 of 20 (95%), two set
                                   aside by the command
four-state reset check             passes, no unknown output
synchronizer model runs            87 of 87 pass
engine direct-hold assertion       every run passes (section 9)
=================================  =========================================

The survivors of the all draw are the four of the fixed stepping (section
9). The control draw's survivor holds ``u_map_sel.read_issued`` at 1, which
keeps the working map's capture gate open. The capture register then loads
on every edge, as in the fixed stepping, and the macro's output holds
between reads, so only the power changes and no bench can see it. The
mutants that the command set aside invert ``read_held[1]`` in
``page_flip``, which only adds page reads, and a bit of the column
bitmap's address register, which moves every access of the macro alike.

The layout is proved against the low-power RTL by the sign-off command's
rtl check, register by register. The project's own sequential proof of the
same pair (``make lp-equivalence``) ended without a verdict after 1,500 s,
and again within 1,200 s with unreset registers chosen after the reset.
With the clock gates read as enables it had no verdict after 840 s, when it
was stopped. The same job on the fixed RTL ends in about a minute, and a
wrapper alone (``sram_1p_64x64`` with its three gates) is proved in seconds. It is listed in section 10 and left out of ``make signoff``.

12.1 Gating check
-----------------

A mutant of that kind is caught by the stepping's own gating check,
``make lp-gating``. A monitor bound to the block top
(``tests/lp/gating_monitor.sv``) runs with the unchanged bench. For each of
the 22 gates that the patch adds it counts the free core edges, the gated
pulses and the edges on which the unit needed its registers loaded, judged
outside the gate: from the macro strobe at the next edge for the address,
data and page write registers, from a macro read at the edge before for the
capture registers, and from the scheduler's state and completion strobe.
For each page macro it counts the reads and whether the map register uses
them. The check fails on a bench failure, on a pulse that the unit did not
need, on a needed edge or read that was held back, on a read enable that
moves between fabric edges, and on a count that never incremented. Both
pages read in a flip cycle and a falling enable is held for one edge, so a
page macro may read its inactive page at most twice for each flip or
fabric reset.

The check runs the power workload and the random run with seed 1, since
the workload flips once and never selects page 0. In the workload, 125,730
gated pulses passed out of 1,191,300 free edges (10.6%), with no unneeded
pulse and no missed edge. Page 1's macros read 411 times, page 0's twice,
against 30,621 reads of each macro in the fixed stepping, because no page
is valid before the reload's flip. In the random run, with 24 flips, page 0
read 7,930 times and page 1 7,704 times, each with 24 inactive reads
against a bound of 50.

``make lp-gating-fault`` applies four deliberate faults to copies of the
low-power RTL and requires the check to fail on each: an address gate held
open in ``map_vld``, the completion gate held open in the scheduler, both
read enables tied high, and the flip cycle left out of the read enable. All
four were caught (915 s). ``make signoff`` runs the check but not its fault
runs.

The check judges each gate against the strobe that the same wrapper
derives, not against an independent model of the scheduler's accesses, and
it names the scheduler's states by their codes. It runs in two states
without cell delays, so gate timing and scan mode are not checked. Outside
the check, the same monitor on the reset_sweep and reset_phase runs saw a
page read enable fall between edges seven times, each in the cycle in which
a flip could take place and a fabric reset came (the Isaba-XCS
Specification, section 14.5).

13 Spares layout and metal revision
===================================

The spares layout has the low-power stepping's RTL, so its bench, coverage,
mutant, reset and model results are that stepping's (section 12). The metal
revision's RTL is the low-power RTL with the read-enable patch of the
Isaba-XCS Specification, section 15.8, and it is checked by the same locked
bench, vectors and runs. The results of run M6 are given in the table
below.

=================================  =========================================
Check                              Result on the read-enable RTL
=================================  =========================================
bench, 17 runs                     every run passes, 33 cycles worst service
                                   in the workload, 383.8 us reload
lines and branches                 99.8%, 98.1%
mutants, all and control draws     86.7%, 95%, the survivors of section 12
four-state reset check             passes, no unknown output
synchronizer model runs            87 of 87 pass
gating check                       workload and random seed 1 pass
read enable check                  0 moves, 22 triggers (section 13.1)
read enable check, metal netlist   0 moves, 21 triggers
stopped-clock flip check           6 cases, 6 triggers, no flip (13.2)
=================================  =========================================

The metal revision's layout is proved against the read-enable RTL's
synthesis and against the RTL by the sign-off command's equiv and rtl
checks, register by register, with the spare cells as extra cells. The
spares layout is proved against the low-power RTL in the same way.

13.1 Read enable check
----------------------

``make read-enable`` binds a monitor (``tests/metal/enable_monitor.sv``)
to the block top, outside the bench's files. For each of the six page
macros it counts the moves of ``B_MEN`` and of ``B_REN`` that do not fall
in the time step of a ``fab_clk`` rise. Its trigger is a fall of the
block's internal fabric reset in a flip cycle, which it finds at the pins:
the cycle after an edge at which all six macros' enables became high. In
the RTL a second bind also counts ``flip_now`` cycles and requires each to
be a flip cycle at the pins. The runs are the bench's reset_sweep and
reset_phase runs and a directed top (``tests/metal/tb_flip_reset.sv``)
that drives the ports, sends a COMMIT, waits for the flip cycle and
asserts ``fab_rst_n`` at 10, 22.5, 35, 47.5, 60, 72.5, 85 or 95% of the
fabric period, eight cases with page-valid clear and eight with it set.
Each COMMIT must then complete on its target page. The check passes only
with every run complete, no move and at least one trigger.

The results are given in the table below, as moves and triggers.

==========================  ===========  ===========  ===========  ===========
RTL or netlist              reset_sweep  reset_phase  directed     Verdict
==========================  ===========  ===========  ===========  ===========
read-enable RTL             0, 2         0, 4         0, 16        pass
low-power RTL               12, 2        30, 4        144, 16      fails, as
                                                                   it must
metal revision M6 netlist   0, 2         0, 3         0, 16        pass
==========================  ===========  ===========  ===========  ===========

``make read-enable-lp`` passes only if the check fails on the low-power RTL
with moves, and ``make read-enable-fault`` only if it fails for want of a
trigger when every directed reset comes one fabric cycle late. Both did.
``make read-enable-gate-metal`` runs the same runs on the metal revision's
routed netlist in the four-state simulator, with the kit's cell and SRAM
models without their timing. The LP2 netlist failed there with 180 moves,
as the low-power RTL does. The check runs without delays, so an enable that
settles late after an edge is not judged (the Isaba-XCS Design Review,
section 8, S2).

Outside the table's runs, the read-enable RTL reads both pages in a cycle
with no flip when the request falls at the edge after ``fab_mfp`` was
seen (the Isaba-XCS Specification, section 15.8). Over the 12 bench runs
and two more cases a throwaway count found 15 such cycles, 12 of them in
the flip run, and never a page missed that section 14.3's table wants, nor
a port B read of a page that port A wrote at the same edge. The gating
check's bound of two inactive reads for each flip or reset is therefore
not kept in the flip run, which that check does not run.

13.2 Stopped-clock flip check
-----------------------------

``make flip-stop`` runs a directed top (``tests/metal/tb_flip_stop.sv``)
with six cases: the core withdraws a flip request by the watchdog or by a
core reset of the interface specification's minimum length, after zero,
one and two completed flips. In each, ``fab_mfp`` is high at the edge at
which the synchronized request falls, and ``fab_clk`` stops low in the next
cycle, while the core completes or resets and takes the old page. When the
clock runs again, ``fab_page`` must not change to the core's standby page
for three multiframes. It passed on the read-enable RTL and on the
low-power RTL (``make flip-stop-lp``), with 6 triggers each, and
``make flip-stop-fault`` showed it failing in all six cases on the draft's
logic, which flipped on the third request stage alone.

14 Compact derivative
=====================

The compact derivative's RTL is the metal revision's read-enable RTL with
the two-page patch of the Isaba-XCS Specification, section 16, and it is
checked by the same locked bench, vectors and runs. The final patch decides
the flip at E1 on ``request_held``, the request synchronized at two edges,
takes it at E2, and returns to the core the OR, in the core domain, of the
separately synchronized ``request_sync`` and ``flip_due``. Two earlier forms
were checked and not released. The draft (run C4) took the echo from
``request_armed`` and failed 5 of the 87 synchronizer model runs. The first
revision (run C5) decided the flip on ``request_sync`` alone, which could flip
after a stop of ``fab_clk`` with the request in the first synchronizer stage
alone (the Isaba-XCS Design Review, section 9.1, row C22).

``make compact-signoff`` runs the sign-off command on the derivative with
its own configuration, then the derivative's own checks, which that
specification lists in its section 16.8. The checks are given in the table
below, with the results of run C6, the released layout, on the final RTL
and its routed netlist. Only the proof of the placed netlist was not
repeated on the final patch, and its result is marked C4.
``compact-gating-fault`` runs on its own and is not part of
``make compact-signoff``.

=================================== ================================= =========================== =========================== ==============================
Target                              What it runs                      Pass rule                   Result                      Fault run
=================================== ================================= =========================== =========================== ==============================
``compact-signoff``                 the sign-off command's bench,     the command's rules, within SIGNOFF PASS, 30 checks,    the command's mutants
                                    coverage and mutant checks on the the locked limits           figures in the table below
                                    derivative's RTL and netlists
``compact-reset-x``                 the four-state reset check of     no unknown control output,  962 core, 544 fabric and    none of its own,
                                    section 7, with the 512x32 models every domain sampled        174 ring edges, none        ``reset-x-fault`` runs on the
                                                                                                  unknown                     base RTL
``compact-sync-model``              the 87 synchronizer model runs of every run passes with 14    87 of 87, its 197           none of its own, the draft of
                                    section 11, on the second         synchronizers, and with a   FLIP_TIMEOUT completions 16 the patch failed 5 of 87 (C4)
                                    stepping's list                   delay where the model is on to 25 cycles past the limit
``compact-gating``                  the gating check of section 12.1  no unneeded pulse, no       both runs pass              ``compact-gating-fault``, read
                                    with a page read monitor for the  held-back edge, no read of                              page loaded from
                                    two-page macros, on the workload  the page not selected, no                               ``page_select`` as it stands
                                    and random seed 1                 enable move, every count                                before the edge, caught
                                                                      incremented
``compact-direct-hold``             the engine's direct-hold          BENCH PASS and the          12 of 12, 13,459 engine     none of its own,
                                    assertion of section 9 over the   assertion's PASS line in    runs, 173 in WRITE_LAST     ``direct-hold-fault`` runs on
                                    12 bench runs                     every run, WRITE_LAST                                   the fixed RTL
                                                                      reached
``compact-read-enable``             the read enable check of section  every run complete, no      0 moves, 22 triggers        ``compact-read-enable-fault``,
                                    13.1 on ``B_MEN``, ``B_REN`` and  move, at least one trigger                              3 of 3 faults caught
                                    ``B_ADDR[8]`` of the three
                                    macros, in reset_sweep,
                                    reset_phase and the directed top
``compact-read-enable-gate-routed`` the same runs on C6's routed      as above                    0 moves, 19 triggers        none
                                    netlist, in the four-state
                                    simulator with the kit's models
                                    without timing
``compact-flip-stop``               a directed top of 18 cases with   FLIP STOP PASS last, no     18 cases, 18 stops, 12      ``compact-flip-stop-fault``,
                                    ``fab_clk`` stopped after a       FAULT line, at least one    triggers, no fault          echo without the due flip,
                                    withdrawal                        trigger                                                 6 faults caught
``compact-ports``                   the 12 bench runs and the         every run complete, every   26 of 26 comparisons, case  ``compact-ports-fault``, page
                                    directed flip-cycle reset sweep   metal replay faithful,      (b) of the specification's  bit one edge late, caught on
                                    on the metal and the derivative's every difference on the     section 16.3 allowed in     ``fab_map`` in all 26
                                    RTL, by bench and by replay       allowed list                three runs
``compact-parity``                  the parity test of section 8 on   zero exit with PARITY PASS  6 rounds, 20,557 words      ``compact-parity-fault``,
                                    the three two-page macros,        last, every check fired     checked, 18 of them         failed field sent as 000001
                                    outside the locked bench                                      corrupted, 30 STATUS reads  and flag never set, caught
                                                                                                                              with 18 and 7,799 errors
``compact-scan-flush``              the scan shift check of the 8     every chain shifts through  8 of 8, chains of 695 (0 to none on the derivative's
                                    chains of the routed netlist      after exactly its length,   5), 118 and 254             netlist, ``scan-flush-fault``
                                                                      no wrong or unknown bit                                 runs on the base
``compact-views``                   pin names, directions, order and  no difference               242 pins, pass              ``compact-views-fault``,
                                    layer by edge against the fixed                                                           ``fab_slot[0]`` and
                                    stepping's hand-off                                                                       ``fab_slot[1]`` swapped,
                                                                                                                              caught as a pin order fault
``compact-equivalence``             sequential proof of the placed    a proof within 1,500 s      no verdict, budget          none
                                    netlist against the derivative's                              exhausted at 1,324 s (C4),
                                    RTL                                                           not in ``make signoff``
=================================== ================================= =========================== =========================== ==============================

The whole sign-off of C6 ran with the release limits on commit 29ce69f and
gave SIGNOFF PASS with 30 checks passed. Its figures are given in the
table below.

=================================== ==========================================
Check                               Result on C6
=================================== ==========================================
bench                               17 of 17 items pass
lines and branches                  99.8% (936 of 938), 98.4% (373 of 379)
mutants, all and control draws      86.7% (26 of 30), 95% (19 of 20)
setup slack at slow                 +0.744 ns
hold slack, worst corner and mode   +0.086 ns
power in the workload, typical      10.68 mW
static IR drop, VDD and VSS         0.169%, 0.279%
DRC, LVS and antennas               clean
=================================== ==========================================

The derivative's own layout checks also run in ``make compact-signoff`` and
passed on C6: the L core at 51.1% utilization against 52% within 3 points,
pins on their interfaces' edges, the eight chains, no overflow at global
routing, every spare kind of the 29 groups within 330 um (292.0 um at
most), and 1,505 hold buffers of 15,036 um2, 3.26% of the cell area
against 8%. The clock check found every clock pin's slew within 0.8 ns,
0.305 ns at worst. The proof of the placed netlist,
``make compact-equivalence``, is left out of ``make signoff`` as the
low-power stepping's is (section 12), and only the sign-off command's
register-by-register equiv and rtl checks prove the routed netlist.

14.1 Port comparison
--------------------

``make compact-ports`` runs the metal RTL and the derivative's RTL through
the 12 bench runs and through the directed top of the read enable check,
which asserts a fabric reset in the flip cycle at eight phases, with
page-valid clear and set. Both record every output at each edge of its own
clock, and every input. The bench reacts to the outputs, so its comparison
of a run ends at the first input that differs. The replay drives the metal
run's recorded inputs into the derivative's RTL and compares the whole run,
and the metal RTL's own replay must first give its bench trace to the bit.
The 13 runs give 26 comparisons. A difference passes only if a row of
``tests/compact/port_differences.txt`` allows it, for its run, port and
edges.

The three rows are given in the table below. Each is case (b) of the
Isaba-XCS Specification, section 16.3, a flip that is due at E1 while the
synchronized request falls at E1. The derivative takes it and the metal
revision does not, so the two RTLs are left on different pages. A row of
this kind ends the comparison of its run at that edge. No run of the check
shows case (a), a request settled exactly at E0.

============ ============== ======================= ==============================
Run          ``fab_clk``    Request withdrawn by    Interface Specification
             edge
============ ============== ======================= ==============================
flip         16,290         the watchdog            section 7
reset_sweep  7,017          a core reset            section 12.3
reset_phase  3,200          a core reset            section 12.3
============ ============== ======================= ==============================

On C6 the two comparisons of every other run covered the whole run with no
difference. The first run of the check on C6 failed 24 of 26 comparisons,
on reset_sweep, because the list still held C5's row for that run at fab
edge 6,626. There C5 flipped on a request that a core reset had cut to one
core cycle, which the synchronizer showed at one edge alone. The final RTL
does not flip there, as the metal revision does not, and its one
difference in that run is case (b) at 7,017. The same traces, judged again
against the list above, passed 26 of 26. On the final RTL the fault copy
failed every bench and every replay comparison on ``fab_map``, and its
bench failed in each of the 12 bench runs.

14.2 Stopped-clock flip check
-----------------------------

``make compact-flip-stop`` extends the check of section 13.2 to 18 cases.
The core withdraws a flip request by the watchdog or by a core reset of the
interface specification's minimum length, after zero, one and two
completed flips. In each case ``fab_clk`` stops low after the edge E1 that
samples ``fab_mfp``. E1 is the edge at which the synchronized request
falls, so that the flip is due with the request gone, or an edge with the
request still held, which is withdrawn while the clock is stopped, or one
edge after the fall, so that no flip is due. When the clock runs again,
``fab_page`` must not change to the core's standby page for three
multiframes. The first two kinds are the check's 12 triggers. On the final
RTL the due flip was taken after the restart in all 12 and the core held
the other page as standby. The fault copy, whose echo to the core is the
synchronized request without the flip that is due, read the core's
standby page at every one of 192 edges after the restart in the six cases
where the flip was due with the request fallen.

None of the 18 stops leaves the request in the first synchronizer stage
alone, the stop for which the final patch keeps the two-edge hold
(section 14.4).

14.3 Read enable and parity
---------------------------

The read enable check watches ``B_ADDR[8]`` as well as ``B_MEN`` and
``B_REN``, since the page is now an address bit. Its triggers on the final
RTL were 2 in reset_sweep, 4 in reset_phase and 16 in the directed top,
and on C6's routed netlist 0, 3 and 16, so the routed netlist's
reset_sweep run judged no fabric reset in a flip cycle. The three faults of
``make compact-read-enable-fault`` were each caught on the final RTL: the
enable register reset by the fabric reset (138 moves), the read page
register reset by the fabric reset (57 moves of ``B_ADDR[8]``), and the
directed resets moved one fabric cycle late, which fails for want of a
trigger.

``make compact-parity`` puts one soft error into each page macro in turn,
in six rounds with page 1 and then page 0 active: a bit of the standby
page at slot 0, a bit of the active page at slot 253, which is never sent,
and a bit of the active page at slot 0. The bits are 14 in ``u_page_0`` and
32 and 64 in the other two, which lie in fields 2, 5 and 10, so the two
fields that span two macros are covered. On the final RTL it checked
20,557 map words, 18 of them corrupted, the flag 25,577 times and STATUS 30
times, in 3.4 s. Its fault copies, one sending a failed field as 000001
instead of zeros and one never setting the flag, failed with 18 and 7,799
errors.

14.4 Weaknesses
---------------

The following weaknesses are known.

* The stopped-clock flip check has no stop with the request in the first
  synchronizer stage alone, so it passes a copy of the final RTL that
  decides the flip on ``request_sync`` alone, the first revision's rule.
  Of the project's checks only the reset_sweep run of the port comparison
  fails on that copy (the Isaba-XCS Design Review, section 9.2, row C39).
* No run settles a request exactly at E0, so case (a) of the Isaba-XCS
  Specification, section 16.3, is not tested by any check of the project,
  and the list of allowed port differences has no row for it.
* The port comparison ends at the allowed difference in the flip,
  reset_sweep and reset_phase runs. It covers 744,359 of the 1,006,099
  core cycles of the 13 runs, about 74%, and 17% of those three runs. What
  the derivative does after its extra flip in them is judged by the bench
  alone.
* Ports are compared only at the edges of their own clock, in simulation
  without delays, so a glitch or a change between edges is not seen.
* The gating runs have no fabric reset. The page reads at and after a
  fabric reset, which the Isaba-XCS Specification, section 16.4, describes,
  are not counted by the gating check.
* The read enable check on the routed netlist has no fault run on a
  netlist. Its fault runs are on copies of the RTL, and its reset_sweep run
  on C6's netlist had no trigger.
* The parity test corrupts one bit of one sent slot (slot 0) in each
  macro, with ``cmd_ready`` held high.
* The reset check, the synchronizer model runs, the direct-hold assertion
  and the scan flush have no fault run on the derivative. Their fault runs
  are on earlier RTL or on the base's netlist, and the synchronizer model
  failed on the draft of the patch.
* The project's own proof of the placed netlist against the RTL ended
  without a verdict, as the low-power stepping's does, and it ran on C4's
  placement with the draft of the patch only.

15 Compact metal revision
=========================

The compact metal revision's RTL is the compact derivative's with the
fifth patch of the Isaba-XCS Specification, section 17, and it is checked
by the same locked bench, vectors and runs. Its layout is the derivative's
routed layout changed on Via1 to Metal3, and the sign-off command proves
the routed netlist against the patch's synthesis and RTL. The first plan
held the page-valid fall itself while the fabric side was down and failed
the bench's ``batch_fab_reset`` run, and its routed netlist broke the
fanout limit (the Isaba-XCS Design Review, section 10, rows CM1 and CM12).
The released patch flags the fall as the derivative does and holds only
the rewrite's start.

``make compact-metal-signoff`` runs the sign-off command with the
revision's configuration, then its own checks, its RTL and netlist checks
and its tests. The checks are given in the table below with the results on
the released RTL and layout (run CM5).

=================================== ================================= =========================== ============================ ==============================
Target                              What it runs                      Pass rule                   Result                       Fault run
=================================== ================================= =========================== ============================ ==============================
``compact-metal-signoff``           the sign-off command with the     the command's rules, within SIGNOFF PASS, 31 checks;     the command's mutants
                                    derivative's limits and C6's      the locked limits           mutants 90.0% and 95.0%,
                                    layout as the frozen start                                    lines 99.8%, branches 98.4%
``compact-metal-layers``            GDS comparison with C6's, layer   only Via1, Metal2, Via2     4 of 34 layers differ:       ``compact-metal-layers-fault``,
                                    by layer                          and Metal3 differ           Metal2, Via1, Via2, Metal3   M6 against S3, caught on
                                                                                                                               Via3 to Metal5
``compact-metal-reset-x``           the four-state reset check        no unknown control output   962 core, 544 fabric, 174    none of its own
                                                                                                  ring edges, none unknown
``compact-metal-sync-model``        the 87 synchronizer model runs    every run passes with 15    87 of 87                     none of its own
                                                                      synchronizers
``compact-metal-gating``            the gating check with the page    as for the derivative       2 of 2 runs                  the derivative's select_read
                                    read monitor                                                                               copy, caught
``compact-metal-read-enable``       the read enable check on the RTL  no move between fab_clk     0 moves, 23 triggers         3 copies, 3 caught
                                                                      edges, a trigger in each
                                                                      run
compact-metal-read-enable-gate-     the same on the routed netlist    as above                    0 moves, 19 triggers         none of its own
routed  
``compact-metal-flip-stop``         the stopped-clock flip check with no flip after a stop that   24 cases, 18 triggers, 6 in  echo without ``flip_due``, and
                                    the first-stage stops             the core has withdrawn      the first stage              the flip on ``request_sync``
                                                                                                                               alone, both caught
``compact-metal-direct-hold``       the engine's direct-hold          no change of ``direct``     12 of 12 runs                none of its own
                                    assertion over every bench run    during an engine run
``compact-metal-parity``            the parity test of the 512x32     as in section 8             pass                         two copies, both caught
                                    macros
``compact-metal-meeting``           row C8's sequence over 7 held     no edge pair on one         C6: 147 meetings on the RTL  C6's RTL and netlist, which
                                    slots and 9 restart phases, RTL   address within a core       and the netlist; CM: none    must meet
                                    and routed netlists               period
``compact-metal-scan-write``        3,000 shift cycles of random      no port A write in shift    C6: 4,362 writes from X,     C6's netlist, which must write
                                    chain data on the routed          on CM                       4,515 from a random start;
                                    netlists                                                      CM: none
``compact-metal-id``                ID read over the ring on the      0x49580201 on CM            0x49580201 on the netlist    C6's netlist, read against
                                    routed netlist and the RTL                                    and the RTL                  CM's code
``compact-metal-batch-reset``       fabric resets of 4 to 400 cycles  the bench's batch checks    0 of 50 cases broken on the  the held-fall copy, 15 of 50
                                    before a batch's last command,    pass                        RTL and on the routed        broken
                                    and with fab_clk stopped, RTL and                             netlist
                                    routed netlists
``compact-metal-ports``             every output port against C6's    every difference on the     15 runs, 30 comparisons,     an ID bit, caught on
                                    RTL, cycle for cycle, on the      revision's list             every difference allowed     ``ring_out_data`` in 9
                                    bench's runs, their replays and                                                            replays
                                    the directed runs
layout checks                       clock pins, insertion, skew and   C6's targets                as C6, hold buffers 3.26%,   as for the derivative
                                    SRAM lead, hold cells, flow                                   flow checks clean
                                    checks, spares left
``compact-metal-scan-flush``        every chain on the routed netlist every bit through           8 chains, 4,542 scan         the broken copies of
                                                                                                  flip-flops                   section 7
``compact-metal-views``             abstract, pins and pin order      equal to C6's               passed                       the derivative's swapped pins
                                    against C6's hand-off
=================================== ================================= =========================== ============================ ==============================

15.1 Port comparison
--------------------

The revision's ports differ from the derivative's in two ways, each listed
with its section in ``tests/compact_metal/port_differences.txt``. The ID
register reads 0x02 in the byte of the read frame that carries bits 15:8
(case i, section 17.2). After a fabric reset the rewrite starts later, so
the next command or completion comes later by at most the reset's length
and ten core cycles (case h, section 17.3), and the run is compared only
up to it. The comparison leaves out 280,746 of the bench's 1,108,203 core
edges after such a stop, and the meeting run is compared only up to its
first restart, since its restarts follow each revision's own writes.

15.2 Weaknesses
---------------

* With the rewrite held in COMMIT_DRAIN, the prewrite starts when the
  4-bit quiet count next reaches SEND_QUIET, up to 15 core cycles after the
  fabric side is up. No compared run reaches it before its stop.
* The meeting test defines a meeting as a write and a read of one address
  with clock edges less than one core period apart. The netlist runs are
  without delays.
* The scan shift test holds ``scan_en`` high from its start, so it does
  not enter or leave shift, and it runs no capture cycle.
* The three spare flip-flops of the change are on no scan chain.
* After a fabric reset that page-valid showed, requests wait until
  ``fab_clk`` runs (section 17.3). No run stops ``fab_clk`` for good.

16 Domain reset sweep of cfg_sync
=================================

``tb/tb_cfg_reset.sv`` tests the launch of ``cfg_sync`` across a reset of
one domain alone (the Isaba-XCS Specification, section 18.2). It drives
``cfg_sync`` alone with its three reset synchronizers. The clocks run on a
grid of whole femtoseconds at the periods of the specification, section
6.1, with the core clock at 137.5 or 155.52 MHz and the phases drawn from
the seed. FLIP_TIMEOUT takes a new value on every ring edge, STATUS and the
counters move on every core edge, and every value driven is recorded,
together with the launch words' reset values.

A monitor on each receiver checks every capture edge, where the
synchronized request is high and the acknowledge low. It takes the
launched word at that edge, marks unknown each bit that changed within the
capture window of section 16.1, and fails the capture if a word is unknown
or holds a value that was never driven. A monitor on each launching side
fails the run when a launch word changes while its request is high, other
than on the edge that raises the request.

Each trial lets the handshake run four rounds, predicts the receiver's
next capture edge from a launch, and asserts the reset of one domain at an
offset from that edge, held for one to three ring cycles. A reset after
the window must find the capture at the predicted edge, and a launch that
stalls for 20 us fails the run. Offsets run from -150 ns to +10 ns in
coarse steps, and in fine steps within 1 ns of the edge. The groups of
trials are given in the table below.

========================== ======= ========================== ================== ========
Group                      Reset   Capture                    Coarse, fine step  Trials
========================== ======= ========================== ================== ========
ring reset, core capture   ring    FLIP_TIMEOUT at the core   1 ns, 0.05 ns      199
core reset, ring capture   core    status words at the ring   1 ns, 0.05 ns      199
ring reset, ring capture   ring    status words at the ring   5 ns, 0.25 ns      41
core reset, core capture   core    FLIP_TIMEOUT at the core   5 ns, 0.25 ns      41
========================== ======= ========================== ================== ========

A run passes only with no failure, with captures on both crossings and in
every group, and with at least one capture of a withdrawn request and one
with the reset inside the window in each of the first two groups, so that
a sweep which never met the fault cannot pass.

16.1 Capture window
-------------------

A launch bit that changes less than 0.5 ns before or after a capture edge
is taken as unknown. Zero-delay simulation changes a launch register at the
exact time of the reset, so the window stands for the setup and hold time
of the receiving flip-flop. At the slow corner 0.5 ns bounds both for the
kit's flip-flops at data slews up to about 0.85 ns.

16.2 Runs and results
---------------------

Each target runs the sweep at both core clocks with seed 1, in a few
seconds, and CI runs all four. A fault run counts only when it reached its
summary with captures checked and failed on a monitor. A time-out or a
crash never counts. ``make cfg-reset-mutants`` plants each patch of
``tests/cfg_reset/``, the two mutants of the patched launch that survived
the sign-off command's bench on RH2: the TIMEOUTS launch loading on the
inverted condition, and the RECOLORS launch with ``status_hold`` stuck at
0. The results of commit a4effc6 are given in the table below.

================================ =============================== ============================== ==============================
Target                           ``cfg_sync``                    137.5 MHz                      155.52 MHz
================================ =============================== ============================== ==============================
``make cfg-reset``               patched, must pass              4,538 captures checked, no     4,526 captures checked, no
                                                                 failure                        failure
``make cfg-reset-fault``         released, must fail             308 failures in 4,317          309 failures in 4,320
                                                                 captures, 265 of them words    captures, 265 of them words
                                                                 changed under a high request   changed under a high request
``make cfg-reset-fault-wait``    patched with both waits taken   16 failures in 4,317 captures  16 failures in 4,320 captures
                                 out, must fail
``make cfg-reset-mutants``       TIMEOUTS condition inverted,    10,476 failures                11,847 failures
                                 must fail
                                 RECOLORS hold stuck at 0, must  8 failures                     14 failures
                                 fail
================================ =============================== ============================== ==============================

The released ``cfg_sync`` fails on both crossings. The patch without its
waits and the stuck hold term fail on the status crossing alone, after
core resets. In the passing runs no launch bit changed less than 14.5 ns
(137.5 MHz) or 12.9 ns (155.52 MHz) before a capture edge, which is two
core cycles.

16.3 Proofs of the edits
------------------------

``make hold-NAME-proof`` applies the netlist edits and the renaming of the
Isaba-XCS Specification, section 18.3, to each of the six routed netlists
alone, without placement or repair, and proves the result equal to the
patched RTL's synthesis, with registers paired by name. All six proved
equal. ``make hold-proof-fault`` takes the core-side wait out of RH2's
edited netlist, and the proof must find it different, which it does. The
proofs hold ``scan_en`` at 0 and ignore glitches on clocks and resets, so
they say nothing of the reset fault itself, which the sweep covers. The
final layouts, after placement and repair, are proved against the patched
RTL by the sign-off command.

16.4 Weaknesses
---------------

* The sweep cannot see the ring-side wait. A core capture edge falls two
  or three core cycles after the ring edge that launched the word, and the
  next ring edge comes later still, so no ring edge falls near a core
  capture edge (section 16.2). The sweep passes with ``timeout_armed``
  taken out, and only the argument of the Specification, section 18.2,
  covers that wait.
* The capture window is not conservative above a data slew of about
  0.85 ns. The constraints of every launch hold revision limit transitions
  to 0.8 ns.
* The synchronizers are ideal and resolve on the first edge, so the third
  receiver cycle of a metastable first stage is not run. The synchronizer
  model of section 11 is not used here.
* The sweep drives ``cfg_sync`` alone, with inputs that keep moving during
  a reset. In the block the ring's FLIP_TIMEOUT register and the core's
  counters are held at their reset values then, so the block's own inputs
  to the crossing are not run.
* Every reset lasts one to three ring cycles, which for the ring reset is
  below its minimum of four. The waits do not depend on the length, but a
  ring reset of the minimum length is not run. Core resets last more than
  five core cycles, above their minimum.
* One seed gives one set of clock phases at each core clock.
* No trial stops ``ring_clk``, whose stop across a core reset is a limit of
  the Specification, section 18.6.

17 Scan shift check
===================

``make scan-flush`` traces the eight chains of a gate-level netlist from
``scan_in[k]`` through the scan data input and Q of each scan flip-flop to
``scan_out[k]``, and simulates a shift of a maximal-length pattern through
every chain from an unknown state, without delays. A chain passes when its
output follows the pattern after exactly its traced length of shifts, in
the traced polarity, with no unknown bit. The trace fails on a break, a
branch, a flip-flop reached twice, a chain on the wrong clock or a scan
flip-flop on no chain.

The check also lists every register (flip-flop or latch) that drives a
load and lies on no traced chain, and fails on any. A register without
loads carries no function, so an unused spare is left out. For each such
register it counts the stuck-at faults, two for each pin, that no pattern
can reach: the pins of the register, of the logic whose every input comes
from such registers or from tie cells, of the logic whose every load is
theirs, and the pins that their outputs reach beyond. The count is a lower
bound, since faults that the register only masks are not counted.

``make scan-flush-fault`` runs the check on four broken copies of a
netlist, and each must fail with its own message. In the first, one
flip-flop drops out of its chain and hangs off it. In the second, its scan
enable is tied low. In the third, the first copy is simulated against the
good netlist's trace. In the fourth, the flip-flop drops out of its chain
and becomes a plain flip-flop that still drives its loads, as a register
added without scan would. CI runs it on the placed netlist, where all four
were caught in 19 s.

The check's results on the routed netlists of the launch hold revisions
are given in the table below. On the netlists of release 1.7, whose seven
launch hold flip-flops were plain cells, it found 7 registers on no chain
with 140 faults out of reach (144 on CH1), 8 and 150 on MH1 and 10 and
176 on CMH1.

========== ========================== ============ ================== ==============
Revision   Chains 0 to 5              Chains 6, 7  Registers on no    Faults out of
                                                   chain              reach
========== ========================== ============ ================== ==============
RH2        736, 730 (five)            115, 255     none               0
FH2        736, 730 (five)            115, 255     none               0
GH2        736, 730 (five)            115, 255     none               0
LH2        731, 736, 731, 731, 730,   117, 255     none               0
           731
SH2        as LH2                     117, 255     none               0
MH2        as LH2                     117, 255     1 (spare)          10
CH2        701, 695 (five)            118, 255     none               0
CMH2       701, 695 (five)            118, 255     3 (spares)         32
========== ========================== ============ ================== ==============

Every chain of the eight shifted through after exactly its length. The
misses of MH2 and CMH2 are those of the Isaba-XCS Specification, section
9, and stand in signoff/pending. The simulation has no delays and does not
exercise capture, so the shift timing rests on the sign-off command's
shift mode and the capture path is not simulated.
