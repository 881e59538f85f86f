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
