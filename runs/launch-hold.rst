..
   ----------------------------------------------------------------------------
   launch-hold.rst    Launch hold revisions RH1 to CMH1
   ----------------------------------------------------------------------------

=========================================
Runs RH1 to CMH1: launch hold revisions
=========================================

1. Cause
========

``cfg_sync`` reset its launch registers (``timeout_launch`` on the ring
side, ``status_launch``, ``requests_launch``, ``recolors_launch`` and
``timeouts_launch`` on the core side) asynchronously with the launching
domain's reset, in every revision up to release 1.6. A reset of one domain
alone withdrew the request at once, while the receiver's synchronizer still
showed it for up to three receiver cycles, so the receiver could capture a
word that changed under it. In silicon each captured bit takes the old bit,
the new bit or goes metastable. The 7.2 ns bound of the crossings does not
cover a reset's assertion, and the RTL bench, which runs without delays,
never showed it.

The patch ``eco/hold/launch_hold.patch`` leaves the 133 launch registers
without reset and holds each launch after a reset of the launching
domain: one ring cycle beyond the ring reset's release, and 32 core cycles
beyond the core reset's release (the Isaba-XCS Specification, section
18.2). A first version without the waits was rejected by reasoning before
any run: with the request and the synchronized acknowledge both held low
in reset, registers without reset load on every edge of the reset, which
the reset sweep's fault run ``cfg-reset-fault-wait`` confirms.

2. Test
=======

``tb/tb_cfg_reset.sv`` drives ``cfg_sync`` with the domain reset
synchronizers and free-running clocks, sweeps each domain's reset across
the other side's capture edge, and fails on a word that changed within
0.5 ns of a capture edge or while its request was high (the Isaba-XCS
Verification Plan, section 16). The figures below are from the runs of
commit a4effc6, seed 1, at 137.5 and 155.52 MHz.

=================================== ================== ==================== ==========================
Run                                 Captures checked   Failures             Result
=================================== ================== ==================== ==========================
``cfg-reset``, patched cfg_sync     4,538 and 4,526    0 and 0              passes
``cfg-reset-fault``, released       4,317 and 4,320    308 and 309, 265     fails, as it must
                                                       each under a high
                                                       request
``cfg-reset-fault-wait``, no waits  4,317 and 4,320    16 and 16            fails, as it must
mutant, TIMEOUTS launch condition   4,538 and 4,526    10,476 and 11,847    fails, as it must
inverted
mutant, RECOLORS launch with        4,538 and 4,526    8 and 14             fails, as it must
``status_hold`` stuck at 0
=================================== ================== ==================== ==========================

The two mutants are the ones that the sign-off command's mutant check on
RH1 left alive (survivors 93 and 98 of its control draw). The bench of the
sign-off command reads the counters over the ring without resets across
the capture edges, so it cannot tell them apart from the design. They are
planted from ``tests/cfg_reset/`` by ``make cfg-reset-mutants``.

3. Edits and layout
===================

``make hold-<revision>`` applies the edits of ``eco/hold/launch_hold.tcl``
to each revision's routed database, places and routes them with
``eco/fix/edit.tcl``, runs two rounds of ``eco/eco.tcl`` and writes the
renamed layout after the router's and the antenna check
(``eco/hold/finish.tcl``). Every step ran at four threads. MH1 and CMH1 are
M6's and CM's metal changes on SH1 and CH1, by their own scripts. The
figures below are from the revisions' own change check against the layout
that each was made from. 133 of the added and 133 of the removed cells
are the launch registers' renames in place.

======== ============= ======= ======= ======= ===== ============ ============== ==============
Run      Made from     Added   Removed Resized Moved Changed      Nets routed    Largest move
======== ============= ======= ======= ======= ===== ============ ============== ==============
RH1      R11           322     140     25      10    487, 2.16%   308            20.3 um
FH1      F1            296     140     1       0     437, 1.91%   225            20.3 um
GH1      G6            296     136     1       1     433, 1.81%   227            43.7 um
LH1      LP2           297     135     1       1     433, 1.82%   229            32.1 um
SH1      S3            297     135     1       0     433, 1.73%   231            20.9 um
CH1      C6            298     136     1       0     435          233            51.7 um
MH1      SH1           0       0       0       0     0            22 changed     none
CMH1     CH1           0       0       0       0     0            56 changed     none
======== ============= ======= ======= ======= ===== ============ ============== ==============

RH1 starts from the base, which was signed off with 40 ps of hold
uncertainty. Its repair rounds, under the second stepping's 60 ps, resized
25 cells and moved 10 as E6's round did, so RH1 takes E6's place as well.
On CH1 the leaves of ``cfg_sync``'s core registers had room for three of
the six new core flip-flops, and a new leaf buffer beside them takes the
other three. The first try put them on the nearest leaf with room, 650 um
away at the top of the L, which gave them 1.568 ns of insertion delay and
the core clock 0.209 ns of skew against the 0.2 ns target.

The masks of the metal revisions against their starts are given below
(``make hold-metal-layers hold-compact_metal-layers``).

======== ==============================================================
Run      Layers that differ
======== ==============================================================
MH1      8 of 34: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
CMH1     4 of 34: Metal2 (1,419 shapes), Via1 (142), Via2 (408), Metal3
         (349)
======== ==============================================================

4. Proofs and own checks
========================

The edits applied to each routed netlist of RH1 to CH1, with the renames,
are proved equal to the synthesis of that revision's patched RTL by the
equivalence checker, registers paired by name with ``scan_en`` at 0
(``make hold-<revision>-proof``). The base's edited netlist with the core
side's wait taken out is found not equivalent (``make hold-proof-fault``).
MH1 and CMH1 are not proved by this script, since their spare flip-flops
carry names that the pairing does not know. The sign-off command's equiv
and rtl checks prove all eight.

The project's own checks passed on all eight layouts: clock pin slew,
insertion delay, skew and SRAM lead, hold buffer area, utilization and
floorplan, the change check, the scan shift on the routed netlist
(``make hold-<revision>-checks``, ``make hold-<revision>-scan-flush``), the
hand-off views (``make handoff-hold-<revision>``), the reset check on the
patched RTL of each lineage and the synchronizer model runs on it (87
runs each). Their figures stand in the README's table.

5. Sign-off
===========

The sign-off command ran whole on each revision with ``--record``, which
wrote its figures to runs/signoff.csv, one run at a time at 12 cores, on
the layouts that the scripts of commit aa33ffb build. The layouts of RH1,
FH1, GH1, LH1 and SH1 were made before that commit's last change of the
edit script, which only adds choices for when the registers' clock leaves
are full, and were built again with it into another folder: all five DEFs
matched byte for byte. ``--release`` was not run on any of the eight.
signoff/pending is empty, and ``--release`` adds only that nothing be
open, so it would change no verdict. The verdicts and figures are given in the table below.

======== ================================== =========== =========== =========== ============= ===========
Run      Configuration                      Verdict     Setup       Hold        Power         Mutants
======== ================================== =========== =========== =========== ============= ===========
RH1      isaba_xcs_hold.toml                PASS, 30    +0.961 ns   +0.082 ns   34.44 mW      90.0%, 90%
FH1      isaba_xcs_hold_fix.toml            PASS, 30    +0.959 ns   +0.081 ns   34.46 mW      86.7%, 90%
GH1      isaba_xcs_hold_155.toml            PASS, 30    +0.441 ns   +0.089 ns   36.78 mW      86.7%, 90%
LH1      isaba_xcs_hold_lp.toml             PASS, 30    +0.846 ns   +0.082 ns   11.38 mW      86.7%, 85%
SH1      isaba_xcs_hold_spare.toml          PASS, 30    +0.879 ns   +0.100 ns   11.61 mW      86.7%, 85%
MH1      isaba_xcs_hold_metal.toml          PASS, 30    +0.879 ns   +0.100 ns   11.62 mW      86.7%, 85%
CH1      isaba_xcs_hold_compact.toml        PASS, 30    +0.743 ns   +0.086 ns   10.76 mW      86.7%, 85%
CMH1     isaba_xcs_hold_compact_metal.toml  PASS, 30    +0.743 ns   +0.078 ns   10.79 mW      90.0%, 85%
======== ================================== =========== =========== =========== ============= ===========

Each run took 21 to 24 minutes. Every run left the same three survivors
of the all draw as the earlier revisions (bit 30 of REQUESTS, the parity
constant and the engine's plane-a load; on the fixed RTL and after also
the WRITE_LAST write mask), and two control survivors in the patched
launch, survivors 93 and 98 or 99, which section 2's mutant patches plant.
The low-power RTL keeps its third control survivor, the working map's
``read_issued`` held at 1, which only keeps a clock gate open. The bench
gave 35 cycles for the worst request and 608 (RH1) or 627 core cycles for
the COMMIT in every revision. The figures of the project's own checks
stand in the README's table.

6. Not run
==========

* ``make signoff`` as now written, which signs the eight off in three
  lanes, was not run whole on a clean clone. Each of its parts ran on its
  own in this checkout: the layouts, the eight whole sign-offs, the own
  checks, scan shifts, views, proofs, reset checks, model runs, masks, the
  read enable check on the three routed netlists with a page read enable,
  and the 31 checks of the page logic on the earlier revisions' RTL.
* The power in service and the own count of macro accesses were not run on
  the launch hold revisions.
* The synchronizer model runs were not run on RH1's RTL, which keeps R11's
  flip erratum.
* MH1 and CMH1 have no own proof of their edits, since their spare
  flip-flops carry names that the pairing does not know.
