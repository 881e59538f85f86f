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

Bench runs are named by their plusargs name (workload, longest_path, random,
resets, reset_min, flip, backpressure, stale_delete, ring). A run, check or
layout step that is not yet in the repository is marked planned.

2 First review
==============

The findings on the first plan, with their fixes and the tests or runs that
cover them, are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| R1   | A commit counted as a request takes from | high     | The 48-cycle figure covers adds and      | workload (request_cycles,    |
|      | about 270 to 69,000 core cycles, against |          | deletes only, measured at the ports. The | reload_us, commit_cycles)    |
|      | 48. A reload that counts its final flip  |          | reload runs from the first add accepted  | and longest_path, planned    |
|      | takes about 1,528 us, against 1,500 us.  |          | to the last add completed. The commit    |                              |
|      |                                          |          | has its own figure and bound, and the    |                              |
|      |                                          |          | no-progress window is longer than that   |                              |
|      |                                          |          | bound.                                   |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R2   | A lone fab reset with page 1 active      | high     | The flip request carries its target      | resets (fab reset between a  |
|      | restarts the fab side on page 0, and the |          | page, so only the core owns page         | page write and the next      |
|      | next commit toggles it to page 1. An add |          | numbers. The fab side restarts with      | commit), planned             |
|      | that completed OK then never carries     |          | page-valid cleared and an all-zero map.  |                              |
|      | traffic, and a core that follows the     |          | After a core reset the core reads the    |                              |
|      | toggle rewrites the page in service.     |          | synchronized select with the handshake   |                              |
|      |                                          |          | idle.                                    |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R3   | With fab_clk stopped or fab_mfp missing  | high     | On expiry the core withdraws the         | flip (fab_mfp withheld,      |
|      | during a commit, the watchdog only sets  |          | request, waits for the handshake to      | fab_clk stopped), planned    |
|      | a status bit. Every later request waits  |          | return to idle, learns whether the flip  |                              |
|      | behind the commit, the queue fills and   |          | took place, and completes the commit     |                              |
|      | req_ready stays low until a core reset.  |          | with FLIP_TIMEOUT. The completion status |                              |
|      |                                          |          | is widened to 3 bits. The watchdog       |                              |
|      |                                          |          | resets to 2^17 cycles.                   |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R4   | With cmd_ready low, a recoloring add     | high     | The flip request rises only after COMMIT | backpressure (fab_page never |
|      | leaves 18 commands queued and completes. |          | has been accepted, and the time switches | changes while a command of   |
|      | A commit then raises the flip, and the   |          | change page on the change of fab_page,   | the batch is unsent),        |
|      | fabric changes page before the time      |          | so both stages use one boundary.         | planned                      |
|      | switches have the commands. With the     |          |                                          |                              |
|      | link ready, COMMIT and the synchronized  |          |                                          |                              |
|      | request can still fall on two sides of a |          |                                          |                              |
|      | boundary.                                |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R5   | A delete queued behind a recoloring add  | high     | An add's completion reports both slots   | stale_delete, planned        |
|      | names the slot that its connection held  |          | of its swap, and a delete must name the  |                              |
|      | before the add moved it. It returns      |          | slot as it stands after every earlier    |                              |
|      | NOT_FOUND, or in a longer case cuts      |          | request. A mismatch completes with       |                              |
|      | another circuit of the same pair.        |          | NOT_FOUND, as the Isaba-XCS Interface    |                              |
|      |                                          |          | Specification, section 10, states.       |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R6   | In a 1,950 um box with a 975 um notch,   | high     | The bitmaps run side by side across the  | first placed floorplan,      |
|      | the bitmaps side by side need about      |          | top arm, the working map takes the west  | floorplan check in CI,       |
|      | 1,690 um with halos and the working map  |          | end of the lower row and the page-0      | planned                      |
|      | pair 1,141 um, against 975 um.           |          | stack its east end. The box is about     |                              |
|      |                                          |          | 2,000 um wide and its height follows the |                              |
|      |                                          |          | utilization.                             |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R7   | Slot sampled at E1, macros clocked at    | high     | On the fabric clock, page data passes    | fab_map latency assertion in |
|      | E2, data captured at the pins at E3 and  |          | the mux and parity check straight into   | the bench, fabric clock      |
|      | the map register loaded at E4 make the   |          | the map register, in about 8.2 of 12.47  | setup paths in sign-off      |
|      | fabric sample at E5, against the limit   |          | ns, so the fabric samples the word at    | timing, planned              |
|      | of four clocks.                          |          | E4.                                      |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R8   | With cmd_ready low, one 16-step add      | medium   | A request starts only with 18 free       | backpressure (cmd_ready low  |
|      | leaves 18 entries in the 32-entry        |          | entries, so a walk never stalls once it  | across two longest-path      |
|      | command FIFO, and a second one overflows |          | has begun.                               | adds), planned               |
|      | it in mid-walk.                          |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R9   | Two 40 um halos leave no rows in a 60 um | medium   | Channels between facing pin edges are at | global route of the placed   |
|      | channel that about 215 nets cross.       |          | least 120 um. Metal5 straps run          | floorplan, sign-off grid and |
|      | Vertical Metal5 straps would never cross |          | horizontally and TopMetal1 straps        | IR checks, planned           |
|      | the SRAMs' vertical Metal4 supply pins.  |          | vertically. A buffer sits at each SRAM   |                              |
|      |                                          |          | read pin that drives a long wire (64 fF  |                              |
|      |                                          |          | limit).                                  |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R10  | About 4,000 flip-flops of storage give   | medium   | The cells are counted unit by unit at    | first synthesis cell table   |
|      | 16,000 to 20,000 cells, and the whole    |          | the first synthesis, and the depth is    | in runs/, planned            |
|      | depth range of 16 to 48 moves the count  |          | set nearest 30,000. If the count is      |                              |
|      | by about 700, so the depth cannot reach  |          | still short the planned size is          |                              |
|      | 30,000 cells.                            |          | corrected and nothing is added. The      |                              |
|      |                                          |          | outline follows the measured area.       |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R11  | With a = 5 in word 0, b = 70 in word 1   | low      | Write-back takes three cycles, 36 cycles | longest_path (the a = 5, b = |
|      | and a path ending at row 3, the row      |          | in all against 48.                       | 70 case), planned            |
|      | bitmap needs three writes, one more than |          |                                          |                              |
|      | budgeted.                                |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

3 Second review
===============

The cases found on the changed plan, with their fixes and the tests or runs
that cover them, are given in the table below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix                                      | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| S1   | After a flip nothing refreshes the time  | high     | Fixed in the Isaba-XCS Interface         | flip (two commits in a row,  |
|      | switches' new standby page. A second     |          | Specification, section 5.3. Commands     | circuits of the first must   |
|      | commit then makes active a page that     |          | change only the standby page. On each    | survive the second), planned |
|      | lacks the circuits set before the first, |          | change of fab_page the switches copy the |                              |
|      | and those circuits drop.                 |          | new active page into the new standby     |                              |
|      |                                          |          | page and hold cmd_ready low until the    |                              |
|      |                                          |          | copy is done.                            |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S2   | A fab reset with page 1 active puts the  | high     | The core watches the synchronized        | resets and reset_min,        |
|      | fab side on page 0. The next commit      |          | page-valid. On its fall it takes the     | planned                      |
|      | targets page 0, fab_page does not        |          | page opposite the synchronized select as |                              |
|      | change, and the time switches stay on    |          | standby and rewrites it. The switches    |                              |
|      | page 1, opposite the fabric.             |          | change page on the change of fab_page to |                              |
|      |                                          |          | 0.                                       |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S3   | The watchdog withdraws the request, but  | high     | The fab side's synchronized request is   | flip (fab_mfp swept across   |
|      | the fab side still sees it high and      |          | returned to the core. The core waits for | the withdrawal), planned     |
|      | flips at a fab_mfp just after. The core  |          | it and the acknowledge to be low, plus   |                              |
|      | decides too early that no flip took      |          | four cycles, and then decides from the   |                              |
|      | place and writes the page in service.    |          | synchronized select.                     |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S4   | The cycle on which fab_page changes was  | medium   | fab_page is loaded on the same edge as   | boundary assertion in the    |
|      | not tied to the map words, so the fabric |          | the first map word of the new page, E3   | flip and workload runs,      |
|      | and the time switches could change page  |          | of the multiframe slot.                  | planned                      |
|      | one slot early or late.                  |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S5   | An asynchronous reset asserted between   | high     | The macro inputs come from flip-flops    | resets and reset_min (active |
|      | clock edges can change a page macro's    |          | without asynchronous reset, and their    | page read back through       |
|      | enable or address within a cycle and     |          | strobes are cleared synchronously on the | fab_map after each reset),   |
|      | corrupt a word of the page in service.   |          | following edges.                         | planned                      |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S6   | A base clock tree built to the 1.2 ns    | high     | The constraints set set_max_transition   | own clock-slew script in     |
|      | limit cannot be brought to 0.8 ns by an  |          | -clock_path 0.8, the base tree is built  | make signoff, planned        |
|      | ECO that may not touch the tree.         |          | to 0.8 ns at the slow corner, and the    |                              |
|      |                                          |          | project's own clock-slew script fails    |                              |
|      |                                          |          | make signoff where a pin is over.        |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

4 State of coverage
===================

No bench run and no layout run named above exists in the repository yet, so
every row is marked planned. When a run lands, its row names it without the
mark. A run that fails stays listed against its row as a miss until the
cause is fixed.
