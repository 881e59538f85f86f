..
   ----------------------------------------------------------------------------
   sync-model.rst    Synchronizer model runs on both steppings
   ----------------------------------------------------------------------------

=================================================
Run SM1: synchronizer model on the released RTL
=================================================

1. Model
========

The block crosses clock domains through two-stage synchronizers: four for
the page flip handshake back to the core (acknowledge, request echo, page
select, page valid), one for the request to the fabric side, five in the
configuration crossing, and one reset synchronizer per domain. In zero-delay
simulation every synchronizer takes a new input value on the first
destination edge, so two of them never disagree about one event.

``tb/sync_model.sv`` replaces ``sync_bit`` and ``reset_sync`` in model runs
only. The modules keep the ports, parameters, reset behaviour and register
names of the RTL. At each destination edge where the first stage would take
a new input value, it takes it or, at random, keeps the old value for
exactly one more cycle, as a metastable first stage can settle either way. A
change is never held twice, so a level always arrives within one extra
cycle, while a pulse sampled by a single edge can be lost. The release of a
reset synchronizer can come one cycle late in the same way. The asynchronous
assertion and the scan bypass are unchanged. Each instance draws from its own
xorshift stream, seeded from the run's sync seed and a hash of its instance
path, and prints its count of changes, delays and lost pulses at the end of
the run. ``tb/sync_trace.sv`` is bound into the page flip and the sequencer
of the core and prints the handshake signals on both sides, the sequencer
state, the standby page and the flip target. The settings are given in the
table below.

==========================  =======  ==================================================
Plusarg                     Default  Effect
==========================  =======  ==================================================
``+sync_model=0``           1        no delays, identical to the RTL
``+sync_seed=N``            1        seed of every instance's stream
``+sync_percent=P``         50       chance that a change is held one cycle
``+sync_window_ps=W``       0        hold only changes less than W ps old (0: any age)
``+sync_trace_from=T``      0        start of the trace, in ns
``+sync_trace_to=T``        0        end of the trace, in ns
==========================  =======  ==================================================

The model holds any change at random, whatever its age at the edge, so it is
more pessimistic than silicon. A flip-flop can only go metastable when its
input changes within its aperture of the clock edge. The runs with
``+sync_window_ps=500`` allow a delay only where the input changed less than
500 ps before the edge, which is a generous aperture plus skew, and they
separate the failures that silicon can show from those of the model alone.

2. Directed case
================

The run ``+test=flip_fab_reset`` of ``tb/tb_isaba_xcs.sv`` asserts a fabric
reset between E2 and E3 of the first flip from page-valid 0. Every case starts
either from a fabric reset of 4 cycles or from a power-on of all three
domains. The COMMIT then targets page 1. One fabric cycle before the flip edge is
lengthened so that the first core edge falls 0.336 ns plus a multiple of
0.909 ns (an eighth of the core period) after the flip edge, and the reset
follows the flip edge by 0.25 ns to 12.22 ns in steps of 0.63 ns, which
divides neither period. The run holds 2 x 8 x 20 = 320 cases. After each
case a few requests and one more COMMIT follow, with ``fab_mfp`` every 64
slots. The checks are given in the table below. They hold whatever the
synchronizers do, and each fails the run when its trigger never fires.

===================== ===================================================== ============================
Check                 Property                                              Trigger
===================== ===================================================== ============================
reset_flip_outcome    COMMIT completes OK naming its target (Isaba-XCS      each case
                      Interface Specification, section 10). The flip is
                      lost (no page change, ``fab_page`` 0) or taken again
                      (one change, onto the target), lost where the pulse
                      spans two core edges and taken again where it spans
                      none
reset_flip_standby    every COMMIT names the page opposite ``fab_page``     each COMMIT from the first case
reset_flip_boundary   the next COMMIT's flip changes ``fab_page`` once,     each case
                      onto its target
reset_flip_map        the 256 words after that flip equal its image         each word watched
reset_flip_sweep      the first core edge within 5 ps of the asked offset,  each case, and each start at
                      and cases with 0, 1 and 2 core edges in the pulse     the end
===================== ===================================================== ============================

A pulse that spans a single core edge may be seen by any subset of the
acknowledge, select and page-valid synchronizers. The case gives 46, 89 and
25 cases with 0, 1 and 2 core edges in the pulse for each start. The run takes
about 20 s and 4 ms of simulated time, within the 6 ms limit of the bench.

3. Runs
=======

All runs used the released RTL (commit c379ba8, ``rtl/`` unchanged) and
were made with ``make sync-model``, which builds the bench with the model in
``build/sim_model`` at four threads (about 4 minutes) and runs the list of
``tests/sync_model_runs.txt`` four at a time. The 50 runs took 1 minute 43 s.
A run passes on a zero exit, ``BENCH PASS``, no ``BENCH FAIL``, a summary
line from each of the 13 synchronizers and, with the model on, at least one
delay. The results are given in the table below, by sync seed. Every run
printed the 13 lines, and every model run inserted between 4,549 and 56,783
delays (171 to 2,378 with the 500 ps window).

===================== ======= ==== ==== ==== ==== ==== ================================================
Run                   Delays  1    2    3    4    5    Failing checks
===================== ======= ==== ==== ==== ==== ==== ================================================
flip_fab_reset        any     FAIL FAIL FAIL FAIL FAIL reset_flip_standby, reset_flip_boundary,
                                                       commit_page, switches_realised, ring_symbol
flip                  any     FAIL FAIL FAIL FAIL FAIL commit_page, switches_realised, commit_outcome
                                                       (1, 2, 3, 5), ring_symbol (1, 3, 4, 5)
resets                any     FAIL PASS FAIL FAIL FAIL ring_symbol, ring_read, progress_flip (3)
reset_phase           any     FAIL FAIL FAIL FAIL FAIL ring_symbol, status_read (1), timeout_cycle
                                                       (2, 3, 5)
watchdog              any     FAIL PASS PASS .    .    ring_symbol (1)
random +seed=1        any     FAIL PASS PASS .    .    ring_symbol (1)
random +seed=2        any     FAIL PASS PASS .    .    ring_symbol (1)
all seven above       off     PASS .    .    .    .    none
flip_fab_reset        500 ps  FAIL FAIL FAIL FAIL FAIL reset_flip_standby, reset_flip_boundary,
                                                       commit_page, switches_realised
flip                  500 ps  PASS PASS PASS .    .    none
resets                500 ps  PASS PASS PASS .    .    none
reset_phase           500 ps  FAIL PASS PASS .    .    ring_symbol (1)
===================== ======= ==== ==== ==== ==== ==== ================================================

The control runs with ``+sync_model=0`` pass, and ``flip_fab_reset`` also
passes on a build with the RTL's own synchronizers. The eleven runs of the
sign-off bench still pass with the changed testbench
(``make bench-verilator`` in a private build folder).

4. Page flip after a fabric reset
=================================

The fault suspected in the Isaba-XCS Verification Plan, section 10, is real.
When page-valid was 0 before a flip and a fabric reset falls between E2 and
E3, the acknowledge, page select and page-valid of the fabric side are
pulses of the same length. Where a single core edge samples them, the
acknowledge synchronizer can take the pulse while the page-valid
synchronizer misses it. The core then takes the flip and completes the
COMMIT OK naming page 1, but it never sees page-valid rise or fall, so it
does not take the page opposite the synchronized select as standby. Its
standby stays page 0, the page that ``fab_page`` shows. The next COMMIT names
page 0, its flip sets page-valid without a change of ``fab_page``, and the
port time switches, which change page only on a change of ``fab_page``, stay
on their old page. The map words after that flip equal the committed image,
since the page written is the one the fabric then shows, so only the time
switches carry the wrong connections. The next fabric reset brings the core
back. The lines below are from ``flip_fab_reset`` with sync seed 1, case 16
(sequencer states 3 IDLE, 12 COMMIT_FLIP, 14 COMMIT_REWRITE).

::

   NOTE fabric reset case 16 after a fabric reset: flip edge at 193096.716 ns, core cycle 26553,
        fabric cycle 15011, core edge 0.336 ns and reset 1.510 ns after it, 1 core edges in the pulse,
        flip lost, COMMIT status 0 page 1, fab_page 0
   TRACE 193096.716 ns core 26553 fab 15011 flip: request 1 target 1, fabric side request 1 ack 1
         select 1 valid 1, core side ack 0 echo 1 select 0 valid 0
   SYNC DELAY 193097.052 ns tb_isaba_xcs.dut.u_page_flip.u_select_sync bit 0: 1 held one cycle
   SYNC DELAY 193097.052 ns tb_isaba_xcs.dut.u_page_flip.u_valid_sync bit 0: 1 held one cycle
   TRACE 193098.226 ns core 26554 fab 15011 flip: ... fabric side request 0 ack 0 select 0 valid 0
   TRACE 193104.324 ns core 26555 fab 15011 flip: ... core side ack 1 echo 1 select 0 valid 0
   TRACE 193111.596 ns core 26556 control: state 14 standby 0 flip_request 0 flip_target 1
   TRACE 195264.108 ns core 26852 control: state 12 standby 0 flip_request 1 flip_target 0
   ERROR core cycle 26851, fabric cycle 15178, ring cycle 4881, commit_page: COMMIT names page 0
         while page 0 is active
   ERROR core cycle 26851, fabric cycle 15178, ring cycle 4881, reset_flip_standby: COMMIT names
         page 0, which fab_page shows, after fabric reset case 16
   TRACE 195565.836 ns core 26893 fab 15203 flip: ... fabric side request 1 ack 1 select 0 valid 1
   ERROR core cycle 27157, fabric cycle 15352, ring cycle 4937, reset_flip_boundary: case 16: the
         next flip to page 0 gave 0 page changes, fab_page 0

The ``flip`` run of the sign-off bench fails the same way in all five seeds,
in its sweep of a fabric reset after the acknowledge from page 0 with no
valid page. With sync seed 1 the flip edge is at core cycle 86,245 and fabric
cycle 45,245, the single core edge 1.506 ns later holds select and page-valid,
the reset follows at 6.5 ns, and the COMMIT at core cycle 86,520 names page 0
with ``fab_page`` 0. Seeds 2 to 5 fail at core cycles 90,428, 70,064, 91,498
and 91,503, with resets 8.5, 2.5, 10.5 and 8.5 ns after the flip edge.

The failing cases of ``flip_fab_reset`` are given in the table below, out of
89 cases per start with a single core edge in the pulse. No case with 0 or 2
core edges failed, and reset_flip_outcome and reset_flip_map never failed.

=========  ==========================  ==========================
Sync seed  Any delay: fabric reset,    500 ps window: fabric
           power-on                    reset, power-on
=========  ==========================  ==========================
1          16, 15                      4, 0
2          23, 22                      2, 1
3          18, 21                      2, 2
4          18, 23                      3, 2
5          25, 17                      1, 2
=========  ==========================  ==========================

With the 500 ps window every failing case has the core edge 0.336 ns after
the flip edge, the only offset of the sweep inside the window. In silicon
the fault therefore needs the sampling core edge within the aperture of the
start or end of the pulse, or a skew between the acknowledge and page-valid
paths, and it stays possible at every first flip that a fabric reset meets in
this window. The RTL was not changed. A fix could make the core treat a
taken acknowledge as page-valid seen, or return the acknowledge and
page-valid through one synchronizer, and the case should then pass with every
seed.

5. Other disagreements
======================

The other failures come from the pessimism of the model or from bench
expectations that assume the zero-delay latency. None shows an RTL fault.

* Acknowledge longer than one core period lost (``flip``, seeds 1, 2, 3
  and 5, commit_outcome, resets 8.5 to 12.5 ns after the flip edge). The only
  core edge in the pulse lay 3.39 ns or more from both of its ends, where a
  flip-flop samples cleanly. The runs with the 500 ps window pass.
* Reset release one ring cycle late. The bench releases ``ring_rst_n`` 1 ns
  after a ring edge, 39 ns before the next one, and its ring model expects the
  node to forward from the third edge. A held release gives
  ``ring_out_data`` 00 at ring cycle 13 after power-on (seeds 1 and 4 in
  every run), a first frame after a ring reset passed on unchanged
  (``resets``, ring_read ``register 1 read 00000000``), and a STATUS read of
  the frame's own filler (``reset_phase`` seed 1, ``STATUS f9ec1bc1 has unused
  bits set``, the release held 34.4 ns after the input rose).
* Fabric reset release one cycle late (``resets`` seed 3, progress_flip at
  core cycle 49,520). The boundary forced two fabric cycles after the pin
  release found the fabric side still in reset, and the flip waited one
  multiframe more. The input had risen 11.86 ns before the held edge.
* FLIP_TIMEOUT one cycle beyond the bench's slack (``reset_phase`` seeds 2,
  3 and 5, 25 cycles after the limit where the bench allows 14 to 24). The
  withdrawn request was held one fabric cycle in the request synchronizer and
  one core cycle in the echo synchronizer. The Isaba-XCS Interface
  Specification, section 7, gives no latest cycle.
* Ring release within the window (``reset_phase`` seed 1 with the 500 ps
  window, ring_symbol at ring cycle 7,967). The sweep released
  ``ring_rst_n`` 0.466 ns before a ring edge, which silicon can resolve
  either way. The bench's ring model counts the release from the edge that
  samples the pin, so this run can fail on silicon-like timing too.

The configuration handshakes and the status crossing took 40 to 50% of
their changes one cycle late in every model run with no failure of their
own checks. The parity synchronizer saw no change in any run.

6. Four-state simulator and deliberate bugs
===========================================

The model also runs in the four-state simulator. ``resets`` with sync seed 2
passed, ``flip`` with sync seed 1 failed on commit_outcome (8.5 ns) and
ring_symbol, and ``flip_fab_reset`` with sync seed 1 failed in the same 31
cases as the Verilator run.

Two copies of the RTL with a deliberate bug were run through the same target
with ``SYNC_MODEL_RTL`` pointing at the copy, with the model off. With the
fabric side's acknowledge no longer cleared by a fabric reset,
reset_flip_outcome failed 50 times (acknowledge taken with no core edge in
the pulse), reset_flip_standby 50 and reset_flip_boundary 49. With the page
select loaded inverted, reset_flip_outcome, reset_flip_standby,
reset_flip_boundary, commit_outcome, map_word and flip_boundary failed, but
reset_flip_map fired 32,768 times without failing.

7. Not checked
==============

* reset_flip_map and reset_flip_sweep were not seen to fail on a bad input.
* The model holds a change for one whole cycle or not at all. It does not
  model a settling time that eats into the next stage's setup, two stages
  going metastable in turn, or a window tied to the library's aperture. The
  500 ps window is a chosen figure.
* The parity synchronizer was never exercised, and scan mode was not
  simulated.
* The four-state simulator ran three runs only.
* The rate of the fault in silicon was not estimated.
* ``flip_fab_reset`` is not among the runs of the sign-off bench, and the
  check table of the verification plan does not list its checks yet.

==================================================
Run SM2: synchronizer model on the second stepping
==================================================

1. Bench corrections
====================

The failures of run SM1 that were not RTL faults came from a testbench
stricter than the Isaba-XCS Interface Specification. They were corrected in
``tb/tb_isaba_xcs.sv``, which serves both revisions, so that the bench accepts
what the specification allows and nothing more. The corrections are given in
the table below.

============================ ====================================== ===========================================
Failure in run SM1           Rule of the specification              Correction
============================ ====================================== ===========================================
ring node released one ring  every reset is released through a      two models of the node, released on the
cycle late (ring_symbol,     two-stage synchronizer (section 8.1),  third and on the fourth ring edge after the
ring_read, status_read)      which can take the release one cycle   pin. A model that the ports contradict is
                             late                                   dropped while the other agrees, and each
                                                                    check counts and fails once
FLIP_TIMEOUT 25 cycles after section 7 gives only the earliest      latest cycle derived as limit + 25: raise
the limit (timeout_cycle)    cycle, limit + 14, and section 12.1    and expiry (2), launch of the lowered
                             puts the wait at 13 idle cycles        request (1), three fabric and three core
                                                                    periods through the two synchronizers (8),
                                                                    13 idle cycles and the completion's
                                                                    register. It was limit + 24
fabric side released one     section 8.1, and the fabric side flips progress_flip counts from the later of the
cycle late, flip one         at the first ``fab_mfp`` after its     COMMIT's transfer and the end of the last
multiframe later             release (section 10)                   fabric reset
(progress_flip)
COMMIT transferred within    a fabric reset moves ``fab_page`` at   the time of a fabric reset is taken at its
one fabric cycle of a reset  once                                   assertion as well as on each fabric edge
(commit_page, first seen                                            in reset
in this run)
============================ ====================================== ===========================================

The last row showed in the first runs of the new batch case below. A
COMMIT transferred less than one fabric cycle after a fabric reset was
asserted named the page that the reset had just made active, and the
200-cycle grace of commit_page did not apply, because the bench learnt of the
reset only at the next fabric edge. Without delays, the check counts of the
resets, reset_phase and ring runs are the same as before the corrections.

2. Released RTL after the corrections
=====================================

``make sync-model`` was run again on the released RTL with the corrected bench
and the run list of run SM1, in a private build folder. The results are given
in the table below, by sync seed.

===================== ======= ==== ==== ==== ==== ==== ================================================
Run                   Delays  1    2    3    4    5    Failing checks
===================== ======= ==== ==== ==== ==== ==== ================================================
flip_fab_reset        any     FAIL FAIL FAIL FAIL FAIL reset_flip_standby, reset_flip_boundary,
                                                       commit_page, switches_realised
flip                  any     FAIL FAIL FAIL FAIL FAIL commit_page, switches_realised, commit_outcome
                                                       (1, 2, 3, 5)
resets                any     PASS PASS PASS PASS PASS none
reset_phase           any     PASS PASS PASS PASS PASS none
watchdog              any     PASS PASS PASS .    .    none
random +seed=1        any     PASS PASS PASS .    .    none
random +seed=2        any     PASS PASS PASS .    .    none
all seven above       off     PASS .    .    .    .    none
flip_fab_reset        500 ps  FAIL FAIL FAIL FAIL FAIL reset_flip_standby, reset_flip_boundary,
                                                       commit_page, switches_realised
flip                  500 ps  PASS PASS PASS .    .    none
resets                500 ps  PASS PASS PASS .    .    none
reset_phase           500 ps  PASS PASS PASS .    .    none
===================== ======= ==== ==== ==== ==== ==== ================================================

Every failure is now the flip fault of section 4 of run SM1, apart from
commit_outcome in ``flip`` with any delay, where the model loses an
acknowledge that spans a core edge far from both of its ends (section 5 of
run SM1). The failing cases of ``flip_fab_reset`` are those of run SM1. The
eleven sign-off runs pass with ``make bench-verilator`` in a private build
folder.

3. Bench of the second stepping
===============================

The second stepping's expectations are a patch of ``tb/tb_isaba_xcs.sv`` in
``eco/fix/flip_settle.patch``, behind its RTL hunks, so that the committed
bench keeps the base's. With the patch the bench expects ID 0x49580101, the
outcomes of the tables of sections 12.1 and 12.3 for a COMMIT met by a fabric
reset, and a lost flip completing with FLIP_TIMEOUT naming page 0 and counted
in TIMEOUTS. The base's rule that a reset more than one core period after E2
loses the flip is dropped, as section 12.3 does not state it. The model's
vectors give the base's page for a COMMIT met by a fabric reset, so that page
is not compared there.

The bench cannot see when the core reads the page state, so it bounds the
read from E2. The acknowledge reaches the core 1 to 3 core periods after E2
and the read comes 19 to 27 cycles later, through synchronizers that lag 1
to 3 periods. A reset less than 17 core periods after E2 must therefore lose
the flip, one more than 30 periods after it must leave it, and one between
may do either. A flip onto the page that ``fab_page`` already shows is known
only from the map words, so its E2 is bounded by the fab_mfp slots around it.
The new checks are given in the table below.

===================== ===================================================== ================================
Check                 Property                                              Trigger
===================== ===================================================== ================================
standby_opposite      COMMIT names the page opposite ``fab_page`` and its   each COMMIT, and each flip with
                      flip changes ``fab_page``, unless a fabric reset came no reset in it, with no fabric
                      less than four cycles before COMMIT went onto the     reset that late
                      link (sections 12.2 and 12.3)
commit_settle         OK no earlier than 277 cycles after the core edge     each OK COMMIT whose flip
                      before E2: 2 to reach the core, 19 to settle, 256 for changed ``fab_page``, with no
                      the rewrite                                           reset
commit_wait           COMMIT offered no earlier than the fifth cycle after  each COMMIT offered
                      the last command's transfer
batch_reset_switches  after the flip, the switches' active page is          each batch case
                      ``fab_page``, which is the target, and holds exactly
                      the COMMIT's connections
batch_reset_flip      OK naming the target. With the reset four cycles or   each batch case
                      more before COMMIT went onto the link, COMMIT names
                      the page opposite ``fab_page``, and the flip
                      changes ``fab_page``
batch_reset_sweep     each start page has resets before the batch's last    each start page and position
                      command (one with a command outstanding), within four
                      cycles after it, later before the COMMIT's transfer,
                      and after it
ack_expiry_before     FLIP_TIMEOUT naming the target, E2 within 5 ps        each case
ack_expiry_on         OK naming the target, or FLIP_TIMEOUT naming it where each case, and the run
                      the acknowledge resolved one cycle late, and at
                      least one OK in the run
ack_expiry_after      OK naming the target                                  each case
===================== ===================================================== ================================

The run ``+test=batch_fab_reset`` puts four ADDs and a COMMIT behind a held
command link, then lets the commands leave with ``cmd_ready`` low every other
cycle. From three commands before the end of the batch, a fabric reset of
four fabric cycles is asserted one core cycle later in each of 24 cases, with
page 1 and with page 0 active, 48 cases in all. No ``fab_mfp`` comes before
the reset has ended. The run ``+test=watchdog_ack`` writes a FLIP_TIMEOUT of
40 and places E2 so that the watchdog expires one cycle before, on, or one
cycle after the cycle in which the acknowledge is seen. The request rises on
the edge after the COMMIT's transfer, and the acknowledge reaches the core on
the second core edge after E2. E2 is placed at 12 phases of the core period,
at least 0.6 ns from both edges, 36 cases in all.

4. Runs on the second stepping
==============================

The patched RTL was ``build/fix/src/rtl`` of ``make fix-rtl``, copied, and the
bench was the committed one with the bench part of the patch applied. The
patch applies to ``rtl/`` and ``tb/`` and gives exactly these files.
``make sync-model`` ran ``tests/sync_model_fix_runs.txt``, 87 runs, with the
model's build of these copies (``make fix-sync-model`` does the same on the
copy of ``make fix-rtl``). The runs took 377 s of run time, 1 minute 41 s
four at a time after a build of about 4 minutes. Every model run inserted
between 1,829 and 54,335 delays, and between 61 and 2,235 with the 500 ps
window. The results are given in the table below, by sync seed.

===================== ======= ==== ==== ==== ==== ==== ================
Run                   Delays  1    2    3    4    5    Failing checks
===================== ======= ==== ==== ==== ==== ==== ================
batch_fab_reset       any     PASS PASS PASS PASS PASS none
watchdog_ack          any     PASS PASS PASS PASS PASS none
flip_fab_reset        any     PASS PASS PASS PASS PASS none
flip                  any     PASS PASS PASS PASS PASS none
resets                any     PASS PASS PASS PASS PASS none
reset_phase           any     PASS PASS PASS PASS PASS none
watchdog              any     PASS PASS PASS .    .    none
random +seed=1        any     PASS PASS PASS .    .    none
random +seed=2        any     PASS PASS PASS .    .    none
all nine above        500 ps  PASS PASS PASS PASS PASS none
all nine above        off     PASS .    .    .    .    none
===================== ======= ==== ==== ==== ==== ==== ================

Every run passed. The eleven sign-off runs of ``design.json`` also pass on the
patched copies with ``make bench-verilator`` (``SIM_RTL`` and ``SIM_BENCH``
pointing at them, a private build folder), and so do the two new runs and
``flip_fab_reset`` on that build with the RTL's own synchronizers. Some
figures of the runs are given in the table below.

=========================================== ================== ================ ================
Figure                                      Delays off         500 ps window    Any delay
=========================================== ================== ================ ================
flips lost in ``flip_fab_reset``, each      228 of 320         212 to 217       133 to 139
with FLIP_TIMEOUT on page 0 and counted in
TIMEOUTS
batch cases with the reset four cycles or   32 of 48           32 of 48         30 to 32 of 48
more before COMMIT, flip changing
``fab_page``
batch cases whose flip left ``fab_page``    8                  8                8 to 9
unchanged
expiry cases on the acknowledge taken       12 of 12           12 of 12         5 to 10 of 12
least cycles from the core edge before E2   283                283              283
to an OK completion
least cycles from a command to COMMIT       6                  6                6
=========================================== ================== ================ ================

``tests/sync_model_fix_short.txt`` holds 11 of these runs for CI. They take
23 s four at a time after the build.

5. Deliberate bugs
==================

Each check added by runs SM1 and SM2 was run on a bad input, a copy of the
RTL or bench with a deliberate bug under ``build/``, with the model off. The
results are given in the table below.

=============================================== =============== =================== ======================================
Bug                                             Bench           Run                 Failing checks
=============================================== =============== =================== ======================================
page-valid reaches the map read only when the   committed       flip_fab_reset      reset_flip_map 2,185 of 32,262 words,
page select changes, with its value before the                                      map_word. Stopped at 5,000 errors
flip (``flip_map_valid_late.patch``)
fabric cycle before the flip edge not           committed       flip_fab_reset      reset_flip_sweep 320 of 326
lengthened (``flip_sweep_no_stretch.patch``)
released RTL                                    second stepping batch_fab_reset     standby_opposite, commit_settle,
                                                                                    commit_wait, batch_reset_switches,
                                                                                    batch_reset_flip, batch_reset_sweep,
                                                                                    switches_realised, ring_read
released RTL                                    second stepping flip_fab_reset      reset_flip_outcome 228,
                                                                                    commit_outcome 228, commit_settle,
                                                                                    ring_read
acknowledge on the expiry cycle not counted     second stepping watchdog_ack        ack_expiry_on, no OK of 12
watchdog loaded with FLIP_TIMEOUT + 1           second stepping watchdog_ack        ack_expiry_before 12 of 12
watchdog loaded with FLIP_TIMEOUT - 1, and the  second stepping watchdog_ack        ack_expiry_after 12 of 12,
acknowledge on the expiry cycle not counted                                         ack_expiry_on
6 batch cases instead of 24                     second stepping batch_fab_reset     batch_reset_sweep 6
=============================================== =============== =================== ======================================

The two patches named are in ``tests/faults``. ``make sync-model-fault``
applies them to copies of ``rtl/`` and ``tb/`` and requires each named check
to fail. It builds the model twice and takes about 8 minutes. The copies for
the other bugs were made by hand.

6. Sections 12.2 and 12.3
=========================

With page 1 active, a fabric reset asserted three or more cycles after the
batch's last command was accepted was not seen before COMMIT, in 8 of the 48
batch cases of every run and in one more in two runs with any delay. COMMIT
named page 0, which the reset had just made active, and the flip left
``fab_page`` at 0. The switches had taken every command of the batch before the reset and
changed to page 0 with it, so batch_reset_switches and the map agreed, and
the COMMIT completed OK. Resets up to one cycle after the acceptance were
always seen, and one two cycles after it in 18 of 22 cases, every miss in a
run with any delay. Section 12.2 gives this boundary as a reset less than four
cycles before COMMIT is sent, and section 12.3 the flip that leaves
``fab_page`` unchanged, so the bench checks the page change only for a reset
four cycles or more before COMMIT went onto the link. No RTL fault was found
in the second stepping.

7. Not checked in run SM2
=========================

* An acknowledge on the expiry cycle can resolve one cycle late, so with any
  delay a case on the expiry cycle may end in FLIP_TIMEOUT. The check then
  rests on at least one of 12 cases being taken, and is exact only without
  delays and with the 500 ps window.
* A ``fab_clk`` stopped after the acknowledge, which the second stepping
  completes only when the clock runs again (section 12.1), is not simulated.
* The rewrite of page 1 before and again after a lost flip's completion
  (section 12.3) is not observed at the ports and is not checked.
* Where a fabric reset falls 17 to 30 core periods after E2, either outcome
  is accepted. The window comes from the specification's figures and was not
  narrowed by measurement.
* The four-state simulator did not run the second stepping's bench.
* The bugs of the second stepping's checks have no make target.
* The check table of the verification plan does not list the checks of runs
  SM1 and SM2 yet.
