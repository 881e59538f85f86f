.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings on the isaba_xcs plan and their fixes
.. ----------------------------------------------------------------------------

==============================
Isaba-XCS Design Review
==============================

1 Design
========

Isaba-XCS is the middle-stage slot scheduler of a 16-port STM-4 VC-12
grooming cross-connect, described in the Isaba-XCS Specification. Its plan
was reviewed before any design work, against the requirements alone. Each
finding was shown by a concrete failing case, worked step by step through
the plan, and each has been fixed in the plan. The changed plan was reviewed
again in the same way, and the cases found then are in section 3.

Bench runs are named by their plusargs name (workload, directed, random,
resets, reset_sweep, flip, ring), and the Isaba-XCS Verification Plan
describes each. Layout runs are named as in the run table in runs/.

2 First review
==============

The findings on the first plan, with their fixes and the tests or runs that
cover them, are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| R1   | A commit counted as a request takes from | high     | The 48-cycle figure covers adds and      | workload (request_cycles,      |
|      | about 270 to 69,000 core cycles, against |          | deletes only, measured at the ports. The | reload_us, commit_cycles),     |
|      | 48. A reload that counts its final flip  |          | reload runs from the first add accepted  | directed                       |
|      | takes about 1,528 us, against 1,500 us.  |          | to the last add completed. The commit    |                                |
|      |                                          |          | has its own figure and bound, and the    |                                |
|      |                                          |          | no-progress window is longer than that   |                                |
|      |                                          |          | bound.                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2   | A lone fab reset with page 1 active      | high     | The flip request carries its target      | resets, reset_sweep and flip   |
|      | restarts the fab side on page 0, and the |          | page, so only the core owns page         | (fab reset between a page      |
|      | next commit toggles it to page 1. An add |          | numbers. The fab side restarts with      | write and the next commit)     |
|      | that completed OK then never carries     |          | page-valid cleared and an all-zero map.  |                                |
|      | traffic, and a core that follows the     |          | After a core reset the core reads the    |                                |
|      | toggle rewrites the page in service.     |          | synchronized select with the handshake   |                                |
|      |                                          |          | idle.                                    |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3   | With fab_clk stopped or fab_mfp missing  | high     | On expiry the core withdraws the         | flip (boundary withheld,       |
|      | during a commit, the watchdog only sets  |          | request, waits for the handshake to      | fab_clk stopped before and     |
|      | a status bit. Every later request waits  |          | return to idle, learns whether the flip  | after the fabric side takes    |
|      | behind the commit, the queue fills and   |          | took place, and completes the commit     | the request)                   |
|      | req_ready stays low until a core reset.  |          | with FLIP_TIMEOUT. The completion status |                                |
|      |                                          |          | is widened to 3 bits. The watchdog       |                                |
|      |                                          |          | resets to 2^17 cycles.                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4   | With cmd_ready low, a recoloring add     | high     | The flip request rises only after COMMIT | random and flip (commits held  |
|      | leaves 18 commands queued and completes. |          | has been accepted, and the time switches | on the link; fab_page never    |
|      | A commit then raises the flip, and the   |          | change page on the change of fab_page,   | changes while a command of the |
|      | fabric changes page before the time      |          | so both stages use one boundary.         | batch is unsent)               |
|      | switches have the commands. With the     |          |                                          |                                |
|      | link ready, COMMIT and the synchronized  |          |                                          |                                |
|      | request can still fall on two sides of a |          |                                          |                                |
|      | boundary.                                |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5   | A delete queued behind a recoloring add  | high     | An add's completion reports both slots   | directed (the stale-delete     |
|      | names the slot that its connection held  |          | of its swap, and a delete must name the  | case)                          |
|      | before the add moved it. It returns      |          | slot as it stands after every earlier    |                                |
|      | NOT_FOUND, or in a longer case cuts      |          | request. A mismatch completes with       |                                |
|      | another circuit of the same pair.        |          | NOT_FOUND, as the Isaba-XCS Interface    |                                |
|      |                                          |          | Specification, section 10, states.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6   | In a 1,950 um box with a 975 um notch,   | high     | The bitmaps run side by side across the  | placed and routed floorplans   |
|      | the bitmaps side by side need about      |          | top arm, the working map takes the west  | of runs P1 to R9, floorplan    |
|      | 1,690 um with halos and the working map  |          | end of the lower row and the page-0      | check in CI                    |
|      | pair 1,141 um, against 975 um.           |          | stack its east end. The box is about     |                                |
|      |                                          |          | 2,000 um wide and its height follows the |                                |
|      |                                          |          | utilization.                             |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7   | Slot sampled at E1, macros clocked at    | high     | On the fabric clock, page data passes    | map_word and flip_boundary     |
|      | E2, data captured at the pins at E3 and  |          | the mux and parity check straight into   | assertions in every run,       |
|      | the map register loaded at E4 make the   |          | the map register, in about 8.2 of 12.47  | fabric clock setup in sign-off |
|      | fabric sample at E5, against the limit   |          | ns, so the fabric samples the word at    | of run R9                      |
|      | of four clocks.                          |          | E4.                                      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8   | With cmd_ready low, one 16-step add      | medium   | A request starts only with 18 free       | directed (cmd_ready low across |
|      | leaves 18 entries in the 32-entry        |          | entries, so a walk never stalls once it  | two 15-step adds)              |
|      | command FIFO, and a second one overflows |          | has begun.                               |                                |
|      | it in mid-walk.                          |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9   | Two 40 um halos leave no rows in a 60 um | medium   | Channels between facing pin edges are at | global route of runs R3 to R9  |
|      | channel that about 215 nets cross.       |          | least 120 um. Metal5 straps run          | (channel mouths clear, 2 edges |
|      | Vertical Metal5 straps would never cross |          | horizontally and TopMetal1 straps        | over under the straps remain), |
|      | the SRAMs' vertical Metal4 supply pins.  |          | vertically. A buffer sits at each SRAM   | sign-off grid and IR of run R9 |
|      |                                          |          | read pin that drives a long wire (64 fF  |                                |
|      |                                          |          | limit).                                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10  | About 4,000 flip-flops of storage give   | medium   | The cells are counted unit by unit at    | first synthesis cell table in  |
|      | 16,000 to 20,000 cells, and the whole    |          | the first synthesis, and the depth is    | runs/ (run S1), depth set to   |
|      | depth range of 16 to 48 moves the count  |          | set nearest 30,000. If the count is      | 48                             |
|      | by about 700, so the depth cannot reach  |          | still short the planned size is          |                                |
|      | 30,000 cells.                            |          | corrected and nothing is added. The      |                                |
|      |                                          |          | outline follows the measured area.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11  | With a = 5 in word 0, b = 70 in word 1   | low      | Write-back takes three cycles, 36 cycles | directed (the a = 5, b = 70    |
|      | and a path ending at row 3, the row      |          | in all against 48.                       | case ending at row 3)          |
|      | bitmap needs three writes, one more than |          |                                          |                                |
|      | budgeted.                                |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

3 Second review
===============

The cases found on the changed plan, with their fixes and the tests or runs
that cover them, are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| S1   | After a flip nothing refreshes the time  | high     | Fixed in the Isaba-XCS Interface         | flip (standby refresh across   |
|      | switches' new standby page. A second     |          | Specification, section 5.3. Commands     | two commits)                   |
|      | commit then makes active a page that     |          | change only the standby page. On each    |                                |
|      | lacks the circuits set before the first, |          | change of fab_page the switches copy the |                                |
|      | and those circuits drop.                 |          | new active page into the new standby     |                                |
|      |                                          |          | page and hold cmd_ready low until the    |                                |
|      |                                          |          | copy is done.                            |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S2   | A fab reset with page 1 active puts the  | high     | The core watches the synchronized page-  | flip (fab reset with page 1    |
|      | fab side on page 0. The next commit      |          | valid. On its fall it takes the page     | active), resets, reset_sweep   |
|      | targets page 0, fab_page does not        |          | opposite the synchronized select as      |                                |
|      | change, and the time switches stay on    |          | standby and rewrites it. The switches    |                                |
|      | page 1, opposite the fabric.             |          | change page on the change of fab_page to |                                |
|      |                                          |          | 0.                                       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S3   | The watchdog withdraws the request, but  | high     | The fab side's synchronized request is   | flip (boundary swept over 36   |
|      | the fab side still sees it high and      |          | returned to the core. The core waits at  | cycles around the withdrawal,  |
|      | flips at a fab_mfp just after. The core  |          | least eight cycles, then for it and the  | watchdog limits of 1 to 8      |
|      | decides too early that no flip took      |          | acknowledge to be low, plus four cycles, | cycles)                        |
|      | place and writes the page in service.    |          | and then decides from the synchronized   |                                |
|      |                                          |          | select.                                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S4   | The cycle on which fab_page changes was  | medium   | No logic finding. Fixed in the final     | flip_boundary assertion in     |
|      | not tied to the map words, so the fabric |          | patch: the flip now needs request_sync   | every run                      |
|      | and the time switches could change page  |          | as well as request_armed, so the fab     |                                |
|      | one slot early or late.                  |          | side flips at most two fab edges after   |                                |
|      |                                          |          | the withdrawal, three with a metastable  |                                |
|      |                                          |          | first stage, as in the low-power         |                                |
|      |                                          |          | stepping, and the comment on             |                                |
|      |                                          |          | target_launch holds again.               |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S5   | An asynchronous reset asserted between   | high     | Finding. The draft broke the rule of the | make flip-stop, with make      |
|      | clock edges can change a page macro's    |          | Isaba-XCS Interface Specification,       | flip-stop-fault on the draft's |
|      | enable or address within a cycle and     |          | section 7, that the fab side can no      | logic                          |
|      | corrupt a word of the page in service.   |          | longer flip once the returned request    |                                |
|      |                                          |          | and the acknowledge are low. Only a stop |                                |
|      |                                          |          | of fab_clk in that one fab cycle shows   |                                |
|      |                                          |          | it. Fixed by the first repair: the flip  |                                |
|      |                                          |          | and the acknowledge read request_held,   |                                |
|      |                                          |          | request_sync and request_armed, so       |                                |
|      |                                          |          | flip_next, which reads request_sync, is  |                                |
|      |                                          |          | a superset, and the metal change takes   |                                |
|      |                                          |          | one spare AND2 more (run M5). The        |                                |
|      |                                          |          | reviewer's directed case prints no fault |                                |
|      |                                          |          | on the final patch and on the low-power  |                                |
|      |                                          |          | RTL, and the fault on the draft.         |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S6   | A base clock tree built to the 1.2 ns    | high     | The constraints set set_max_transition   | own clock-slew script in make  |
|      | limit cannot be brought to 0.8 ns by an  |          | -clock_path 0.8, the base tree is built  | signoff; worst clock pin 0.265 |
|      | ECO that may not touch the tree.         |          | to 0.8 ns at the slow corner, and the    | ns at slow on run R9           |
|      |                                          |          | project's own clock-slew script fails    |                                |
|      |                                          |          | make signoff where a pin is over.        |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

4 Changes at closure
====================

The base was rebuilt as run R11 after its first sign-off. The plan changed
where the table below shows, each with its cause and the run that shows
the result.

+------+------------------------------------------+------------------------------------------+--------------------------------+
| ID   | Cause                                    | Change                                   | Shown by                       |
+======+==========================================+==========================================+================================+
| C1   | The core_clk tree of run R10 was 5.1 to  | Each clock enters through a strong       | own clock check on R11:        |
|      | 5.5 ns deep at slow, 70% of the period,  | buffer at its pin; core_clk and ring_clk | core_clk 1.35 to 1.49 ns, skew |
|      | because the tree builder was asked for a | have a second one at the centre of their | 0.13 ns; fab_clk 1.01 to 1.03  |
|      | cell every 160 um from a pin 600 um from | sinks, joined by a wide Metal4 and       | ns; ring_clk 0.81 to 0.83 ns   |
|      | the middle of the sinks.                 | Metal5 trunk. Targets of 1.8 ns and      |                                |
|      |                                          | 1.2 ns and 0.2 ns of skew are checked.   |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| C2   | About 850 SRAM inputs missed hold by up  | The SRAMs' core_clk pins hang on a       | own clock check on R11: lead   |
|      | to 0.71 ns on a balanced tree, because   | branch of their own that leads the       | 0.62 ns (core_clk) and 0.48 ns |
|      | the SRAMs need 0.88 ns of hold at slow,  | flip-flops by about 0.6 ns, and the      | (fab_clk); hold buffers 4.5%   |
|      | and run R10 padded them with 1,663 delay | fab_clk tree delays its flip-flops to    | of cell area against 7.4%      |
|      | cells.                                   | give its SRAM pins a 0.5 ns lead.        |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| C3   | Hold repair kept 0.1 ns on every         | Margins by class of endpoint: 0.08 ns at | hold classes in the run        |
|      | endpoint, a margin whose reason held     | SRAM and scan inputs and 0.03 ns         | record of R11                  |
|      | only at the SRAM inputs.                 | elsewhere before routing, 0.03 ns on     |                                |
|      |                                          | extracted wires.                         |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| C4   | Sign-off's register comparison exempted  | Synthesis names the bits of unpacked     | rtl check with no retimed      |
|      | five units, because synthesis and the    | arrays as the comparison does; the       | entry: 0 of 4,749 registers    |
|      | comparison numbered the bits of the      | exemption is gone.                       | differ                         |
|      | engine's one-bit plane arrays in         |                                          |                                |
|      | opposite orders.                         |                                          |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| C5   | The layout's timing and the hand-off     | Cut resistances come from the technology | hand-off SPEF within 0.3% of   |
|      | SPEF took 2 ohms a cut from the          | LEF, and both revisions' SPEF are one    | sign-off's resistance and 3%   |
|      | platform's wire values, a tenth of the   | extraction with the capacitance scaled   | of its capacitance             |
|      | technology LEF's, and the base's two     | to the maximum and minimum RC.           |                                |
|      | SPEF files were one extraction.          |                                          |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+

5 Review of the flip fix
========================

The flip fix of the second stepping of release 1.1 was reviewed before its
ECO, from the Isaba-XCS Interface Specification and the change alone, by
cases worked cycle by cycle across both clocks, with each synchronizer
resolving each change on time or one cycle late. The findings are given in
the table below, with the run that covers each. Runs named flip_fab_reset,
batch_fab_reset and watchdog_ack are the synchronizer model runs of the
Isaba-XCS Verification Plan, section 11.

+------+------------------------------------------+------------------------------------------+--------------------------------+
| ID   | Failing case                             | Disposition                              | Covered by                     |
+======+==========================================+==========================================+================================+
| T1   | ``fab_clk`` stops with the request only  | Not fixed in either stepping. The core   | stated as a limit in section   |
|      | in the first stage of the fabric side's  | cannot see that stage. A restart of      | 12.4 of the interface          |
|      | synchronizer. The watchdog expires, the  | ``fab_clk`` after a stop during a COMMIT | specification, listed open;    |
|      | COMMIT completes with FLIP_TIMEOUT, and  | must come with ``fab_rst_n`` asserted,   | no run                         |
|      | a ``fab_mfp`` on the first edges after   | which clears that stage.                 |                                |
|      | the restart flips to the page being      |                                          |                                |
|      | written.                                 |                                          |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| T2   | A fabric reset moves ``fab_page`` while  | Fixed: the core waits four cycles after  | batch_fab_reset, reset swept   |
|      | commands of the batch are unsent. The    | the batch's last command and, if         | over the batch's last commands |
|      | core sends COMMIT naming the page that   | page-valid fell, rewrites the page       | with ``cmd_ready`` stalls,     |
|      | is now active, and the flip leaves the   | opposite the select before COMMIT        | against the time-switch model  |
|      | switches with part of the batch.         | (section 12.2). Also in the base.        |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| T3   | The second stepping changes the logic    | Kept. Release 1.1 holds the fix as a     | equivalence of the fixed       |
|      | and the ID, so it is not equal to the    | functional ECO on the release 1.0        | layout with the patched RTL;   |
|      | base netlist, as the timing ECO of       | stepping, proved equal to the patched    | ID read in every ring run      |
|      | release 1.0 was.                         | RTL, and the ID's stepping field tells   |                                |
|      |                                          | software which stepping it runs on.      |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G1   | Section 12.1 said the standby page is    | Specification corrected: the standby     | flip_fab_reset                 |
|      | rewritten when it was the target, which  | page is rewritten when the select equals |                                |
|      | is inverted.                             | the target.                              |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G2   | An acknowledge after the watchdog's      | Specification states that OK needs the   | watchdog_ack, acknowledge one  |
|      | expiry, or on the same cycle, had two    | acknowledge to end the request, and that | cycle before, on and after the |
|      | outcomes in the specification.           | an acknowledge on the expiry cycle       | expiry                         |
|      |                                          | counts.                                  |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G3   | FLIP_TIMEOUT was defined only as a       | Section 12.1 adds the lost flip, counted | flip_fab_reset                 |
|      | watchdog expiry.                         | in TIMEOUTS.                             |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G4   | ``fab_clk`` stopping after the           | Stated in section 12.1: the COMMIT waits | flip run, ``fab_clk`` stopped  |
|      | acknowledge now holds the COMMIT until   | for ``fab_clk`` or a fabric reset.       | after the request is taken     |
|      | the clock runs again.                    |                                          |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G5   | A fabric reset at the core's read can    | Section 12.3 lists every outcome and the | reset_phase and flip with the  |
|      | give OK or FLIP_TIMEOUT naming either    | rewrite that restores the standby page.  | model                          |
|      | page.                                    |                                          |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| G6   | ``fab_page`` can change twice while the  | Stated as a requirement on the switches  | no run; the bench's switch     |
|      | switches still copy a page.              | in section 12.4.                         | model copies at once           |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| R1   | The settling wait was given as about 20  | 13 idle cycles, 19 to 27 cycles after    | flip and multiframe runs       |
|      | cycles.                                  | the acknowledge, about 300 cycles for a  |                                |
|      |                                          | COMMIT beyond the multiframe wait.       |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| R2   | The ID register's fields were not        | Defined in section 9.2: identifier,      | ring run                       |
|      | defined.                                 | design version, stepping.                |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| R3   | STATUS bit 1 now follows the read, not   | Noted. The bench reads STATUS only       | ring run                       |
|      | the acknowledge.                         | against a 72-cycle window.               |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| R4   | The fabric-reset row of section 10 does  | Section 12.1 states that the row holds   | .                              |
|      | not hold for the new stepping.           | for the base only.                       |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+
| R5   | The Isaba-XCS Specification, section     | Section 5.1 describes the stepping's     | .                              |
|      | 5.1, described only the base.            | read.                                    |                                |
+------+------------------------------------------+------------------------------------------+--------------------------------+

Eighteen further cases worked in the review raised no finding, among them
normal flips from both pages, ``fab_mfp`` on consecutive cycles, core and
ring resets at each phase of the flip, the watchdog with FLIP_TIMEOUT at 0,
two COMMITs with no request between and back-to-back fabric resets.

6 State of coverage
===================

Every bench run named above passes on the frozen RTL in the sign-off
command's bench and in the four-state simulator, together with the runs
added at closure (watchdog, multiframe and reset_phase). The layout rows
rest on the routed run R11 and its whole sign-off, and the ECO on run E6.
The rows of section 5 rest on the patched RTL of release 1.1, whose
synchronizer model runs all pass (run SM2), and on its layout, run F1.
Finding T1 and the switches' part of G6 are limits stated in the
specification, with no run. Nothing is listed in signoff/pending.

7 Review of the low-power stepping
==================================

The low-power stepping of the Isaba-XCS Specification, section 14, adds
clock gates to the SRAM wrappers and to ``sched_ctrl`` and a read enable to
port B of the page macros. It was reviewed from its patch, the patched RTL
and the kit's macro model, by cases worked edge by edge: a flip at each
fabric edge around the read enable, each reset alone with the gates closed,
scan shift, the first write after a reset, and the timing of the gates. The
cases are given in the table below. In it page_read is written with page
1's bit first, so 10 means that only page 1 reads.

Bench runs are named by their plusargs name, as in section 1 (flip,
resets, reset_phase and so on), and run on the low-power RTL in the
sign-off command's bench check. The other checks are
named by their make targets: make lp-gating counts inactive page reads and
gated clock pulses in the workload, make lp-reset-x is the four-state reset
check, make lp-sync-model the synchronizer model runs, make lp-scan-flush
the scan flush of the routed netlist's chains. The layout is proved
against the low-power RTL by the sign-off command's rtl check.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| L1   | Flip condition one fabric cycle before   | none     | No finding. Every E3 selects a page that | every bench run with a flip    |
|      | E2 of slot S: ``fab_mfp`` on slot S-1,   |          | was read at the E2 before it.            | (map_word, flip_boundary),     |
|      | page 0 valid, target 1. Before E2 of     |          |                                          | make lp-gating (page reads     |
|      | S-1, multiframe and request_sync at 1    |          |                                          | counted)                       |
|      | and ack at 0 give flip_now 1, so both    |          |                                          |                                |
|      | pages read slot S-1. After that edge the |          |                                          |                                |
|      | select is 1, page-valid 1 and ack 1.     |          |                                          |                                |
|      | Before E2 of S, flip_now is 0 and        |          |                                          |                                |
|      | page_read is 10, so page 1 alone reads   |          |                                          |                                |
|      | slot S, and E3 of S selects page 1.      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L2   | Flip condition at E2 of slot S:          | none     | No finding.                              | flip, multiframe and resets    |
|      | ``fab_mfp`` on S and the request         |          |                                          | (map_word on the first slot of |
|      | synchronized by E1 of S. Before E2,      |          |                                          | each new page), make lp-gating |
|      | flip_now is 1 and page_read 11. After E2 |          |                                          |                                |
|      | the select is 1 and flip_now 0. E3 takes |          |                                          |                                |
|      | page 1's word of slot S, and             |          |                                          |                                |
|      | ``fab_page`` becomes 1 on the same edge. |          |                                          |                                |
|      | From a fabric reset (page-valid 0),      |          |                                          |                                |
|      | page_read is 00 before the flip, 11 at   |          |                                          |                                |
|      | E2 and 10 after it.                      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L3   | Flip condition only after E2 of slot S:  | none     | No finding.                              | flip (boundary swept over 36   |
|      | the synchronized request rises at E2 of  |          |                                          | cycles around the withdrawal), |
|      | S. Before that edge flip_now is 0 and    |          |                                          | make lp-sync-model (flip and   |
|      | page_read 01, the select stays 0, and E3 |          |                                          | resets with synchronizers one  |
|      | takes page 0's word. The flip waits for  |          |                                          | cycle late)                    |
|      | the next ``fab_mfp``. With ``fab_mfp``   |          |                                          |                                |
|      | on S and S+1, ack is 1 before E2 of S+1, |          |                                          |                                |
|      | so flip_now stays low there.             |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L4   | Fabric reset between E2 and E3 of a      | none     | No finding. The enable adds nothing to   | make lp-sync-model             |
|      | first flip from page-valid 0. At E2 both |          | this case of the flip fix.               | (flip_fab_reset)               |
|      | pages read, and the select and           |          |                                          |                                |
|      | page-valid are set. The reset clears     |          |                                          |                                |
|      | page-valid, ack and the map register     |          |                                          |                                |
|      | before E3, page_read falls to 00 and the |          |                                          |                                |
|      | word is discarded. The pulse of          |          |                                          |                                |
|      | page-valid and ack reaches the core as   |          |                                          |                                |
|      | in the fixed stepping.                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L5   | Fabric reset alone, page 1 valid,        | low      | Finding in the first draft of the patch, | resets, reset_sweep,           |
|      | asserted between E1 and E2. page_valid,  |          | where page_read was read_wanted alone    | reset_phase and flip check the |
|      | ack, multiframe and request_sync clear   |          | and fell between edges on a reset, which | active page through fab_map    |
|      | at once, so read_wanted falls from 10 to |          | the Isaba-XCS Specification, section     | after each fabric reset. The   |
|      | 00 between edges. read_held still holds  |          | 4.3, and the interface specification,    | left case inside the macro's   |
|      | 10 from E1, so page_read stays 10 until  |          | section 8.2, exclude. Fixed by the held  | setup and hold window is       |
|      | E2, at which page 1 reads once more and  |          | copy. Left: in a cycle where flip_now    | covered by no run, since the   |
|      | read_held loads 00. The map register and |          | rose at the last edge, the page not yet  | RTL has no delays and the      |
|      | page-valid reset with it, so that read   |          | selected reads through flip_now alone,   | kit's model does not act on    |
|      | is discarded. The core sees page-valid   |          | and a reset then drops its enable        | its timing checks.             |
|      | fall and rewrites its standby page       |          | between edges. Kept, because port B only |                                |
|      | through its write gates.                 |          | reads and the read is discarded. Stated  |                                |
|      |                                          |          | in the specification, section 14.5.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L6   | Core reset alone with all 22 gates       | none     | No finding.                              | resets, reset_sweep,           |
|      | closed (IDLE, no traffic), asserted      |          |                                          | reset_phase, make lp-reset-x   |
|      | between edges. The gated registers of    |          |                                          | (no control output unknown     |
|      | sched_ctrl clear through their           |          |                                          | after each reset)              |
|      | asynchronous reset, with no edge.        |          |                                          |                                |
|      | core_hold rises at once, so every strobe |          |                                          |                                |
|      | and read_issued clear at the next free   |          |                                          |                                |
|      | edge. The wrappers' gated and capture    |          |                                          |                                |
|      | registers keep their contents, so no     |          |                                          |                                |
|      | macro pin changes between edges. The     |          |                                          |                                |
|      | gates' enables fall with the reset       |          |                                          |                                |
|      | state, read_issued within two edges, and |          |                                          |                                |
|      | stay low until INIT. The fabric reads    |          |                                          |                                |
|      | on.                                      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L7   | Ring reset alone in COMMIT_FLIP, with    | none     | No finding.                              | resets, reset_sweep,           |
|      | the watchdog's gate open. The ring       |          |                                          | reset_phase, ring, flip (ring  |
|      | domain has no gate. The core's copy of   |          |                                          | reset restoring the limit)     |
|      | FLIP_TIMEOUT returns to its reset value  |          |                                          |                                |
|      | through the register crossing, but the   |          |                                          |                                |
|      | watchdog loaded its limit in COMMIT_SEND |          |                                          |                                |
|      | and counts on, as in the fixed stepping. |          |                                          |                                |
|      | The counters keep their values and are   |          |                                          |                                |
|      | read again after the release.            |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L8   | A write in the first cycle after a       | none     | No finding.                              | resets (access in the first    |
|      | reset. After a core reset, INIT presents |          |                                          | allowed cycle after each       |
|      | enable, write, slot 0 and an all-ones    |          |                                          | reset), reset_sweep (random    |
|      | mask in cycle t. At t+1 the address      |          |                                          | start state), directed (core   |
|      | gate, the data gate and the strobe take  |          |                                          | resets between cases), make    |
|      | the same edge, and the macro writes at   |          |                                          | lp-reset-x                     |
|      | t+2 with the new address. After power-up |          |                                          |                                |
|      | the gated registers are unknown until    |          |                                          |                                |
|      | that edge and are sampled only with the  |          |                                          |                                |
|      | strobe. The first page write behaves     |          |                                          |                                |
|      | alike. After a fabric reset the first    |          |                                          |                                |
|      | flip reads both pages.                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L9   | Scan shift through gated registers.      | low      | No logic finding. Shift hold is repaired | make lp-scan-flush (every      |
|      | scan_en at 1 opens every gate, so each   |          | in the scan class of hold repair.        | chain of the routed netlist),  |
|      | chain shifts through gated and free      |          | Capture through the gates is not         | shift-mode hold in the         |
|      | flip-flops alike. A gated flip-flop and  |          | simulated.                               | sign-off command's timing      |
|      | its free neighbour on a chain differ in  |          |                                          | check; capture is covered by   |
|      | clock depth by the gate and its subtree, |          |                                          | no run                         |
|      | which shift-mode hold must cover. In     |          |                                          |                                |
|      | capture, with scan_en at 0, a gated      |          |                                          |                                |
|      | register captures only where its enable  |          |                                          |                                |
|      | is high.                                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L10  | Gate enable settling after the gate's    | high if  | Timing only. The kit's gating cell       | the sign-off command's timing  |
|      | clock edge. A single-port wrapper's      | unmet    | carries setup and hold checks on its     | check of the low-power layout; |
|      | address gate and its strobe take one     |          | enable, and sign-off timing checks every | no simulation can show it      |
|      | enable, but the gate samples it at its   |          | gate in both modes at both corners.      |                                |
|      | own clock pin, earlier than its          |          |                                          |                                |
|      | registers' edge by the gated subtree. An |          |                                          |                                |
|      | enable that settles between the two      |          |                                          |                                |
|      | strobes the macro with the last address, |          |                                          |                                |
|      | or writes the last data.                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L11  | B_MEN and B_REN of the six page macros,  | low      | New endpoints in the SRAM class of hold  | the sign-off command's timing  |
|      | tied high before, are now driven from    |          | repair, timed in sign-off.               | check (hold at slow and fast), |
|      | the registers of page_flip at the inner  |          |                                          | the fab_clk lead in make       |
|      | corner, down both arms. The SRAMs need   |          |                                          | lp-checks                      |
|      | about 0.88 ns of hold at slow, and their |          |                                          |                                |
|      | fab_clk pins lead by 0.5 ns.             |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L12  | Gated SRAM input registers later than    | low      | The targets of the specification,        | make lp-checks (insertion,     |
|      | the free flip-flops. Unless the tree     |          | section 10.5, apply with the gated       | skew and lead at both corners  |
|      | balances them, the address, data and     |          | registers among the flip-flops: skew 0.2 | and in both modes), the        |
|      | mask registers lag by the gate and its   |          | ns, lead 0.6 ns and 0.5 ns within 0.2    | sign-off command's timing      |
|      | subtree. The hold lead at those macro    |          | ns.                                      | check                          |
|      | pins grows, and their setup, over 4 ns,  |          |                                          |                                |
|      | shrinks. A lagging capture register      |          |                                          |                                |
|      | gains on the SRAM read and loses on the  |          |                                          |                                |
|      | paths that leave it.                     |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L13  | Capture register loaded only after a     | none     | No finding. The sign-off command's rtl   | workload, directed, random     |
|      | read. A read presented in cycle t, a     |          | check proves the layout against the      | (every search and delete       |
|      | write in t+1 and a read in t+2 to one    |          | low-power RTL, not against the fixed     | reads), make lp-gating         |
|      | macro. read_issued is high before the    |          | one, so only the bench shows that the    | (capture pulses counted)       |
|      | edges t+3 and t+5 only. The write clocks |          | RTL keeps the fixed stepping's function. |                                |
|      | the macro at t+3 with REN low, which     |          |                                          |                                |
|      | leaves its output, so the capture        |          |                                          |                                |
|      | register holds the first word until t+5. |          |                                          |                                |
|      | The units take data at t+3 and t+5. A    |          |                                          |                                |
|      | read that hold cancels never loads.      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L14  | A gate held open (scan_en high in        | medium   | No logic finding. A gate that never      | make lp-gating (gated pulses   |
|      | function, or an enable stuck at 1). The  |          | closes is a power fault that only a      | and inactive page reads in the |
|      | registers of sched_ctrl keep their load  |          | count of clock pulses shows.             | workload), with make           |
|      | enables and values. The wrappers'        |          |                                          | lp-gating-fault                |
|      | registers load on every edge, as in the  |          |                                          |                                |
|      | fixed stepping, which the macro ignores  |          |                                          |                                |
|      | without a strobe. The capture register   |          |                                          |                                |
|      | follows the macro's output, which holds  |          |                                          |                                |
|      | between reads. Only the power changes,   |          |                                          |                                |
|      | which the bench cannot see.              |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L15  | Watchdog at its limits. A FLIP_TIMEOUT   | none     | No finding. The gated register takes the | flip (limits of 1 to 8         |
|      | of 0 loads 0 in COMMIT_SEND. In          |          | fixed stepping's value on every cycle.   | cycles), watchdog, make        |
|      | COMMIT_FLIP the count term needs a       |          |                                          | lp-sync-model (watchdog_ack);  |
|      | nonzero watchdog, so the gate stays      |          |                                          | a limit of 0 is covered by no  |
|      | closed and the watchdog expires on the   |          |                                          | run                            |
|      | first COMMIT_FLIP cycle. An acknowledge  |          |                                          |                                |
|      | on a counting cycle removes the count    |          |                                          |                                |
|      | term through flip_taken, as the fixed    |          |                                          |                                |
|      | RTL held the count then.                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| L16  | Port A write meeting a port B read. The  | none     | No finding. The two ports no longer meet | flip, random (commits under    |
|      | fixed stepping read the standby page on  |          | on one page.                             | traffic), make lp-gating       |
|      | every fabric clock, also while the core  |          |                                          | (inactive page reads)          |
|      | wrote it, and the page mux dropped that  |          |                                          |                                |
|      | data. Port B now reads the standby page  |          |                                          |                                |
|      | only in a flip cycle and the one after   |          |                                          |                                |
|      | it, through the held enable, when the    |          |                                          |                                |
|      | COMMIT has finished every write. The     |          |                                          |                                |
|      | rewrite begins only after the            |          |                                          |                                |
|      | acknowledge has crossed to the core,     |          |                                          |                                |
|      | several fabric clocks later.             |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

One case is a finding. L5 was fixed in the patch by a held copy of each
read enable, and the case that is left is kept with its reason and stated
in the specification. The part of it that depends on the macro's behaviour
inside its timing window is covered by no run. L10 to L12 are met by timing
and the project's clock check rather than by simulation. Capture through
the gates in scan (L9) and a watchdog limit of 0 (L15) have no run. The
rows were worked from the patch and the RTL, and this section records no
result of the runs that it names.

8 Review of the spares layout and the metal-only read-enable fix
================================================================

The Isaba-XCS Specification, section 15, adds groups of spare cells to the
low-power stepping's layout (the spares layout) and makes the read-enable
fix of its section 15.8 in the metal layers of that layout (the metal
revision). The fix is the third patch on the RTL. Each page read enable
becomes a register without reset that loads the enable one edge ahead, and
a third request stage, request_armed, is taken from a spare flip-flop. The
fix was reviewed from the patch, the patched RTL, the ECO script, the
netlists and DEFs of both layouts and their reports, by cases worked edge
by edge: fabric and core resets around the flip, a stopped fab_clk,
power-up, scan, the reach, tie-offs and antennas of the spares,
equivalence, the masks, and the port budget of fab_mfp. The cases are given
in the table below. In it page_read is written with page 1's bit first.

Bench runs are named by their plusargs name and run on the patched RTL in
the sign-off command's bench check. make read-enable counts the B_MEN and
B_REN moves between fab_clk edges and the fabric resets that fall in a flip
cycle on the patched RTL, and make read-enable-gate does the same on the
metal revision's netlist. make metal-sync-model runs the synchronizer
model on the patched RTL. Figures in the case column come from the
draft's layouts, the spares layout of run S2 and its metal revision of run
M4, from their timing reports and from the GDS layer comparison.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| S1   | Fabric reset around the flip cycle, page | none     | No finding. No enable moves between      | make read-enable (directed     |
|      | 0 valid, target 1, request armed long    |          | edges at any phase, and the case left    | resets at eight phases of the  |
|      | before. E1 loads multiframe, and         |          | open in L5 of section 7 is closed. The   | flip cycle, reset_sweep,       |
|      | read_held loads read_wanted 01 or        |          | map register and page-valid reset with   | reset_phase), make             |
|      | read_next 11, since flip_next reads      |          | the enables, so each read is discarded.  | read-enable-gate on the metal  |
|      | fab_mfp, request_sync and not ack_next.  |          |                                          | netlist, with make             |
|      | page_read is 11 from E1. A reset between |          |                                          | read-enable-lp and make        |
|      | E1 and E2, early or late, clears select, |          |                                          | read-enable-fault as its fault |
|      | valid, ack, multiframe and both request  |          |                                          | runs                           |
|      | stages, and page_read holds 11 to E2,    |          |                                          |                                |
|      | where both pages read slot S and         |          |                                          |                                |
|      | read_held loads 00. A reset between E0   |          |                                          |                                |
|      | and E1 leaves 01 to E1, then 00. One     |          |                                          |                                |
|      | between E2 and E3 leaves 11 to E3, then  |          |                                          |                                |
|      | 00. In the metal netlist each enable is  |          |                                          |                                |
|      | read_held's Q through buffers or an even |          |                                          |                                |
|      | number of inverters.                     |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S2   | Fabric reset asserted inside read_held's | low      | read_held can resolve late, and B_MEN    | none. Runs without delays      |
|      | setup and hold window at an edge. The    |          | and B_REN then change after the edge by  | cannot show it, and the        |
|      | reset clears the page_flip registers at  |          | more than the clock-to-output delay.     | sign-off command's crossings   |
|      | once, and their change reaches           |          | Either value is a valid enable, and it   | check does not judge           |
|      | read_held's D through the lookahead      |          | settles well within the 12.86 ns before  | reset-domain crossings.        |
|      | terms.                                   |          | the next edge. The low-power stepping's  |                                |
|      |                                          |          | held copy sampled the same term. Kept.   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S3   | Fabric reset with fab_clk stopped low,   | none     | No finding. The core sees page-valid     | none. No run asserts a fabric  |
|      | page 1 valid. The reset clears the       |          | fall through its synchronizer and        | reset while fab_clk is         |
|      | registers, and read_held keeps 10        |          | rewrites its standby page as in the      | stopped.                       |
|      | because it takes no edge. If the clock   |          | fixed stepping.                          |                                |
|      | restarts, the first edge clocks page 1   |          |                                          |                                |
|      | with 10 at the held read_addr while the  |          |                                          |                                |
|      | reset synchronizer still holds the       |          |                                          |                                |
|      | domain, and read_held loads 00. If the   |          |                                          |                                |
|      | clock never restarts, the enable stays   |          |                                          |                                |
|      | 10 and no macro is clocked.              |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S4   | Core reset during a flip with fab_clk    | low      | No logic finding. The fab side can now   | resets, reset_sweep and        |
|      | running, asserted between E0 and E1,     |          | flip up to three fab edges after the     | reset_phase on the patched     |
|      | between E1 and E2, or between E2 and E3  |          | withdrawal, four with a metastable first | RTL, make metal-sync-model     |
|      | of slot S. request_launch clears at      |          | stage, and the comment on target_launch  |                                |
|      | once. The first stage samples it at the  |          | in page_flip still says two. The comment |                                |
|      | next fab edge, request_sync falls one    |          | is to be corrected with the patch.       |                                |
|      | edge later and request_armed one after   |          |                                          |                                |
|      | that, so flip_now is still 1 between E1  |          |                                          |                                |
|      | and E2 and the flip is taken at E2 in    |          |                                          |                                |
|      | each case, with target_launch, which has |          |                                          |                                |
|      | no reset. RESET_WAIT needs 16 idle       |          |                                          |                                |
|      | cycles, and the acknowledge pulse and    |          |                                          |                                |
|      | the new select reach the core within     |          |                                          |                                |
|      | about 75 ns of the withdrawal.           |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S5   | Request withdrawn while fab_clk stops.   | high     | Finding. The patch breaks the rule of    | none                           |
|      | COMMIT with target page 1 and the        |          | the Isaba-XCS Interface Specification,   |                                |
|      | request armed. The watchdog expires      |          | section 7, that the fab side can no      |                                |
|      | (fab_mfp withheld), or a core reset is   |          | longer flip once the returned request    |                                |
|      | asserted. At the fab edge F request_sync |          | and the acknowledge are low. With        |                                |
|      | falls while request_armed stays 1, and   |          | fab_clk running the acknowledge pulse of |                                |
|      | fab_mfp, present at F, sets multiframe.  |          | F+1 reaches the core within its 13 idle  |                                |
|      | ack is 0, so flip_now is 1. fab_clk then |          | cycles, so only a stop in that one fab   |                                |
|      | stops before F+1. The echo comes from    |          | cycle shows it. A directed simulation of |                                |
|      | request_sync, so the core sees echo and  |          | the patched RTL reproduces both          |                                |
|      | acknowledge low, counts its idle cycles, |          | variants, and the same stimulus on the   |                                |
|      | reads the old select, completes the      |          | low-power RTL does not flip. Two repairs |                                |
|      | COMMIT with FLIP_TIMEOUT and page 0 (or, |          | serve: qualify the flip and the          |                                |
|      | after a core reset, clears page 1 as     |          | acknowledge with request_sync and        |                                |
|      | standby). When fab_clk runs again, F+1   |          | request_armed together, so that          |                                |
|      | flips the fabric to page 1, the page     |          | flip_next stays a superset (one spare    |                                |
|      | that the core now writes as standby.     |          | AND2), or take the echo from             |                                |
|      |                                          |          | request_armed, which moves the           |                                |
|      |                                          |          | FLIP_TIMEOUT completion up to one fab    |                                |
|      |                                          |          | cycle later, where the locked bench      |                                |
|      |                                          |          | allows 25 cycles after the limit. Open,  |                                |
|      |                                          |          | to the lead.                             |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S6   | Power-up before the first fab_clk edge.  | none     | No finding. The first edge clocks both   | make read-enable-gate          |
|      | read_held and target_launch have no      |          | macros with an unknown enable, which     | (four-state from X), resets    |
|      | reset and are unknown, so B_MEN and      |          | reads at most, and the map register is   |                                |
|      | B_REN are unknown, as the low-power      |          | in reset then.                           |                                |
|      | stepping's held copies were, while no    |          |                                          |                                |
|      | macro is clocked. At the first edge with |          |                                          |                                |
|      | the fabric reset asserted, request_sync, |          |                                          |                                |
|      | request_armed, valid and ack are 0,      |          |                                          |                                |
|      | flip_now is 0 and the select term takes  |          |                                          |                                |
|      | page_select, so read_held loads 00. In   |          |                                          |                                |
|      | the netlist the select term is an a22oi  |          |                                          |                                |
|      | whose flip_now input at 0 blocks the     |          |                                          |                                |
|      | unknown target_launch.                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S7   | Scan through the changed registers. In   | low      | The chains keep their order and lengths, | none. make lp-scan-flush       |
|      | shift every scan flip-flop takes SCD, so |          | but the capture responses of ack,        | shifts the low-power layout's  |
|      | read_held's new D is not used, and       |          | page_select, page_valid and both         | chains only, and equivalence   |
|      | request_armed, a spare outside the       |          | read_held registers change, so the       | compares the functional mode.  |
|      | chains, follows request_sync one fab_clk |          | spares layout's patterns do not hold for |                                |
|      | later. In capture read_held takes        |          | the metal revision and must be generated |                                |
|      | read_wanted or read_next, built from the |          | again. request_armed is set by the last  |                                |
|      | D inputs of ack, page_select and         |          | shift, so it is no unknown source. The   |                                |
|      | page_valid and from fab_mfp, and those   |          | Isaba-XCS Specification, section 15.4,   |                                |
|      | three registers now read request_armed.  |          | is to say so.                            |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S8   | A fix that needs a spare kind that has   | low      | Finding. Fixed in part.                  | make spare-checks              |
|      | run out. The fix used both inverters,    |          | scripts/spare_reach.py now counts only   | (spare_reach, judged), make    |
|      | both NAND3, one NAND2 and the flip-flop  |          | spares whose pins are all on their       | metal-checks (free_reach,      |
|      | of the page_flip group, and an inverter  |          | group's ties, and the ECO takes the      | reported)                      |
|      | of grid group 16 at 198.9 um. Free       |          | inverse of ack_next from the inverter    |                                |
|      | spares only, on the metal revision's     |          | that synthesis built, so the final       |                                |
|      | DEF: a logic cell at (786, 849) um lies  |          | change uses two spare inverters. The     |                                |
|      | 332.5 um from the nearest free inverter, |          | metal revision of runs M5 and M6 uses    |                                |
|      | 325.0 um from a free NAND3 and 326.0 um  |          | the free AND2 of the page_flip group,    |                                |
|      | from a free sg13g2_dfrbpq_1.             |          | and the free-spare reach of              |                                |
|      |                                          |          | sg13g2_and2_1 is then 339.4 um, over the |                                |
|      |                                          |          | 330 um target. The target holds for the  |                                |
|      |                                          |          | spares layout, and on a metal revision   |                                |
|      |                                          |          | the free reach is reported, not judged.  |                                |
|      |                                          |          | Listed.                                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S9   | Spare flip-flop's clock before and after | medium   | Finding. The spares script tied only     | the sign-off command's         |
|      | use. In the spares layout's netlist and  |          | SIGNAL inputs, and a flip-flop's CLK pin | structure and constrained      |
|      | DEF the CLK pins of all 62 spare         |          | is a CLOCK pin. Fixed in run S3: every   | checks on isaba_xcs-spare and  |
|      | flip-flops (31 sg13g2_dfrbpq_1, 31       |          | input, clock pins included, is on a      | isaba_xcs-metal                |
|      | sg13g2_dfrbp_1) are connected to         |          | tie-low of its group. With the clock     |                                |
|      | nothing. D and RESET_B are on tie-low,   |          | pins tied, the sign-off command's        |                                |
|      | so Q is 0. After the change the used     |          | structure and constrained checks pass,   |                                |
|      | flip-flop's CLK is on clknet_leaf_7, the |          | so the [[allow]] entries and the pending |                                |
|      | leaf of the request synchronizer's first |          | rows were removed. The table of section  |                                |
|      | stage (one sink before), and its RESET_B |          | 15.8 now names the leaf as the nearest   |                                |
|      | on the fab reset net. 61 clock pins stay |          | with fewer than eight sinks.             |                                |
|      | open.                                    |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S10  | Antenna on the longest ECO wire, from    | low      | The figures of the Isaba-XCS             | the router's antenna check in  |
|      | the metal revision's DEF. The longest    |          | Specification, section 15.5, hold for    | the ECO run, the sign-off      |
|      | changed net is                           |          | the inverter and NAND inputs, and the    | command's antenna check on     |
|      | u_page_flip.u_request_sync.q, 367.6 um   |          | router found no violation on the metal   | isaba_xcs-metal                |
|      | (Metal5 101.6 um), 383.3 um before. The  |          | revision, with no diode used. The text   |                                |
|      | longest new net is eco_flip_next_n,      |          | is to say that the ratio adds the layers |                                |
|      | 324.0 um (Metal4 233.9 um, Metal5 76.8   |          | below the joining one, and to give the   |                                |
|      | um). The kit's rule is a cumulative      |          | spare flip-flop's D, 0.1092 um2, or 21.8 |                                |
|      | ratio of 200 on Metal1 to Metal5, raised |          | um2 and about 109 um of Metal2, which    |                                |
|      | to 3,200 and more by a joined diffusion  |          | this fix joins to the request net.       |                                |
|      | of 0.16 um2. 200 x 0.2418 um2 is 48.4    |          |                                          |                                |
|      | um2, or 242 um of 0.20 um Metal2.        |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S11  | Equivalence with spares as extra cells   | none     | No finding. Renamed registers are        | the sign-off command's equiv   |
|      | and registers. Spare gates have tied     |          | matched by the check. No completed run   | and rtl checks on              |
|      | inputs and open outputs, and spare       |          | of either check on the two layouts was   | isaba_xcs-spare and            |
|      | flip-flops have constant inputs and open |          | seen.                                    | isaba_xcs-metal                |
|      | outputs, so no compare point reads them. |          |                                          |                                |
|      | In the metal revision the enable         |          |                                          |                                |
|      | registers keep the names read_held with  |          |                                          |                                |
|      | output nets _00712_ and _00708_, where   |          |                                          |                                |
|      | the patched synthesis names them         |          |                                          |                                |
|      | page_read, and request_armed is          |          |                                          |                                |
|      | spare_00_dfrbpq_1_17 with output net     |          |                                          |                                |
|      | u_page_flip.request_armed.               |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S12  | Masks of the metal revision. The layer   | low      | The list of the Isaba-XCS Specification, | the GDS layer comparison, the  |
|      | comparison of the two GDS files finds 8  |          | section 15.7, and the [frozen] table     | sign-off command's frozen      |
|      | of 34 layers changed, Via1 to Via4 and   |          | agree with this, and the revision needs  | check on isaba_xcs-metal       |
|      | Metal2 to Metal5, with 32 shapes and     |          | 8 masks. Section 15.7 now says that a    |                                |
|      | 136.3 um2 on Metal5. Metal1, Cont and    |          | changed net is routed again whole, so    |                                |
|      | below, TopVia1 and TopMetal1 are         |          | its old Metal5 wires go and some new     |                                |
|      | unchanged. Besides the 28 changed nets   |          | ones land there. In run M5 Metal5        |                                |
|      | the router moved one Metal2 jog of       |          | differs in 17 shapes (102.0 um2).        |                                |
|      | net7319.                                 |          | Keeping Metal5 would need the new        |                                |
|      |                                          |          | branches spliced into the old wires,     |                                |
|      |                                          |          | which the ECO script does not do.        |                                |
|      |                                          |          | Listed.                                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S13  | Pages read for a flip and the request at | low      | No logic finding with fab_clk running.   | flip (boundary swept around    |
|      | E1. With the request armed before E1,    |          | Such a request flips a whole multiframe  | the withdrawal), every bench   |
|      | read_held gives page_read 01 before E1,  |          | (500 us) later, not one fab clock, while | run with a flip (map_word,     |
|      | 11 before E2 and E3, and 10 from E4, as  |          | the worst case of the watchdog keeps its | flip_boundary), make           |
|      | in the table of section 14.3. A request  |          | margin within 953 us. With the final     | read-enable, make              |
|      | that request_sync takes at E1 arms at    |          | patch the acknowledge clears with        | metal-sync-model               |
|      | E2, so flip_now is 0 at E2, only page 0  |          | request_sync, at F+1, as in the          |                                |
|      | reads, and the flip waits for the next   |          | low-power stepping. Section 15.8 was     |                                |
|      | fab_mfp. ack now clears at F+2, one fab  |          | corrected.                               |                                |
|      | clock later (F is the edge at which      |          |                                          |                                |
|      | request_sync falls), and sched_ctrl      |          |                                          |                                |
|      | takes the acknowledge only after         |          |                                          |                                |
|      | idle_seen, then waits 13 idle cycles.    |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S14  | fab_mfp's budget with the added logic.   | none     | No finding. The input's hold delay cell, | the sign-off command's timing  |
|      | The path runs from fab_mfp through the   |          | input2934, now drives both loads.        | check (port budgets) on        |
|      | input delay cell input2934,              |          |                                          | isaba_xcs-metal                |
|      | spare_00_nand3_1_6 and a spare NAND3 to  |          |                                          |                                |
|      | read_held's D. In the metal revision's   |          |                                          |                                |
|      | shift_slow report it takes 1.39 ns       |          |                                          |                                |
|      | inside the block, against 7.97 ns of the |          |                                          |                                |
|      | port budget of section 8.4. At fast the  |          |                                          |                                |
|      | func slack is 7.28 ns, and at slow the   |          |                                          |                                |
|      | fab_clk group's worst setup slack, 3.129 |          |                                          |                                |
|      | ns, is on a page read path.              |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

S5, S8 and S9 were findings on the draft of the patch and the first
spares layout. S5 and S9 were fixed in the patch and in the spares script
before the released layouts (runs S3 and M5), and S8 is fixed in part,
with the free reach of one kind on the metal revision over the target and
listed. S4, S7, S10, S12 and S13 led to corrections of the specification's
text. S2, S3 and the capture part of S7 have no run. The rows were worked
from the patch, the RTL and the layouts of the draft, and the dispositions
name the runs of the released layouts.

9 Compact derivative
====================

The compact derivative of the Isaba-XCS Specification, section 16, holds
both pages of the map in three two-port 512x32 macros with the page as
address bit 8, decides the flip one fab_clk edge ahead, and returns the
request to the core from its third stage. It was reviewed from section 16
and the sections that it cites, the Isaba-XCS Interface Specification, the
fourth RTL patch and the patched RTL, against the kit's abstract, Liberty
views, datasheet and simulation model of the 512x32 macro. The outline,
the channel and pin counts, the macro figures at 0.1 ns of slew, the hold
leads and the page power were computed again from those sources.

The flip, reset and stop cases were simulated on the patched RTL with the
kit's models in the four-state simulator. A directed testbench drives the
request link, a fabric slot counter with a multiframe of 256 slots, the
ring and the three resets, and can stop fab_clk after any edge. It fails a
run where a port B pin moves between fab_clk edges or a port A pin between
core_clk edges, where port B reads a page other than the one selected after
the reading edge outside a fabric reset, where port A writes the active
page or one half of a macro that port B reads within one fabric cycle,
where a map word or fab_page differs from the page last committed, and
where the fabric flips after the core has read the outcome of its flip.
A run makes about 170 flips and checks about 106,000 map words, and four
runs with different fab_clk phases gave the same outcome. Five broken
copies of the RTL failed it: the echo from request_sync, the read page
loaded from page_select as it stands before the edge, the flip decided on
request_sync alone, the page bit of the writes inverted and the read
enable with an asynchronous reset. Scan shift was simulated on the routed
netlist of run C4.

The cases are given in the table below. E0 to E3 are the edges of the
multiframe slot S of section 16.3, and E1 is the edge that samples
fab_mfp. Sections without a document name are those of the Isaba-XCS
Specification.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| C1   | Flip from page 0 to 1 and from 1 to 0    | none     | No finding. The request launch was swept | none                           |
|      | against the marker. A request            |          | from 4.5 fab cycles before E0 to 2 after |                                |
|      | synchronized at E-1 is held before E1,   |          | it over 36 COMMITs a run. In each of     |                                |
|      | so flip_next is 1, flip_due and          |          | four runs, 4 or 5 requests synchronized  |                                |
|      | read_page load at E1, the macros read    |          | at E0, 6 at E1 and 5 or 6 after E1       |                                |
|      | the target at E2 as page_select takes    |          | waited for the next marker, and 5 or 6   |                                |
|      | it, and fab_page changes at E3 with its  |          | synchronized at E-1 flipped at theirs.   |                                |
|      | first word. A request synchronized at E0 |          | Every map word and every change of       |                                |
|      | has request_armed still 0 before E1, so  |          | fab_page matched the committed page.     |                                |
|      | flip_next is 0 and the flip waits one    |          | Case (a) of section 16.3 holds as        |                                |
|      | multiframe, as it does for a request     |          | stated.                                  |                                |
|      | synchronized at E1 or E2.                |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C2   | Fabric reset of four fab cycles at       | none     | No finding. A reset before E2 ends with  | read enable check (section     |
|      | eleven points from 16 ns before E1 to    |          | OK naming the target, which the fabric   | 16.8) for the pins, none for   |
|      | 400 ns after it, in both directions.     |          | takes at the first marker after the      | the outcomes                   |
|      | Before E1 flip_due never loads. Between  |          | release. A reset from 11 ns to 137 ns    |                                |
|      | E1 and E2 flip_due and page_select clear |          | after E2 ends with FLIP_TIMEOUT naming   |                                |
|      | while read_page and page_read hold, so   |          | page 0, and one 1.6 ns after E2 with OK  |                                |
|      | E2 reads the target once into a map      |          | or FLIP_TIMEOUT, as the core saw the     |                                |
|      | register held in reset. Between E2 and   |          | acknowledge or not. A reset 387 ns after |                                |
|      | E3 the flip is cleared before fab_page   |          | E2 comes after the core's read and ends  |                                |
|      | shows it.                                |          | with OK. These are the outcomes of the   |                                |
|      |                                          |          | Isaba-XCS Interface Specification,       |                                |
|      |                                          |          | section 12.3, and no port B pin moved    |                                |
|      |                                          |          | between edges.                           |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C3   | Core reset of four core cycles at the    | none     | No finding. At every point the fabric    | none                           |
|      | same points. request_launch clears at    |          | flipped to the target, the core took the |                                |
|      | once, but an armed request leaves the    |          | other page as standby after the release  |                                |
|      | first stage at the next fab edge and     |          | and cleared it, and no flip followed the |                                |
|      | request_sync one edge later, so          |          | core's read. No port A write reached the |                                |
|      | request_held is still 1 before E1 for    |          | active page.                             |                                |
|      | any reset after E-1. The flip is taken   |          |                                          |                                |
|      | at E2 with target_launch, which has no   |          |                                          |                                |
|      | reset, and RESET_WAIT needs 16 idle      |          |                                          |                                |
|      | cycles before it reads the select.       |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C4   | Stopped fab_clk. A request armed far     | none     | No finding. request_armed holds the echo | stopped-clock flip check       |
|      | from the marker, or with the marker on   |          | high through every stop, so the core     | (section 16.8)                 |
|      | the first edges after the restart, with  |          | stays in its withdrawal or its reset     |                                |
|      | fab_clk stopped for 6 us and a watchdog  |          | wait until fab_clk runs. After the       |                                |
|      | of 250 cycles. A flip due at E1 with     |          | restart the due flip is taken at E2 and  |                                |
|      | request_sync falling at E1, the request  |          | the acknowledge pulses for one fab       |                                |
|      | withdrawn by a core reset 3 ns before E0 |          | cycle. The core then reads the target as |                                |
|      | or by the watchdog, with fab_clk stopped |          | active and completes FLIP_TIMEOUT naming |                                |
|      | after E1 for 5 us, and the same cases    |          | it, or after a core reset takes the      |                                |
|      | with fab_clk running.                    |          | other page as standby. With fab_clk      |                                |
|      |                                          |          | running the core read the target as      |                                |
|      |                                          |          | active in every case, and no flip        |                                |
|      |                                          |          | followed its read.                       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C5   | fab_clk stopped with the request in both | low      | Finding in the text. Section 16.3 states | none. The stopped-clock flip   |
|      | synchronizer stages and not yet in       |          | the limit and rests it on the restart    | check (section 16.8) leaves it |
|      | request_armed. The echo is low, so the   |          | rule, and with fab_rst_n asserted at the | out.                           |
|      | watchdog withdraws the request, and the  |          | restart the simulation shows no flip.    |                                |
|      | core completes FLIP_TIMEOUT and writes   |          | The Isaba-XCS Interface Specification,   |                                |
|      | the target as its standby. At the        |          | section 12.4, still names only a request |                                |
|      | restart the first edge loads             |          | in the first stage, and its section 7    |                                |
|      | request_armed from request_sync,         |          | does not say which stage takes the       |                                |
|      | request_held is 1 before the second      |          | request in the derivative. Section 12.4  |                                |
|      | edge, and a marker there flips the       |          | is to name a request that has not        |                                |
|      | fabric to the page being written.        |          | reached the third stage.                 |                                |
|      | Simulated with an add after the          |          |                                          |                                |
|      | completion and the marker at the         |          |                                          |                                |
|      | restart: a flip after the core's read,   |          |                                          |                                |
|      | then port A writes the active page.      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C6   | Rewrite of the standby half while port B | none     | No finding. About 43,000 port A writes a | none                           |
|      | reads the active half. After each flip   |          | run fell within one fabric cycle of a    |                                |
|      | the core rewrites the 256 words of the   |          | port B read of the other half, none of   |                                |
|      | other page in the same three macros, and |          | the same half, and every map word        |                                |
|      | every add writes it too, while port B    |          | matched its committed page. The          |                                |
|      | reads at every fab edge. The two         |          | datasheet puts no condition on accesses  |                                |
|      | addresses differ in bit 8. The Liberty   |          | to different addresses.                  |                                |
|      | views hold no check between A_CLK and    |          |                                          |                                |
|      | B_CLK, and the model acts on each port   |          |                                          |                                |
|      | alone.                                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C7   | Fabric reset during that rewrite, at     | none     | No finding. No read met the half being   | none                           |
|      | four points from 20 to 200 core cycles   |          | written, and the next COMMIT flipped to  |                                |
|      | into it. The first edge with the reset   |          | a complete page.                         |                                |
|      | asserted reads the active page once with |          |                                          |                                |
|      | the held registers, then page_read loads |          |                                          |                                |
|      | 0. The core finishes the rewrite, sees   |          |                                          |                                |
|      | page-valid fall and rewrites the page    |          |                                          |                                |
|      | opposite the new select before the next  |          |                                          |                                |
|      | request.                                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C8   | Fabric reset while fab_clk is stopped,   | low      | Finding. Section 16.2 says that the      | none                           |
|      | page 1 active and read, no COMMIT.       |          | design never presents one address to     |                                |
|      | read_page and page_read hold 1, the      |          | both ports. The read is discarded, since |                                |
|      | reset clears page_select and page-valid, |          | the map register is in reset, but the    |                                |
|      | and the core takes page 1 as its standby |          | datasheet states no outcome for the      |                                |
|      | and rewrites it. fab_clk restarts during |          | write of such a meeting, and a spoiled   |                                |
|      | that rewrite, and its first edge reads   |          | word would show only when the page is    |                                |
|      | page 1 at the held slot while the domain |          | next active. The held read enables of    |                                |
|      | is still in reset. Simulated with the    |          | the earlier revisions read page 1's      |                                |
|      | restart on the core edge that writes     |          | macros in the same way, and the restart  |                                |
|      | that slot: both ports of each macro on   |          | rule applies only to a stop during a     |                                |
|      | address 0x163 on one edge.               |          | COMMIT. The kit's owner is to confirm    |                                |
|      |                                          |          | that a write completes when a read of    |                                |
|      |                                          |          | its address meets it, and section 16.2   |                                |
|      |                                          |          | is to list the case. Otherwise the core  |                                |
|      |                                          |          | is to start that rewrite only after the  |                                |
|      |                                          |          | fab side has shown a fab_clk edge since  |                                |
|      |                                          |          | the fall, through a toggle passed back   |                                |
|      |                                          |          | by a synchronizer.                       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C9   | Power-up before the first fab_clk edge,  | none     | No finding. Both registers were 0 after  | none                           |
|      | with the resets asserted. read_page and  |          | the first edge. A testbench that holds   |                                |
|      | page_read are unknown, and so are B_MEN, |          | fab_rst_n low from time 0 with no edge   |                                |
|      | B_REN and B_ADDR[8], while no macro is   |          | on it leaves the reset synchronizer      |                                |
|      | clocked. At the first edge the domain    |          | unknown until the first fab_clk edge and |                                |
|      | reset holds request_held and page-valid  |          | both registers until the second, an      |                                |
|      | at 0, so flip_next is 0 and both         |          | effect of the simulation alone.          |                                |
|      | registers load 0. That edge clocks the   |          |                                          |                                |
|      | macros with an unknown enable, which the |          |                                          |                                |
|      | kit's model ignores and which is at most |          |                                          |                                |
|      | a read in the silicon.                   |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C10  | Scan shift and capture into both ports.  | low      | Finding in the text. Section 16.4 says   | none. The scan flush shifts    |
|      | In shift read_page and page_read on      |          | only that port B writes nothing in       | the chains but does not watch  |
|      | chain 6 move B_ADDR[8], B_MEN and B_REN, |          | shift. Port A writes both pages, so no   | the macros.                    |
|      | and each wrapper's strobe on a core      |          | page survives a scan test, and           |                                |
|      | chain moves A_MEN and A_WEN with a       |          | page_select and page-valid leave chain 6 |                                |
|      | shifted address, data and mask. On the   |          | as shifted. Nothing depends on this when |                                |
|      | routed netlist, in 3,000 shift cycles of |          | all three resets follow the test, which  |                                |
|      | random chain data with the three clocks  |          | the Isaba-XCS Interface Specification,   |                                |
|      | rising together, port A of u_page_0      |          | section 11, does not say. Both sections  |                                |
|      | wrote 724 words of page 0 and 644 of     |          | are to say it. Every earlier revision    |                                |
|      | page 1, port B read 703 and 774, and the |          | behaves alike.                           |                                |
|      | ports met on one address once. In        |          |                                          |                                |
|      | capture each port follows its captured   |          |                                          |                                |
|      | strobe.                                  |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C11  | Parity error in each macro. One bit      | none     | No finding. An error in the standby half | parity test (section 16.8)     |
|      | inverted at address 256p + s, first in   |          | is never read and leaves the flag clear. |                                |
|      | the standby half and then in the active  |          | One in the active half zeroes its field  |                                |
|      | half, at bits 3, 14 and 25 of u_page_0   |          | in fab_map and sets the flag, in each    |                                |
|      | to u_page_2, which are fields 0, 7 and   |          | macro.                                   |                                |
|      | 14.                                      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C12  | Outline and utilization. Cells of        | none     | No finding. Every figure of section 16.5 | floorplan check (section       |
|      | 501,220 um2 and seven macros of 674,236  |          | and of the limits file agrees. The east  | 16.8), the sign-off command's  |
|      | um2 at 52% of three quarters of a box    |          | margin is 5.60 um, not 5.28 um, because  | die area goal                  |
|      | 2,000 um wide give 3,013,991 um2 and     |          | the core holds whole sites, and the L    |                                |
|      | 1,507.0 um. 398 rows of 3.78 um give a   |          | core figure already uses it. Over the    |                                |
|      | die of 2,000 x 1,504.44 um, 3,008,880    |          | rectangular core the same cells and      |                                |
|      | um2, under the limit of 3,014,000 um2,   |          | macros fill 39.7%.                       |                                |
|      | and the notch from (999.84, 752.22) um   |          |                                          |                                |
|      | takes 25.0%. The core of 4,144 sites by  |          |                                          |                                |
|      | 394 rows less the notch is 2,221,827     |          |                                          |                                |
|      | um2, filled to 52.9%.                    |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C13  | Fabric pins on the notch edges at 4.2    | none     | No finding. Both rows fit, with 349 um   | floorplan check (section 16.8) |
|      | um. fab_clk, fab_rst_n, fab_mfp,         |          | of the inner side free. The map pins     |                                |
|      | fab_slot[7:0] and fab_page are 12 pins,  |          | face the 120 um strip beside the page    |                                |
|      | 50.4 um of the upper edge of 1,000.16    |          | stack, which also carries the lower      |                                |
|      | um. fab_map is 96 pins, 403.2 um of the  |          | macros' write bus and read data, and     |                                |
|      | inner side of 752.22 um, from 748.02 um  |          | global routing of run C4 ends without    |                                |
|      | down to 349.02 um.                       |          | overflow there.                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C14  | Fabric port budgets. fab_mfp reaches     | none     | No finding. The fab_mfp path is a few    | the sign-off command's timing  |
|      | flip_due and the select of the read_page |          | gates beside its pin. The page read,     | check (port budgets, fab_clk   |
|      | multiplexer through an AND with          |          | estimated at 9.3 of 12.47 ns, takes 8.79 | setup)                         |
|      | request_held and not ack_next, with 4.5  |          | ns from B_CLK in run C4 with 3.69 ns of  |                                |
|      | ns outside and 7.97 ns inside. The page  |          | slack at slow, and the 0.5 ns fab_clk    |                                |
|      | read runs from B_CLK through 6.62 to     |          | lead adds to that margin.                |                                |
|      | 6.73 ns of access, 6.95 to 7.07 ns with  |          |                                          |                                |
|      | 5% derate, a buffer at the pin, up to    |          |                                          |                                |
|      | about 1,300 um of wire from the far data |          |                                          |                                |
|      | pins of u_page_0 to the inner corner,    |          |                                          |                                |
|      | and the parity check into the map        |          |                                          |                                |
|      | register.                                |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C15  | Macro timing from the kit's views at 0.1 | none     | No finding. Every figure of section 16.2 | the sign-off command's timing  |
|      | ns of slew, the larger of rise and fall. |          | agrees. The two sizes agree within 2 ps  | check                          |
|      | Slow: access 6.62 and 6.73 ns at 10 and  |          | at 0.1 ns of slew only, and at 0.35 ns   |                                |
|      | 64 fF, setup and hold of ADDR -0.60 and  |          | of clock slew their DIN and BM tables    |                                |
|      | 0.85 ns, MEN 0.45 and 0.38 ns, REN 0.12  |          | differ by 13 ps, which moves no figure   |                                |
|      | and 0.41 ns, DIN and BM -0.81 and 0.98   |          | of the plan.                             |                                |
|      | ns. Fast: 2.42 and 2.47 ns, -0.18 and    |          |                                          |                                |
|      | 0.34, 0.21 and 0.18, 0.08 and 0.19,      |          |                                          |                                |
|      | -0.21 and 0.34 ns. The port A and port B |          |                                          |                                |
|      | tables are equal, and no check or arc    |          |                                          |                                |
|      | relates A_CLK to B_CLK.                  |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C16  | Hold of port B at fast. Section 16.7     | low      | Finding. B_ADDR fails hold at fast       | the sign-off command's timing  |
|      | says that the 0.5 ns fab_clk lead meets  |          | unless its wire and buffers add at least | check (hold at fast)           |
|      | every port B input at fast, but 0.5 ns   |          | 0.04 ns, or 0.08 ns with the 0.12 ns     |                                |
|      | is the target at slow. The same tree     |          | clock-to-output of run C4. Run C4 meets  |                                |
|      | leads by about 0.2 ns at fast, as the    |          | it with about 0.20 ns of buffers, 0.100  |                                |
|      | plan's own ratio for core_clk (0.34 ns   |          | ns of slack. Section 16.7 is to give the |                                |
|      | against 0.8 ns) gives, and by 0.197 ns   |          | lead at fast, count those buffers in the |                                |
|      | in run C4. B_ADDR needs 0.34 + 0.06 -    |          | SRAM hold class and correct the          |                                |
|      | 0.16 = 0.24 ns less the wire. The B_CLK  |          | distances.                               |                                |
|      | pins also lie 556, 887 and 1,007 um from |          |                                          |                                |
|      | the fab_clk pin, not 520 to 970 um.      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

Four cases are findings, all low. C8 shows the two ports of a page macro
on one address, which section 16.2 excludes, and its outcome rests on the
kit. C5, C10 and C16 correct the text of the plan and of the interface
specification. The other twelve cases raised no finding. The simulated
rows rest on a directed testbench outside the locked bench, so the runs of
the project that cover them, where the column gives none, are still to be
named.

9.1 Revision of the patch
-------------------------

The fourth patch was revised after the review above. The draft returned
the request to the core from request_armed, one fab cycle behind
request_sync. The revision removes request_armed, decides the flip at E1
from fab_mfp and request_sync alone (flip_due), and returns request_sync
and flip_due to the core, each through a two-stage synchronizer of its
own, joined by an OR gate in the core domain. It was reviewed from section
16.3 as revised, the patch and the patched RTL, against the metal
revision's RTL.

The directed testbench of the table above was run again on the revised
RTL, with its checks moved from request_armed to request_sync and
flip_due. It now also fails a run where the core's target loads while the
fab side is not idle or a new request waits in an idle cycle next to a
busy one, and it can hold the first stage of the flip_due or acknowledge
synchronizer for one core cycle, as a late resolution does. Four runs with
different fab_clk phases, of about 187 flips and 144,000 map words each,
gave the same outcome. Five broken copies of the RTL failed it: the echo
without flip_due, the read page loaded from page_select as it stands
before the edge, the flip dropped when request_sync falls at E1, the page
bit of the writes inverted and the read enable with an asynchronous reset.

A second testbench runs page_flip of the revision and of the metal
revision side by side on one stimulus, with a multiframe of 16 slots and
a model of the core's side of the handshake (COMMIT_FLIP, COMMIT_WITHDRAW
and RESET_WAIT) for each. It fails a run where the two flip at different
edges or their cores read the outcome at different cycles, unless the
revision alone flips after request_sync fell at E1, and where either
flips after its core has read the outcome. At each of four fab_clk phases
it swept 129 raises, 312 watchdog withdrawals and 780 core resets against
the marker, and made the stops of C22 and C26. Two broken copies of the
revision failed it: the echo without flip_due and the flip decided from
the synchronizer's first stage. The synchronizer model runs were made
again, and scan shift was simulated on the routed netlist of run C5.

The cases are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| C17  | Synchronizer model runs of the draft,    | medium   | Finding, fixed by the revision, whose    | make compact-sync-model, 87    |
|      | +test=reset_phase with the model's seeds |          | echo falls with request_sync as in the   | runs                           |
|      | 1 to 5. With the echo from request_armed |          | metal revision. On the revised RTL all   |                                |
|      | the returned request fell one fab cycle  |          | 87 runs end with BENCH PASS, and their   |                                |
|      | after request_sync, so after a watchdog  |          | 197 FLIP_TIMEOUT completions lie 16 to   |                                |
|      | withdrawal with fab_clk stopped or       |          | 25 cycles past the limit, the spread of  |                                |
|      | fab_mfp withheld FLIP_TIMEOUT completed  |          | the metal revision's runs.               |                                |
|      | at the limit plus 26 cycles, where the   |          |                                          |                                |
|      | locked bench allows at most 25.          |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C18  | make compact-sync-model on the revised   | low      | Finding. All 87 runs ended with BENCH    | make compact-sync-model, 87    |
|      | RTL as first configured. A run passes    |          | PASS and failed on the count alone. The  | runs                           |
|      | only with a summary line from each of    |          | target now passes SYNC_MODEL_COUNT=14.   |                                |
|      | SYNC_MODEL_COUNT synchronizers, 13 by    |          | With that count all 87 runs passed, and  |                                |
|      | default, and the revision adds           |          | the timeout_cycle check failed none of   |                                |
|      | u_due_sync, so every run reports 14.     |          | its 211 firings.                         |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C19  | Flip against the marker, in place of C1. | none     | No finding. In the sweep of C1, in each  | port comparison (section 16.8) |
|      | flip_next is fab_mfp and request_sync as |          | of four runs, 4 to 7 requests            | on the bench's runs. The sweep |
|      | it stands after E0, so a request         |          | synchronized at E0 and 4 to 6 at E-1     | has no run in the project.     |
|      | synchronized at E0 or earlier loads      |          | flipped at their marker, while 4 to 6    |                                |
|      | flip_due at E1 and flips at E2, and one  |          | synchronized at E1 and 6 after E1        |                                |
|      | synchronized at E1 or later waits one    |          | waited. In the comparison testbench both |                                |
|      | multiframe. The metal revision flips at  |          | revisions flipped at the same fab edge   |                                |
|      | E2 on request_sync after E0 and after    |          | in each of 129 raises a phase, swept     |                                |
|      | E1, which differ only when request_sync  |          | over five fab cycles in 0.5 ns steps,    |                                |
|      | falls at E1 (C25).                       |          | and their cores read the outcome at the  |                                |
|      |                                          |          | same cycle. Every map word and change of |                                |
|      |                                          |          | fab_page matched the committed page.     |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C20  | Core reset of four core cycles at the    | none     | No finding. At every point the fabric    | resets, reset_sweep and        |
|      | points of C3, in place of it.            |          | flipped to the target, the core took the | reset_phase runs and the port  |
|      | request_launch clears at once. For a     |          | other page as standby after RESET_WAIT,  | comparison (section 16.8)      |
|      | reset after E-1 the first stage samples  |          | and no port A write reached the active   |                                |
|      | the withdrawal at E0 or later, so        |          | page. Of 780 core resets a phase in the  |                                |
|      | request_sync is still 1 after E0,        |          | comparison testbench, 360 to 366 flipped |                                |
|      | flip_due loads at E1 and the flip is     |          | at the same edge in both revisions, 318  |                                |
|      | taken at E2 with target_launch, which    |          | or 319 in neither, and 95 to 102 in the  |                                |
|      | has no reset. A reset between E-1 and E0 |          | revision alone, each after request_sync  |                                |
|      | is the case of C25.                      |          | fell at E1.                              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C21  | Stopped fab_clk with the request in      | none     | No finding. The core stayed in           | stopped-clock flip check       |
|      | request_sync, in place of the            |          | COMMIT_WITHDRAW through each stop and    | (section 16.8)                 |
|      | request_armed cases of C4. Request       |          | completed FLIP_TIMEOUT after the         |                                |
|      | synchronized far from the marker, and    |          | restart, naming the page that the fabric |                                |
|      | with the marker on the first edges after |          | then held, and no flip followed its      |                                |
|      | the restart, fab_clk stopped for 6 us    |          | read.                                    |                                |
|      | with a watchdog of 250 cycles. The echo  |          |                                          |                                |
|      | is high from request_sync's              |          |                                          |                                |
|      | synchronizer.                            |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C22  | fab_clk stopped with the request in the  | low      | Finding in the text. Simulated with an   | none. The stopped-clock flip   |
|      | synchronizer's first stage alone, in     |          | add after the completion: a flip after   | check (section 16.8) leaves it |
|      | place of C5. The draft's case of C5, a   |          | the core's read, fab_map showing the     | out.                           |
|      | request in both stages, is now seen      |          | uncommitted connection, and the core     |                                |
|      | through request_sync. Here the echo is   |          | left with the active page as standby.    |                                |
|      | low, the watchdog withdraws the request, |          | With fab_mfp on the second edge, or with |                                |
|      | and the core completes FLIP_TIMEOUT and  |          | fab_rst_n asserted at the restart, no    |                                |
|      | writes the target as standby. At the     |          | flip follows. The metal revision flips   |                                |
|      | restart the first edge loads             |          | in none of the three, since it needs     |                                |
|      | request_sync for one edge, and if        |          | request_sync at two edges, so the        |                                |
|      | fab_mfp comes with that edge flip_next   |          | derivative behaves here as the base and  |                                |
|      | is 1 and the fabric flips at the third   |          | the second stepping do (section 5, T1),  |                                |
|      | edge to the page being written.          |          | not as the metal revision. Section 16.3  |                                |
|      |                                          |          | is to say so and that the restart rule   |                                |
|      |                                          |          | of the Isaba-XCS Interface               |                                |
|      |                                          |          | Specification, section 12.4, binds the   |                                |
|      |                                          |          | derivative.                              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C23  | Window at E1. A watchdog withdrawal      | none     | No finding. The case was hit 13 times in | none. make compact-sync-model  |
|      | makes request_sync fall as flip_due      |          | each of four runs, and the held stages   | resolves late at random, but   |
|      | rises, with due_sync's first stage held  |          | gave 9 windows a run, all in             | no check counts the windows.   |
|      | one core cycle, so the core sees the     |          | COMMIT_WITHDRAW, whose quiet count       |                                |
|      | echo and the acknowledge low for one     |          | restarted at the next busy cycle. Each   |                                |
|      | cycle. In sched_ctrl RESET_WAIT and      |          | COMMIT completed FLIP_TIMEOUT naming the |                                |
|      | COMMIT_WITHDRAW count consecutive idle   |          | target after the rewrite, and no flip    |                                |
|      | cycles, idle_seen counts only in         |          | followed the core's read. The target     |                                |
|      | COMMIT_FLIP, and page_flip loads         |          | loaded 230 times a run, each with the    |                                |
|      | target_launch and raises request_launch  |          | fab side idle. After a core reset of     |                                |
|      | only with flip_request high, which is    |          | four cycles at E1 both windows come      |                                |
|      | low in both states in which the window   |          | before the core's synchronizers sample   |                                |
|      | can arise.                               |          | again.                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C24  | Window at E2. The same withdrawal with   | none     | No finding. Each held acknowledge gave a | none, as C23                   |
|      | the acknowledge's first stage held one   |          | one-cycle window in COMMIT_WITHDRAW, and |                                |
|      | core cycle as flip_due falls and ack     |          | the quiet count restarted. Where the     |                                |
|      | rises, echo_sync being low already, and  |          | held edge came 6.5 ns after ack rose the |                                |
|      | with both stages held.                   |          | core missed the one-cycle acknowledge    |                                |
|      |                                          |          | altogether, and with both stages held    |                                |
|      |                                          |          | two windows or one of two cycles arose   |                                |
|      |                                          |          | in one handshake. Both need a hold far   |                                |
|      |                                          |          | from the change, which a late resolution |                                |
|      |                                          |          | cannot give, and the outcomes were still |                                |
|      |                                          |          | those of C23. The metal revision has the |                                |
|      |                                          |          | same window when request_sync falls at   |                                |
|      |                                          |          | E2.                                      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C25  | Watchdog withdrawal or core reset that   | none     | No finding. After the watchdog the core  | port comparison (section       |
|      | makes request_sync fall at E1, the one   |          | read the target as active and completed  | 16.8), whose list allows it in |
|      | port difference from the metal revision. |          | FLIP_TIMEOUT naming it after the         | the flip, reset_sweep and      |
|      | The flip is due at E1, read_page and     |          | rewrite, about 2.0 us after E1, where    | reset_phase runs               |
|      | page_read have set up the read of the    |          | the metal revision completes after its   |                                |
|      | target, and the flip is taken at E2 with |          | 13 idle cycles naming the old page.      |                                |
|      | a one-cycle acknowledge. The metal       |          | After a core reset it took the other     |                                |
|      | revision reads both pages at E2 and does |          | page as standby. These are outcomes of   |                                |
|      | not flip.                                |          | the Isaba-XCS Interface Specification,   |                                |
|      |                                          |          | sections 7 and 12.3. In the comparison   |                                |
|      |                                          |          | testbench this case alone separated the  |                                |
|      |                                          |          | two revisions, in 21 to 24 withdrawals   |                                |
|      |                                          |          | and 95 to 102 core resets a phase.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C26  | fab_clk stopped for 5 us between E1 and  | none     | No finding. The core stayed in           | stopped-clock flip check       |
|      | E2, with the flip due and the request    |          | COMMIT_WITHDRAW or RESET_WAIT through    | (section 16.8), with its fault |
|      | withdrawn at E1 by the watchdog or by a  |          | each stop. After the restart the flip    | run of the echo from           |
|      | core reset 3 ns before E0. request_sync  |          | was taken at E2, and the core completed  | request_sync                   |
|      | is low, and due_sync alone holds the     |          | FLIP_TIMEOUT naming the target or took   |                                |
|      | echo high.                               |          | the other page as standby. In the        |                                |
|      |                                          |          | comparison testbench the metal           |                                |
|      |                                          |          | revision's core read the old page with   |                                |
|      |                                          |          | fab_clk stopped in the same four stops a |                                |
|      |                                          |          | phase, while the revision's waited 400   |                                |
|      |                                          |          | cycles with the echo high. With the echo |                                |
|      |                                          |          | from request_sync alone both testbenches |                                |
|      |                                          |          | showed a flip after the core's read.     |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C27  | C9 and C14 name request_held, which the  | none     | No finding. Both registers were unknown  | make compact-reset-x for C9,   |
|      | revision removes. At the first fab edge  |          | before the first fab_clk edge and 0      | the sign-off command's timing  |
|      | in reset request_sync is 0, so flip_next |          | after it in each of four runs. The       | check for C14                  |
|      | is 0 and read_page and page_read load 0. |          | fab_mfp path was not timed again in this |                                |
|      | fab_mfp reaches flip_due and the         |          | review.                                  |                                |
|      | read_page select through an AND with     |          |                                          |                                |
|      | request_sync and not ack_next, with one  |          |                                          |                                |
|      | input fewer than in C14.                 |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C28  | Scan shift of C10 on the routed netlist  | none     | No new finding. Port A of u_page_0 wrote | none, as C10                   |
|      | of run C5, which holds u_due_sync and no |          | 680 words of page 0 and 686 of page 1,   |                                |
|      | request_armed, over 3,000 shift cycles   |          | and port B read 703 and 775, so C10      |                                |
|      | of random chain data.                    |          | stands as written.                       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

Three cases of the revision are findings. C17 is fixed by the revision
itself and C18 by the target's count. C22 corrects the text of section
16.3, because the derivative depends on the restart rule in a case in
which the metal revision does not flip. The other nine rows raised no
finding. C19 to C22 take the place of C1, C3, C4 and C5, which describe
the draft. The testbenches of this section are outside the project, so
the rows whose column gives none have no run of the project.

9.2 Final patch
---------------

The final patch restores request_armed and decides the flip at E1 on
request_held, which is request_sync and request_armed, so that a flip
needs the request synchronized at two edges, as in the metal revision. It
keeps the echo of the revision, the OR in the core domain of request_sync
and flip_due, each through a synchronizer of its own. It was reviewed
from section 16.3 as revised again, the patch and the patched RTL, against
the metal revision's RTL.

Both testbenches of section 9.1 were run again on the final RTL. The
directed testbench now expects a flip only for a request synchronized at
E-1 or earlier, or for one held before E1 that falls at E1. It also stops
fab_clk with the request in the first stage alone at five marker
positions, raises a second COMMIT during such a stop with the restart
swept over its launch, stops with the request in request_sync alone and
in both stages, and fails a run where read_page takes the target less
than two fab_clk edges after the core loads it. Four runs with different
fab_clk phases, of about 206 flips and 168,000 map words each, gave the
same outcome, with errors only at the restart of C8. Six broken copies of
the RTL failed it: the five of section 9.1 and the flip decided on
request_sync alone. The comparison testbench now also allows a flip one
multiframe later than the metal revision's for a request synchronized at
E0. It found no other difference at four phases, and it failed on the
echo without flip_due and on the flip decided on request_sync alone. The
compact side of the port comparison was run on the final RTL against the
project's metal runs, scan shift was simulated on the routed netlist of
run C6, and the synchronizer model runs are those of make
compact-sync-model on the final RTL.

The cases are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| C29  | Disposition of C22. fab_clk stopped with | none     | Fixed by the final patch. No flip        | compact-ports, through its     |
|      | the request in the synchronizer's first  |          | followed the restart in any of the five  | reset_sweep run. The stop      |
|      | stage alone, FLIP_TIMEOUT completed with |          | stops of each of four runs, and no error | itself, none (C39).            |
|      | fab_clk stopped and an add written to    |          | was raised, where the revision flipped   |                                |
|      | the target. The first edge after the     |          | after the core's read with the first     |                                |
|      | restart is E1, E0, E-1 or E-2, and once  |          | restart edge at E0. The comparison       |                                |
|      | E0 with fab_rst_n asserted at the        |          | testbench agreed at each phase. The      |                                |
|      | restart. That edge loads request_sync    |          | derivative now behaves as the metal      |                                |
|      | from the stale stage while request_armed |          | revision here, and case (a) of section   |                                |
|      | loads 0, and request_sync is 0 again     |          | 16.3 states it, which meets the text     |                                |
|      | after the second edge, so request_held   |          | finding of C22. The restart rule of the  |                                |
|      | never rises.                             |          | Isaba-XCS Interface Specification,       |                                |
|      |                                          |          | section 12.4, is then not needed by the  |                                |
|      |                                          |          | derivative for this stop. A copy that    |                                |
|      |                                          |          | decides on request_sync alone flips in   |                                |
|      |                                          |          | the stop and also fails the reset_sweep  |                                |
|      |                                          |          | run of the port comparison at fab edge   |                                |
|      |                                          |          | 6626, where a core reset leaves the      |                                |
|      |                                          |          | request synchronized at one edge alone.  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C30  | Flip against the marker, case (a) of     | none     | No finding. In the sweep of C1, in each  | compact-ports for the flips at |
|      | section 16.3, in place of C19. flip_next |          | of four runs, 4 or 5 requests            | the metal revision's edge.     |
|      | takes request_held as it stands after    |          | synchronized at E0, 6 at E1 and 5 or 6   | Case (a) itself, none, since   |
|      | E0, so a request synchronized at E-1 or  |          | after E1 waited, while 5 or 6            | none of the compared runs      |
|      | earlier flips at E2, and one             |          | synchronized at E-1 and 31 or 32 earlier | synchronizes a request at E0   |
|      | synchronized at E0 waits one multiframe, |          | flipped at their marker. In the          | and the list of allowed        |
|      | where the metal revision flips at E2.    |          | comparison testbench, of 129 raises a    | differences has no row for it. |
|      |                                          |          | phase, 101 to 104 flipped at the same    |                                |
|      |                                          |          | edge in both revisions and 25 to 28      |                                |
|      |                                          |          | flipped one multiframe later in the      |                                |
|      |                                          |          | derivative, each synchronized at E0,     |                                |
|      |                                          |          | with its core reading the outcome later. |                                |
|      |                                          |          | Every map word and change of fab_page    |                                |
|      |                                          |          | matched the committed page.              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C31  | Fabric and core resets of four cycles at | none     | No finding. The outcomes of C2 and C20   | compact-ports (reset_sweep and |
|      | the eleven points of C2 and C20, in both |          | held in each of four runs, and no port B | reset_phase runs),             |
|      | directions. A core reset after E-1       |          | pin moved between edges. In the          | compact-read-enable for the    |
|      | leaves request_sync and request_armed    |          | comparison testbench, of 780 core resets | pins                           |
|      | both 1 before E1, so the flip is decided |          | a phase, 360 to 365 flipped at the same  |                                |
|      | at E1 and taken at E2 with               |          | edge in both revisions, 318 or 319 in    |                                |
|      | target_launch.                           |          | neither, and 97 to 102 in the derivative |                                |
|      |                                          |          | alone, each after request_sync fell at   |                                |
|      |                                          |          | E1.                                      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C32  | Windows at E1 and E2 (C23 and C24).      | none     | No finding. Each run hit the case 13     | none. make compact-sync-model  |
|      | Watchdog withdrawal at E1, 12 a mode,    |          | times, and the held stages gave 9        | resolves late at random, but   |
|      | with the first stage of due_sync, of the |          | windows a run (4, 2 and 3 by mode), all  | no check counts the windows.   |
|      | acknowledge's synchronizer, or both held |          | in COMMIT_WITHDRAW, whose quiet count    |                                |
|      | one core cycle.                          |          | restarted at the next busy cycle. Each   |                                |
|      |                                          |          | COMMIT completed FLIP_TIMEOUT naming the |                                |
|      |                                          |          | page that the fabric held, and no flip   |                                |
|      |                                          |          | followed the core's read. request_armed  |                                |
|      |                                          |          | does not reach the echo, so the windows  |                                |
|      |                                          |          | are those of the revision.               |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C33  | Withdrawal at E1 (C25). The watchdog or  | none     | No finding. After the watchdog the core  | compact-ports, whose list      |
|      | a core reset makes request_sync fall at  |          | read the target as active and completed  | allows it in the flip,         |
|      | E1 after request_held was set before it, |          | FLIP_TIMEOUT naming it about 2.0 us      | reset_sweep and reset_phase    |
|      | so the flip is taken at E2 with a        |          | after E1, in 2 or 3 cases a run with     | runs                           |
|      | one-cycle acknowledge and the metal      |          | fab_clk running and 13 with the held     |                                |
|      | revision does not flip.                  |          | stages. In the comparison testbench 23   |                                |
|      |                                          |          | or 24 withdrawals and 97 to 102 core     |                                |
|      |                                          |          | resets a phase separated the revisions   |                                |
|      |                                          |          | in this way. The port comparison on the  |                                |
|      |                                          |          | final RTL passed all 26 comparisons, and |                                |
|      |                                          |          | its only differences are this case in    |                                |
|      |                                          |          | the flip, reset_sweep and reset_phase    |                                |
|      |                                          |          | runs at fab edges 16290, 7017 and 3200.  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C34  | fab_clk stopped for 5 us between E1 and  | none     | No finding. Each run made the stop 2 or  | compact-flip-stop and          |
|      | E2 (C26), with the flip due and the      |          | 3 times after the watchdog and once      | compact-flip-stop-fault        |
|      | request withdrawn at E1 by the watchdog  |          | after the core reset. The core stayed in |                                |
|      | or by a core reset 3 ns before E0.       |          | COMMIT_WITHDRAW or RESET_WAIT through    |                                |
|      | due_sync alone holds the echo high.      |          | each stop, the flip was taken at E2      |                                |
|      |                                          |          | after the restart, and the core          |                                |
|      |                                          |          | completed FLIP_TIMEOUT naming the target |                                |
|      |                                          |          | or took the other page as standby. In    |                                |
|      |                                          |          | the comparison testbench the             |                                |
|      |                                          |          | derivative's core waited 400 cycles with |                                |
|      |                                          |          | the echo high in four stops a phase.     |                                |
|      |                                          |          | compact-flip-stop passes on the final    |                                |
|      |                                          |          | RTL, and its fault run with the echo     |                                |
|      |                                          |          | from request_sync fails with 6 faults.   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C35  | Stops of 6 us with the request in        | none     | No finding. The echo stayed high and the | compact-flip-stop for a stop   |
|      | request_sync alone or in both            |          | core stayed in COMMIT_WITHDRAW through   | after E1 with the request      |
|      | request_sync and request_armed, a        |          | each stop. With request_sync alone and   | held. The others, none.        |
|      | watchdog of 250 cycles, and the marker   |          | the first restart edge at E1 the fabric  |                                |
|      | far away, on the first restart edge as   |          | did not flip, where the metal revision   |                                |
|      | E1, or with that edge as E0. In place of |          | flips at E2, which is case (a). With     |                                |
|      | C21.                                     |          | both stages it flipped at E2. With the   |                                |
|      |                                          |          | first restart edge at E0 both flipped as |                                |
|      |                                          |          | in case (b). Each COMMIT completed       |                                |
|      |                                          |          | FLIP_TIMEOUT naming the page that the    |                                |
|      |                                          |          | fabric then held.                        |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C36  | A second COMMIT during a stop of C29,    | none     | No finding. A flip needs request_held,   | none                           |
|      | once long before the restart and six     |          | and so the new request at the first      |                                |
|      | times with fab_clk restarted 0.5 to 8.0  |          | restart edge or later. read_page         |                                |
|      | ns after the core raises flip_request.   |          | therefore took the target at least two   |                                |
|      | The first stage still holds the first    |          | fab_clk edges after each load, at each   |                                |
|      | request, so the first edge loads         |          | of about 210 edges a run at which it     |                                |
|      | request_sync from it, while the core,    |          | took the target, and the second COMMIT   |                                |
|      | not yet seeing that echo, launches the   |          | completed OK naming its target one       |                                |
|      | new request and loads the target again.  |          | multiframe later. The stale request_sync |                                |
|      |                                          |          | gave an echo of one or two core cycles,  |                                |
|      |                                          |          | seen in IDLE or as an idle window in     |                                |
|      |                                          |          | COMMIT_FLIP, where it only sets          |                                |
|      |                                          |          | idle_seen. The copy that decides on      |                                |
|      |                                          |          | request_sync alone took the target 6.1   |                                |
|      |                                          |          | to 13.6 ns after the load, one edge      |                                |
|      |                                          |          | after the restart, though with the same  |                                |
|      |                                          |          | page, because the first COMMIT had left  |                                |
|      |                                          |          | the standby page unchanged.              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C37  | FLIP_TIMEOUT completions of make         | none     | No finding. All 87 runs passed. Their    | make compact-sync-model, 87    |
|      | compact-sync-model on the final RTL, 87  |          | 197 FLIP_TIMEOUT completions lie 16 to   | runs                           |
|      | runs with 14 synchronizers.              |          | 25 cycles past the limit, 14 at 16 with  |                                |
|      | request_armed is outside the echo, so a  |          | fab_clk stopped and 183 from 20 to 25    |                                |
|      | withdrawal returns to the core as in the |          | with fab_mfp withheld, 6 of them at 25.  |                                |
|      | revision.                                |          | The bench allows 14 to 25, and the       |                                |
|      |                                          |          | timeout_cycle check failed none of its   |                                |
|      |                                          |          | 211 firings. The metal revision's runs   |                                |
|      |                                          |          | give the same spread, with 4 at 25.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C38  | Power-up and the fab_mfp path (C9 and    | none     | No finding. Both registers were 0 after  | make compact-reset-x for C9,   |
|      | C14) with request_held restored. At the  |          | the first fab_clk edge in each of four   | the sign-off command's timing  |
|      | first fab_clk edge in reset              |          | runs. The fab_mfp path was not timed     | check for C14                  |
|      | request_armed is 0, so flip_next is 0    |          | again in this review.                    |                                |
|      | and read_page and page_read load 0.      |          |                                          |                                |
|      | fab_mfp reaches flip_due through an AND  |          |                                          |                                |
|      | with request_sync, request_armed and not |          |                                          |                                |
|      | ack_next, as in the draft.               |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C39  | compact-flip-stop on a copy of the final | low      | Finding. The check passes the copy with  | none                           |
|      | RTL that decides the flip on             |          | 18 cases, 12 triggers and no fault,      |                                |
|      | request_sync alone, the rule of the      |          | because none of its stops leaves the     |                                |
|      | revision.                                |          | request in the first stage alone. Of the |                                |
|      |                                          |          | project's checks only the reset_sweep    |                                |
|      |                                          |          | run of the port comparison fails on it,  |                                |
|      |                                          |          | through a core reset, and no project run |                                |
|      |                                          |          | makes case (a), which the same copy      |                                |
|      |                                          |          | removes. The stopped-clock flip check is |                                |
|      |                                          |          | to add a stop with the request in the    |                                |
|      |                                          |          | first stage alone and fab_mfp on the     |                                |
|      |                                          |          | first restart edges, with that copy as a |                                |
|      |                                          |          | second fault run.                        |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C40  | Scan shift of C10 on the routed netlist  | none     | No new finding. Port A of u_page_0 wrote | none, as C10                   |
|      | of run C6, which holds request_armed and |          | 675 words of page 0 and 680 of page 1,   |                                |
|      | u_due_sync, over 3,000 shift cycles of   |          | and port B read 711 and 766, so C10      |                                |
|      | random chain data.                       |          | stands as written.                       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

One case of the final patch is a finding. C39 is low and concerns the
stopped-clock flip check, which does not yet stop fab_clk with the request
in the first stage alone. C29 closes C22 in the RTL, since the derivative
no longer flips after such a stop, as the metal revision does not. The
other ten rows raised no finding. C29 to C38 and C40 take the place of C19
to C28 for the final RTL. The testbenches of this section are outside the
project, so the rows whose column gives none have no run of the project.

10 Compact metal revision
=========================

The compact metal revision of the Isaba-XCS Specification, section 17,
gives the block an ID code of its own, holds the page rewrite after a
fabric reset until the fabric side has shown a fab_clk edge, and switches
port A of the page macros to its tied-off BIST inputs in scan shift, all
from the compact derivative's spares on Via1 to Metal3. It was reviewed
from section 17 and the sections that it cites, the fifth RTL patch, the
metal change script and its finishing stage, and the first routed layout
(run CM1), against the kit's model of the 512x32 macro. The batch, stop
and reset cases were simulated on both RTLs with the kit's models, and
the timing, fanout, antenna and DEF figures were read from the layout.

The first plan held the page-valid fall itself while fab_down was high.
Its review found two serious faults, CM1 and CM12, both fixed before the
release: the fall is now flagged as the derivative flags it and only the
start of the rewrite waits, and the layout was built again with every
loaded net inside the fanout limit. The revised plan was reviewed again in
section 10.1. The cases of the first review are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| CM1  | Page 1 active, a batch of four ADDs on   | serious  | Finding. In all six cases from page 1    | compact-metal-batch-reset on   |
|      | the command link, and a fabric reset of  |          | the COMMIT named page 0, the flip left   | the RTL and the routed         |
|      | 12, 16 or 40 fab_clk cycles asserted up  |          | fab_page at 0 and the switches' active   | netlist, resets of 4 to 400    |
|      | to three commands before the batch's     |          | page lacked the commands accepted after  | cycles and a stopped fab_clk,  |
|      | last one, fab_clk running. First plan,   |          | the reset. C6 passed the same cases at   | with the held-fall copy as its |
|      | in which the page-valid fall itself was  |          | 40 and 400 cycles. The rewrite was       | fault run; the bench's         |
|      | held while fab_down was high.            |          | flagged only once fab_down fell, so the  | batch_fab_reset run            |
|      |                                          |          | check four cycles after the last command |                                |
|      |                                          |          | (Isaba-XCS Interface Specification,      |                                |
|      |                                          |          | section 12.2) missed a reset that was    |                                |
|      |                                          |          | still asserted. Fixed in the fifth       |                                |
|      |                                          |          | patch: the fall is flagged as C6 flags   |                                |
|      |                                          |          | it, and only the start of the rewrite    |                                |
|      |                                          |          | waits for fab_down to fall, with the     |                                |
|      |                                          |          | state held in IDLE or COMMIT_DRAIN       |                                |
|      |                                          |          | meanwhile (section 17.3).                |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM2  | Row C8: fabric reset with fab_clk        | none     | No finding. C6 gave 21 meetings, 3 of    | compact-metal-meeting on the   |
|      | stopped, page 1 active and read, no      |          | them on one edge, and CM none: no page 1 | RTL and the routed netlists    |
|      | COMMIT. fab_clk restarts in quarter core |          | write while the clock was stopped. Only  |                                |
|      | periods from one core period before to   |          | the first restart edge reads with the    |                                |
|      | one after the edge that writes the held  |          | held inputs, and the edges under reset   |                                |
|      | slot.                                    |          | load page_read with 0 before fab_live    |                                |
|      |                                          |          | rises.                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM3  | Fabric reset with fab_clk running,       | none     | No finding. Each edge under reset loads  | bench reset_phase, resets and  |
|      | asserted before E0, between E0 and E1,   |          | page_read with 0, so the hold only       | flip runs                      |
|      | between E1 and E2 and after E2 of a flip |          | delays the rewrite, and the flip         |                                |
|      | to page 1, page 0 active.                |          | outcomes are C6's. Worked on the first   |                                |
|      |                                          |          | plan and reworked on the revised patch   |                                |
|      |                                          |          | in CM17 onward.                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM4  | A flip to page 1 due between E1 and E2   | low      | Finding. Three meetings on one edge in   | review run only                |
|      | when fab_clk stops, a fabric reset while |          | both revisions. The standby page after   |                                |
|      | it is stopped, FLIP_TIMEOUT expiring,    |          | the COMMIT is the target, which port B   |                                |
|      | then a DELETE that writes the held slot  |          | holds, and the hold does not act because |                                |
|      | on the restart edge.                     |          | page-valid was not set. The sequence was |                                |
|      |                                          |          | missing from section 17.3. Listed there  |                                |
|      |                                          |          | and in the Interface Specification,      |                                |
|      |                                          |          | section 12.4, with its condition, a stop |                                |
|      |                                          |          | longer than FLIP_TIMEOUT.                |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM5  | The residual sequences of section 17.3:  | low      | Finding. Both are described correctly,   | review run only                |
|      | a COMMIT that times out after a fabric   |          | but the exposure is not limited to the   |                                |
|      | reset with page 1 active, and a core     |          | 259 cycles of the rewrite: after it the  |                                |
|      | reset after such a reset.                |          | standby page is the one that port B      |                                |
|      |                                          |          | holds, so every later write of the held  |                                |
|      |                                          |          | slot can meet the restart. Section 17.3  |                                |
|      |                                          |          | and the Interface Specification, section |                                |
|      |                                          |          | 12.4, now give the exposure until        |                                |
|      |                                          |          | fab_clk restarts.                        |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM6  | fab_clk stopped for good after a fabric  | none     | No finding on the first plan, in which   | review run only                |
|      | reset, page 1 active. ADDs, DELETEs,     |          | every request ended. The revised patch   |                                |
|      | then two COMMITs.                        |          | holds the rewrite and with it every      |                                |
|      |                                          |          | queued request after a page-valid fall   |                                |
|      |                                          |          | until fab_clk runs, which section 17.3   |                                |
|      |                                          |          | now states as a departure from C6 (see   |                                |
|      |                                          |          | CM22).                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM7  | Core reset during the hold, with fab_clk | none     | No finding. The reset clears             | reasoned only                  |
|      | running and with it stopped.             |          | rewrite_pending and the synchronizer, so |                                |
|      |                                          |          | no hold remains. With fab_clk stopped,   |                                |
|      |                                          |          | the initialization then writes page 1,   |                                |
|      |                                          |          | the third sequence of section 17.3.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM8  | Wait figure after a 4-cycle fabric reset | low      | Finding in the text. The simulated wait  | review run only                |
|      | at 24 phases across a fab_clk period.    |          | was 78 to 86 ns, but the formula of      |                                |
|      |                                          |          | section 17.3 gave 112 to 119 ns. The     |                                |
|      |                                          |          | formula is restated as the reset's       |                                |
|      |                                          |          | length plus two or three fab_clk cycles  |                                |
|      |                                          |          | within one core cycle.                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM9  | Crossing of fab_live into u_live_sync,   | none     | No finding. fab_live and page_valid take | sign-off crossings and slack   |
|      | and the skew between u_valid_sync and    |          | RESET_B from one net. The crossing's     | checks                         |
|      | u_live_sync.                             |          | bound of 7.2 ns is met with 6.13 ns to   |                                |
|      |                                          |          | spare at slow, and hold between the      |                                |
|      |                                          |          | stages is 0.08 ns at fast. With fab_down |                                |
|      |                                          |          | one edge early or late the rewrite is    |                                |
|      |                                          |          | still held.                              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM10 | Scan shift entered and left with         | low      | Finding in the documents. In shift port  | compact-metal-scan-write on    |
|      | core_clk high and low, each strobe at 0  |          | A neither writes nor reads, as the kit's | the routed netlists            |
|      | and 1, then capture.                     |          | model selects the BIST clock. Leaving    |                                |
|      |                                          |          | shift with core_clk high gives A_CLK a   |                                |
|      |                                          |          | rising edge, and a capture edge writes   |                                |
|      |                                          |          | where the strobe register holds 1. Both  |                                |
|      |                                          |          | rules stood only in section 17.4. They   |                                |
|      |                                          |          | are now in the Interface Specification,  |                                |
|      |                                          |          | section 11, and the Integration Notes,   |                                |
|      |                                          |          | section 15.4. No timing check covers     |                                |
|      |                                          |          | scan_en to A_BIST_EN, which has no arc.  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM11 | Spare flip-flops on clock leaves:        | low      | Finding. The leaf's sinks arrive within  | sign-off clocks and slack; own |
|      | fab_live on a fab_clk leaf, the          |          | 23 ps of the old sinks with 0.19 ns      | clock check                    |
|      | synchronizer on a core_clk leaf.         |          | slew, and setup and hold are met. The    |                                |
|      |                                          |          | three flip-flops are on no scan chain,   |                                |
|      |                                          |          | since no spare is a scan flip-flop. The  |                                |
|      |                                          |          | coverage loss is listed, and the         |                                |
|      |                                          |          | patterns are to be generated on CM's     |                                |
|      |                                          |          | netlist.                                 |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM12 | Routed CM netlist against the fanout     | serious  | Finding. The first layout had three nets | sign-off electrical check on   |
|      | limit of 8, and against the script in    |          | over the limit, at 10, 9 and 9, and the  | the final layout               |
|      | eco/.                                    |          | script had changed after it was written. |                                |
|      |                                          |          | Fixed: every net that takes a load is    |                                |
|      |                                          |          | chosen with room for it, the layout was  |                                |
|      |                                          |          | built again from the script, and section |                                |
|      |                                          |          | 17.5 was rewritten from that build.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM13 | ID read over the ring at index 0 and at  | none     | No finding. The ID term is high only on  | compact-metal-id on the routed |
|      | other indices, at every symbol of read   |          | the loading edge of the command symbol   | netlist; the port comparison's |
|      | and write frames.                        |          | with index 0, so the shifts and the      | case i                         |
|      |                                          |          | other indices are unchanged, and both    |                                |
|      |                                          |          | polarities stay for the next code.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM14 | Antenna of the cut branches and of the   | none     | No finding. Every changed net is one     | finishing stage; sign-off      |
|      | new long wires.                          |          | connected piece, and the cut branches    | antenna check                  |
|      |                                          |          | lose their Via1 with the Metal1 pins     |                                |
|      |                                          |          | unchanged. The worst new Metal2 ratio    |                                |
|      |                                          |          | was 29.8 against 200. The finishing      |                                |
|      |                                          |          | stage now fails on an antenna violation  |                                |
|      |                                          |          | where it only printed the count.         |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM15 | Masks, and Metal2 and Metal3 tracks      | none     | No finding. In the GDS comparison only   | compact-metal-layers           |
|      | along each new connection.               |          | Via1, Metal2, Via2 and Metal3 differ.    |                                |
|      |                                          |          | Two held nets moved on Metal2 and        |                                |
|      |                                          |          | Metal3, and the clock nets that moved    |                                |
|      |                                          |          | from Via3 up are C6's again after the    |                                |
|      |                                          |          | restore.                                 |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM16 | The Interface Specification against CM.  | low      | Finding. Section 9.2 still gave the old  | none                           |
|      |                                          |          | ID fields, and the hold, scan and        |                                |
|      |                                          |          | residual rules were missing. Sections 7, |                                |
|      |                                          |          | 8.1, 9.2, 11 and 12.4 were updated.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

Two cases are serious findings, CM1 and CM12, and both are fixed and
covered by a project run. Six are low: CM4 and CM5 correct the residual
sequences of section 17.3, CM8 its wait formula, CM10 and CM16 the
Interface Specification and the Integration Notes, and CM11 lists the
spare flip-flops' scan coverage. The other eight raised no finding. Rows
whose column gives a review run have no project run of their own.

10.1 Revised hold
-----------------

The revised hold of section 17.3 and its netlist edit were reviewed from
the same sources by a second reviewer, who simulated the RTL and the
routed netlists of runs CM2 and CM5 on the project's tests, the bench and
directed benches of their own, and sampled the routed netlist's logic
cones against the RTL. The cases are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Case worked                              | Severity | Finding and disposition                  | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| CM17 | The netlist edit of run CM2, which moved | serious  | Finding. The state's next value also     | the sign-off command's equiv   |
|      | only the NOR inputs on rewrite_pending's |          | reads rewrite_pending itself, through    | and rtl checks; compact-metal- |
|      | inverse to not rewrite_go and gated the  |          | _17959_, _17964_, _09656_ and _09902_,   | meeting and compact-metal-     |
|      | IDLE clear: a fabric reset of 4 fab_clk  |          | which the edit left alone. In IDLE with  | batch-reset on the routed      |
|      | cycles with fab_clk running, page 1      |          | the rewrite held the netlist moved to    | netlist; the bench's resets,   |
|      | active, the core in IDLE, and a reset    |          | REWRITE while the rewrite start stayed   | flip and batch_fab_reset runs  |
|      | landing in a batch before COMMIT.        |          | low, and waited for ever for its end; in |                                |
|      |                                          |          | COMMIT_DRAIN it moved to COMMIT_SEND     |                                |
|      |                                          |          | without pushing COMMIT. Fixed in the     |                                |
|      |                                          |          | released edit: the state register's      |                                |
|      |                                          |          | shared enable is held in IDLE and in     |                                |
|      |                                          |          | COMMIT_DRAIN while the rewrite is held,  |                                |
|      |                                          |          | and the prewrite term reaches the        |                                |
|      |                                          |          | rewrite start and the register's D logic |                                |
|      |                                          |          | through a MUX2 (section 17.5). On the    |                                |
|      |                                          |          | released netlist every register input    |                                |
|      |                                          |          | whose cone reads rewrite_pending or      |                                |
|      |                                          |          | fab_down matched the RTL in 61,440       |                                |
|      |                                          |          | samples for each state and input value.  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM18 | Row C8's sequence on the revised design: | none     | No finding. With fab_clk stopped the     | compact-metal-meeting          |
|      | fab_clk stopped, page 1 active and read, |          | rewrite is held, so the held slot is not |                                |
|      | fabric reset, no COMMIT; fab_clk         |          | written before the restart. fab_live is  |                                |
|      | restarting one edge before and after the |          | set at the third restart edge at the     |                                |
|      | write of the held slot.                  |          | earliest, and slot S is written at least |                                |
|      |                                          |          | 69 ns after the first. 63 cases on the   |                                |
|      |                                          |          | RTL and the routed netlist gave no       |                                |
|      |                                          |          | meeting; C6's netlist gave 147.          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM19 | Interface Specification, section 12.2,   | none     | No finding. In every case COMMIT named   | compact-metal-batch-reset (4   |
|      | on the revised design: fabric resets of  |          | the page opposite fab_page when the      | to 400 cycles, RTL and         |
|      | 4, 12 and 40 fab_clk cycles at 26 points |          | reset came at least 4 cycles before the  | netlist); bench                |
|      | before and within a batch of three ADDs  |          | check, the flip moved fab_page to it,    | batch_fab_reset                |
|      | and a COMMIT, page 1 and page 0 active,  |          | and COMMIT went onto the link before the |                                |
|      | fab_clk running.                         |          | flip request. The decision boundary is   |                                |
|      |                                          |          | C6's, and the RTL and the routed netlist |                                |
|      |                                          |          | agreed in every case. COMMIT came 16 to  |                                |
|      |                                          |          | 80 cycles later than on C6.              |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM20 | Fabric reset with fab_clk running at     | none     | No finding. The hold acts only in IDLE   | bench flip_fab_reset and flip  |
|      | each edge of a flip, both directions, 4  |          | and COMMIT_DRAIN, and the flip outcomes  | runs on the RTL and the routed |
|      | and 40 cycles.                           |          | are C6's. The rewrite after              | netlist                        |
|      |                                          |          | COMMIT_WITHDRAW is not held, but port B  |                                |
|      |                                          |          | stops reading at the first fab_clk edge  |                                |
|      |                                          |          | of the reset, at least 12 core cycles    |                                |
|      |                                          |          | before that rewrite can start.           |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM21 | Core reset 6 core cycles into a 40-cycle | none     | No finding. The reset clears             | review run only                |
|      | fabric reset, fab_clk running or         |          | rewrite_pending and the synchronizer,    |                                |
|      | stopped.                                 |          | and the initialization writes page 1,    |                                |
|      |                                          |          | the third sequence of section 17.3 when  |                                |
|      |                                          |          | fab_clk is stopped. After the restart    |                                |
|      |                                          |          | the next ADD and COMMIT completed.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM22 | fab_clk stopped for good after a fabric  | none     | No finding. With page-valid set none of  | review run only                |
|      | reset, with and without page-valid set,  |          | 4 queued requests ended in 200,000 core  |                                |
|      | with and without a COMMIT in             |          | cycles, where C6 ends all four; a COMMIT |                                |
|      | COMMIT_FLIP.                             |          | already in COMMIT_FLIP still ends at     |                                |
|      |                                          |          | FLIP_TIMEOUT. With page-valid clear      |                                |
|      |                                          |          | everything ends as on C6. This is the    |                                |
|      |                                          |          | limit that section 17.3 states.          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM23 | Skew between u_valid_sync and            | none     | No finding. fab_live and page_valid are  | reasoned only                  |
|      | u_live_sync.                             |          | reset from one net, fab_down rises at    |                                |
|      |                                          |          | most one edge after the synchronized     |                                |
|      |                                          |          | fall, and rewrite_pending is first read  |                                |
|      |                                          |          | one edge after it is set.                |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| CM24 | Start of the rewrite after a minimum-    | low      | Finding in the text. Section 17.3 and    | review run only                |
|      | length fabric reset with fab_clk         |          | the Interface Specification, section 7,  |                                |
|      | running.                                 |          | gave 78 to 90 ns and left out the 2 to 3 |                                |
|      |                                          |          | core cycles of the core side; 24 phases  |                                |
|      |                                          |          | measured 97.7 to 107.0 ns, and 22 to 29  |                                |
|      |                                          |          | ns for C6. Both sections now give the    |                                |
|      |                                          |          | reset's length plus 2 to 3 fab_clk and 2 |                                |
|      |                                          |          | to 3 core_clk cycles, 92 to 112 ns.      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+


One case of the revision is a serious finding, CM17, on the netlist edit
of run CM2, which the released edit fixes and which the sign-off
command's equivalence check and the project's tests cover. CM24 corrects
the wait figure. The other six raised no finding.

11 Launch hold
==============

The launch hold of the Isaba-XCS Specification, section 18, removes the
reset from the launch registers of ``cfg_sync`` and holds each launch after
a reset of the launching domain, in every delivered revision. The fault,
the choice of fix and the cases that remain are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix or reason for none                   | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| H1   | A reset of one domain alone while the    | serious  | Fixed in the launch hold revisions       | cfg-reset passes; cfg-reset-   |
|      | other domain's synchronizer still shows  |          | (Isaba-XCS Specification, section 18).   | fault fails on the released    |
|      | the request. cfg_sync reset its 133      |          | The launch registers have no reset, and  | cfg_sync (Isaba-XCS            |
|      | launch registers with the request, so    |          | each launch waits after a reset of its   | Verification Plan, section 16) |
|      | the receiver could capture a             |          | domain. The earlier revisions keep the   |                                |
|      | FLIP_TIMEOUT, STATUS or counter word     |          | fault and are no longer delivered.       |                                |
|      | that changed under it, a value that      |          |                                          |                                |
|      | nobody wrote.                            |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H2   | Choice of the fix. Launch registers that | none     | No reset on the launch registers, a      | cfg-reset-fault-wait, the      |
|      | keep their reset change the word when    |          | reset on the request levels, and a wait  | patch without its waits, fails |
|      | the reset is asserted. Launch registers  |          | after a reset of the launching domain:   | on the status crossing         |
|      | without reset and without a wait load on |          | one ring cycle beyond the ring reset's   |                                |
|      | every edge of the reset, since the       |          | release, 32 core cycles beyond the core  |                                |
|      | request and the synchronized acknowledge |          | reset's (section 18.2). No load then     |                                |
|      | are both low then.                       |          | comes while the receiver can still       |                                |
|      |                                          |          | capture.                                 |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H3   | The ring-side wait, timeout_armed, taken | low      | No test sees it. A core capture comes    | reasoned only                  |
|      | out.                                     |          | two or three core cycles after the ring  |                                |
|      |                                          |          | edge that launched the word, so the      |                                |
|      |                                          |          | sweep passes without the wait. It is     |                                |
|      |                                          |          | kept and rests on the argument of        |                                |
|      |                                          |          | section 18.2 alone, and the Verification |                                |
|      |                                          |          | Plan, section 16.4, lists it.            |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H4   | A reset asserted inside the setup and    | low      | Not fixed. Some launch registers may     | no run                         |
|      | hold window of the edge that launches a  |          | take the load and others not, and the    |                                |
|      | word.                                    |          | request's own asynchronous reset can     |                                |
|      |                                          |          | leave a short pulse. Every register      |                                |
|      |                                          |          | reset asynchronously at a clock edge     |                                |
|      |                                          |          | shares this. Stated as a limit in        |                                |
|      |                                          |          | section 18.6.                            |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H5   | ring_clk stopped while the ring's        | low      | Not fixed, since the waits assume a      | no run                         |
|      | synchronizer holds a request from before |          | running ring_clk. Stated as a limit in   |                                |
|      | a core reset, and restarted within the   |          | section 18.6, with ring_rst_n asserted   |                                |
|      | capture window of the core's first load  |          | before the restart as the way to avoid   |                                |
|      | after the wait.                          |          | it.                                      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H6   | The launch hold changes the logic of     | low      | The edit sets stepping bit 1 of the code | the bench's ID read on each    |
|      | every revision at once. Each needs a     |          | of the revision that each replaces, and  | patched RTL with its new code  |
|      | code of its own, and the rule of one     |          | the Isaba-XCS Interface Specification,   |                                |
|      | more stepping for each later revision    |          | section 9.2, states the rule and every   |                                |
|      | gives no codes for eight revisions made  |          | code. FH1 to CH1 share one code, as F1   |                                |
|      | side by side.                            |          | to C6 do.                                |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H7   | The seven flip-flops that the ECO adds   | low      | Kept in release 1.7. Fixed in release    | scan shift check on each       |
|      | are not on a scan chain.                 |          | 1.8, where they are scan flip-flops on   | routed netlist (Verification   |
|      |                                          |          | their domain's chains (runs RH2 to       | Plan, section 17)              |
|      |                                          |          | CMH2).                                   |                                |
|      |                                          |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

One case is a serious finding, H1, fixed in the launch hold revisions and
covered by the reset sweep. H2 records the choice of fix, H3 is a gap in
the tests, H4 and H5 are limits that remain, H6 is a cost of the change,
stated where its row says, and H7, the loss of scan on the new flip-flops,
is fixed in release 1.8.

11.1 Review of the launch hold
------------------------------

The change was reviewed against the requirements, the Specification and
the Interface Specification alone, with the patch. The review worked
resets of either domain at any phase, of the receiving domain, of both
together and back to back, a stopped and restarted ``ring_clk``, both core
clocks, scan mode and the edge counts of the Interface Specification,
section 8.1, by hand and with short simulations of ``cfg_sync``. It
recomputed the margins of the Specification, section 18.2: more than
218.6 ns against 120 ns on the core side at 155.52 MHz (244 ns with the
minimum reset length), and more than 120 ns against 21.8 ns on the ring
side. It found no fault in the patched logic with the clocks running. Its
findings are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix or reason for none                   | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| H8   | Both resets asserted together and        | low      | Fixed in the Interface Specification,    | review simulation: STATUS back |
|      | released together. The ring's first      |          | section 8.1: with ``core_rst_n``         | within 9.24 ring cycles at     |
|      | status transfer waits for the core's     |          | released at the same time, the           | 137.5 MHz and 8.50 at 155.52   |
|      | status launch on its 35th edge, so the   |          | read-only registers read their reset     | MHz over 40 phases             |
|      | read-only registers can read their reset |          | values for at most 11 ring cycles.       |                                |
|      | values for up to 10.5 ring cycles, over  |          |                                          |                                |
|      | the 8 that the ``ring_rst_n`` row gave.  |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H9   | H5 worked through: ``ring_clk`` stops    | low      | Not fixed in this release. The fix would | review simulation: the ring    |
|      | with the ring synchronizer's first stage |          | return the ring synchronizer's two       | took the old word on the same  |
|      | high, a core reset follows, and the ring |          | stages, ORed, through a core-side        | picosecond as the new load     |
|      | restarts so that its capture edge meets  |          | synchronizer that resets to 1, add that  |                                |
|      | the core's first launch after the wait.  |          | echo to ``status_hold`` and shorten the  |                                |
|      | The ring takes the old word in the       |          | count to about 8 cycles, about five      |                                |
|      | launch's window, and the new word is     |          | cells. That would also end the wait's    |                                |
|      | acknowledged but not delivered.          |          | dependence on a 25 MHz ring clock.       |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| H10  | H7 is larger than stated. ``status_wait``| low      | Fixed in release 1.8. The seven          | scan shift check on each       |
|      | is on no chain and loads no known count  |          | flip-flops are scan flip-flops stitched  | routed netlist: every register |
|      | in scan, so combinational patterns can   |          | into their domain's chains (runs RH2 to  | with loads on a chain          |
|      | never make ``status_hold`` low. The load |          | CMH2), so patterns load ``status_wait``  | (Verification Plan, section    |
|      | path of the 101 core-side launch         |          | and reach the hold terms and the load    | 17)                            |
|      | registers is then untestable, about 200  |          | path.                                    |                                |
|      | faults beyond the hold terms.            |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+

H8 is closed in the documents and H10 in release 1.8. H9 remains open,
with the fix given in its row.
