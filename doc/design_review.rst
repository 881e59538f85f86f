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
| S4   | The cycle on which fab_page changes was  | medium   | fab_page is loaded on the same edge as   | flip_boundary assertion in     |
|      | not tied to the map words, so the fabric |          | the first map word of the new page, E3   | every run                      |
|      | and the time switches could change page  |          | of the multiframe slot.                  |                                |
|      | one slot early or late.                  |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| S5   | An asynchronous reset asserted between   | high     | The macro inputs come from flip-flops    | resets and reset_sweep (active |
|      | clock edges can change a page macro's    |          | without asynchronous reset, and their    | page read back through fab_map |
|      | enable or address within a cycle and     |          | strobes are cleared synchronously on the | after each reset)              |
|      | corrupt a word of the page in service.   |          | following edges.                         |                                |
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
