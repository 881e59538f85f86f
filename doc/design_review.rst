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
