..
   ----------------------------------------------------------------------------
   launch-hold-scan.rst    Launch hold revisions RH2 to CMH2 with full scan
   ----------------------------------------------------------------------------

===========================================================
Runs RH2 to CMH2: launch hold flip-flops on the scan chains
===========================================================

1. Cause
========

The launch hold edit of release 1.7 (runs RH1 to CMH1) added
``u_cfg_sync.timeout_armed`` and ``u_cfg_sync.status_wait[5:0]`` as plain
``sg13g2_dfrbp_1`` flip-flops and stitched none of them, so no revision of
that release had full scan. The scan shift check traced only scan
flip-flops, and so passed. It now lists every register that drives a load
from outside the traced chains and counts the stuck-at faults that no
pattern reaches (the Isaba-XCS Verification Plan, section 17). Run on the
routed netlists of release 1.7 it failed on each, as the table below
gives.

======== ======================================== ========== ==============
Run      Registers with loads on no chain         Registers  Faults out of
                                                             reach
======== ======================================== ========== ==============
RH1      ``timeout_armed``, ``status_wait[5:0]``  7          140
FH1      as RH1                                   7          140
GH1      as RH1                                   7          140
LH1      as RH1                                   7          140
SH1      as RH1                                   7          140
MH1      as RH1, and ``request_armed`` (spare)    8          150
CH1      as RH1                                   7          144
CMH1     as RH1, and ``fab_live`` with both       10         176
         stages of ``u_live_sync`` (spares)
======== ======================================== ========== ==============

Most of the 140 are the count's: its 11 gates feed only ``status_wait``,
so no pattern observes them. The check's figure is a lower bound. The load
path of the 101 core-side launch registers, which ``status_hold`` gates,
is not in it (the Isaba-XCS Design Review, section 11.1, row H10).

2. Fix
======

``eco/hold/launch_hold.tcl`` now creates the seven registers as
``sg13g2_sdfrbpq_1`` scan flip-flops, with the scan enable net of the
request register of their direction, and joins them to that register's
chain just ahead of it: ``timeout_armed`` before ``timeout_request`` on
the ring chain, and ``status_wait[0]`` to ``[5]`` in order before
``status_request`` on a core chain. The cell has no inverted output, so an
inverter each gives the complements of ``timeout_armed`` and
``status_wait[5]`` that the plain cell's Q_N gave. The edit adds 164 cells
(165 on CH2) against 162 (163). The rest of the flow is as in release 1.7:
``eco/fix/edit.tcl`` places and routes the edit, two rounds of
``eco/eco.tcl`` repair hold and transitions, ``eco/hold/finish.tcl``
renames the launch registers, and M6's and CM's metal changes are made
again on SH2 and CH2 for MH2 and CMH2.

A metal-only change can take only the spares that the spares layout
placed, and none is a scan flip-flop, so MH2 and CMH2 keep their spare
flip-flops off the chains. That miss is listed in signoff/pending.

3. Layout and own checks
========================

The layouts were built by ``make signoff`` on a clean clone of commit
7e57a38, one after another at four threads, and their DEFs equal byte for
byte those built in the working checkout. The figures below are from the
revisions' own checks. 133 of the added and 133 of the removed cells are
the launch registers' renames in place.

======== ======= ======= ======= ===== ============ ============ ============
Run      Added   Removed Resized Moved Changed      Nets routed  Largest
                                                    again        move
======== ======= ======= ======= ===== ============ ============ ============
RH2      325     140     25      8     490, 2.14%   309          45.5 um
FH2      300     140     1       0     441, 1.92%   225          45.5 um
GH2      299     136     2       2     437, 1.83%   228          47.3 um
LH2      301     135     2       1     438, 1.84%   229          13.0 um
SH2      301     135     2       0     438, 1.75%   231          23.9 um
CH2      301     136     2       0     439, 1.98%   234          58.4 um
MH2      0       0       0       0     0            22 changed   none
CMH2     0       0       0       0     0            56 changed   none
======== ======= ======= ======= ===== ============ ============ ============

The layout's own timing after the last round, at the slow and fast corners
of the functional mode, is given below against release 1.7's. The largest
moves are ``status_wait[1]`` on RH2, FH2 and GH2 and five cells of the
count on CH2, which the legalizer put over 12 rows away for want of a
nearer site. The timing after the route, below, includes them.

======== ============== ============== ======================================
Run      Setup, slow    Hold, fast     Release 1.7 (setup, hold)
======== ============== ============== ======================================
RH2      +0.760 ns      +0.072 ns      +0.760, +0.072
FH2      +0.761 ns      +0.071 ns      +0.761, +0.071
GH2      +0.230 ns      +0.076 ns      +0.230, +0.076
LH2      +0.630 ns      +0.075 ns      +0.630, +0.075
SH2      +0.650 ns      +0.092 ns      +0.650, +0.092
MH2      +0.650 ns      +0.092 ns      +0.650, +0.092
CH2      +0.577 ns      +0.076 ns      +0.577, +0.076
CMH2     +0.577 ns      +0.076 ns      +0.577, +0.076
======== ============== ============== ======================================

The shift mode's hold at the fast corner equals the functional mode's in
every revision, so the new links of the chains added no hold miss. The
layout's own estimate gives CMH2 four pins of the prewrite term at 0.831 ns
of slew against 0.8, as it gave CMH1 and CM5, and the sign-off command's
electrical check on the extracted layout is the judge (section 4).

The scan shift check passes on RH2 to CH2, with every register with loads
on a chain, and fails on MH2 (1 register, 10 faults) and CMH2 (3, 32) for
their spares alone (the Verification Plan, section 17). Clock slew,
insertion delay, skew and SRAM lead, hold buffer area, utilization and
floorplan, and the change check passed on all eight, and the masks of MH2
and CMH2 differ from SH2's and CH2's only on their metal changes' layers
(8 and 4 of 34). The edits of RH2 to CH2 are proved equal to their patched
synthesis (``make hold-<revision>-proof``).

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
7e57a38 from 13:50 to 16:23, two and a half hours: 19 minutes of layouts
and views, then the eight whole sign-offs one after another at 12 cores
(14 to 19 minutes each), with the own checks in the second lane. The
first attempt, on commit fc25c25, stopped at once in six of the sign-offs
with ``design: there is no file build/hold/base/design.json``, since
nothing in ``make signoff`` made the functional ECOs' patched sources and
synthesis before their proofs did; commit 7e57a38 makes them with each
layout. Every sign-off ended as below.

::

   SIGNOFF PASS isaba_xcs-hold-base: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-grade: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS isaba_xcs-hold-compact-metal: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 1.7's runs are given below. The power moves by
up to 0.01 mW with the scan cells and inverters, and the slacks by up to
2 ps. The mutant scores of GH2, LH2 and SH2 are 90.0% where release 1.7's
runs gave 86.7%, since whether the command proves one of the engine's
mutants equivalent differs between runs. The survivors of RH2's control
draw are release 1.7's, 93 and 98, which the reset sweep's mutant patches
plant.

======== ============ ============ ============ ============== ================
Run      Setup        Hold         Power        Mutants        Release 1.7
                                                               (setup, hold,
                                                               power)
======== ============ ============ ============ ============== ================
RH2      +0.960 ns    +0.082 ns    34.43 mW     90.0%, 90%     +0.961, +0.082,
                                                               34.44
FH2      +0.959 ns    +0.081 ns    34.45 mW     86.7%, 90%     +0.959, +0.081,
                                                               34.46
GH2      +0.441 ns    +0.089 ns    36.77 mW     90.0%, 90%     +0.441, +0.089,
                                                               36.78
LH2      +0.846 ns    +0.082 ns    11.37 mW     90.0%, 85%     +0.846, +0.082,
                                                               11.38
SH2      +0.879 ns    +0.100 ns    11.61 mW     90.0%, 85%     +0.879, +0.100,
                                                               11.61
MH2      +0.879 ns    +0.100 ns    11.61 mW     86.7%, 85%     +0.879, +0.100,
                                                               11.62
CH2      +0.743 ns    +0.086 ns    10.75 mW     90.0%, 85%     +0.743, +0.086,
                                                               10.76
CMH2     +0.743 ns    +0.078 ns    10.78 mW     90.0%, 85%     +0.743, +0.078,
                                                               10.79
======== ============ ============ ============ ============== ================

``make signoff`` ended with an error, as it must while the scan misses of
MH2 and CMH2 stand. Its own checks failed in three places:
``hold-metal-scan-flush`` and ``hold-compact_metal-scan-flush`` on the
spares of signoff/pending, and ``compact-metal-tests``, whose first test
stopped with ``compact-metal-meeting: FAIL, no netlist
build/compact_metal/7_compact_metal.v``. That netlist is CM5's routed
layout, which the working checkout had kept and ``make signoff`` did not
build, so the meeting, scan write, ID and batch reset tests did not run.
Commit 961498f adds that layout to ``make signoff``. In the same clone,
``make compact-metal`` then built it and ``make
hold-own-checks-compact_metal`` ran that revision's checks again: the
meeting, scan write, ID and batch reset tests passed (4, 4, 4, 3 and 2
runs as expected), and the only failure was the scan shift check on the
spares, as before. Every other own check and run passed, and every fault
run failed as it must.

5. Not run
==========

The scan check's simulation has no delays and does not exercise capture.
No automatic test pattern generation was run, so no coverage figure of a
pattern set is given, and the faults out of reach are the check's
structural count. MH2 and CMH2 are not proved by the project's own proof,
as in release 1.7.
