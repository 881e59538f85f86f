.. ----------------------------------------------------------------------------
.. release_notes.rst    Releases 1.1 and 1.0 of the isaba_xcs block
.. ----------------------------------------------------------------------------

==============================
Isaba-XCS Release Notes
==============================

1 Release 1.1
=============

Release 1.1 delivers the ``isaba_xcs`` block, the middle-stage slot
scheduler of a 16-port STM-4 VC-12 grooming cross-connect, hardened in IHP
SG13G2 at 137.5 MHz with ten SRAM macros on an L-shaped outline. It adds a
fixed revision of the next stepping to the two revisions of release 1.0. The
base revision (run R11) for the engineering samples is unchanged. The fixed
revision (run F1) is the second stepping of release 1.0 (run E6) with a
functional fix of the page flip, made as an ECO on E6's routed database,
and it replaces E6 for the next stepping. E6 stays buildable by its own
target and configuration.

Every figure below comes from runs R11 and F1 and the run records in runs/.
The fixed revision's whole sign-off ran on commit c50d434.

2 What changed and why
======================

The core of the released RTL returns the page-flip acknowledge, the echo
of the request, the page select and page-valid through four independent
two-stage synchronizers. When page-valid was 0 before a flip, a fabric reset
between E2 and E3 leaves an acknowledge and a page-valid pulse of equal,
short length. A simulation model in which each synchronizer may resolve
each change one cycle late (run SM1) shows the core taking the acknowledge
while missing page-valid, so that the next COMMIT names the page that
``fab_page`` already shows, its flip changes no page, and the time switches
stay on their old page. ``make flip-erratum`` repeats the case on the
released RTL. A review of the fix found a second case, in which a fabric
reset while a COMMIT's batch is being sent also makes the flip change no
page.

In the fixed revision the acknowledge only ends the request. The core reads
the page state once, after the handshake has settled, and before it sends
COMMIT it waits four cycles after the batch's last command and rewrites the
standby page first if page-valid fell. A flip lost to a fabric reset now
completes with FLIP_TIMEOUT. The ID register reads 0x49580101. The
Isaba-XCS Interface Specification, section 12, gives the outcome for a flip
and for a reset of each domain alone, and the Isaba-XCS Integration Notes,
section 9, give the base's errata and the software workaround.

The RTL and bench changes are the patch ``eco/fix/flip_settle.patch``, which
make applies to a copy. The released RTL and the base's layout scripts are
unchanged, and ``make`` still rebuilds R11 and E6 with their figures. The
committed bench was corrected where the model runs showed it stricter than
the specification (runs/sync-model.rst, run SM2), and the base's sign-off
bench passes with it.

3 Sign-off
==========

Each revision was signed off by the sign-off command with its own
configuration, with the release bars (``--release``), which require that
nothing is open, as the table below shows.

============ ============================== ============================ ==============
Revision     Configuration                  Whole run                    Release bars
============ ============================== ============================ ==============
base, R11    ``signoff/isaba_xcs.toml``     SIGNOFF PASS, 30 passed      PASS, nothing open
fixed, F1    ``signoff/isaba_xcs_fix.toml`` SIGNOFF PASS, 31 passed      PASS, nothing open
============ ============================== ============================ ==============

``make signoff`` on a clean clone of commit 80b75fb rebuilt the base, the
release 1.0 stepping and the fixed revision from synthesis, and both
sign-offs, the erratum case on the released RTL, the fix's proofs, the
synchronizer model runs and the project's own checks passed there in 76
minutes, with the same figures and byte-identical layouts
(runs/release-1.1.rst).

4 Figures against the specification
===================================

The specification's targets and the figures of the base and the fixed
revision are given in the table below. Sign-off figures are from the whole
runs of section 3, and the others from the project's own checks on the same
layouts.

======================================= ==================== ================ ================
Target                                  Specification        Base, R11        Fixed, F1
======================================= ==================== ================ ================
Setup slack at slow, func               >= 0 at 137.5 MHz    +0.929 ns        +0.959 ns
Hold slack, worst corner and mode       >= 0                 +0.102 ns        +0.081 ns
Hold uncertainty                        40 ps, 60 ps ECO     40 ps            60 ps
Transition limit on data nets           1.2 ns, 0.8 ns ECO   met              met
Clock pin slew, any corner and mode     0.8 ns               0.326 ns         0.327 ns
core_clk insertion delay at slow        1.8 ns               1.485 ns         1.484 ns
fab_clk, ring_clk insertion at slow     1.2 ns               1.030, 0.825 ns  1.030, 0.825 ns
Skew among flip-flops at slow           0.2 ns               0.134 ns         0.133 ns
Hold cells, share of cell area          below 8%             4.50%            4.50%
Instances changed by the ECO            at most 3%           none             203 of E6's,
                                                                              0.89%
Utilization of the L core               52%                  51.3%            51.3%
Die area                                3,372,000 um2        3,371,760 um2    3,371,760 um2
Static IR drop, worst rail              3%                   0.077%           0.077%
Worst request service                   48 cycles            35 cycles        35 cycles
Reload of 4,032 connections             1,500 us             383.8 us         383.8 us
DRC, LVS, antenna, router markers       none                 none             none
Mutants caught, all and control         85%, 70%             90%, 100%        86.7%, 100%
Lines and branches covered              90%, 90%             99.6%, 98.9%     99.8%, 99.2%
Synchronizer model runs                 every run passes     erratum shown    87 of 87 pass
======================================= ==================== ================ ================

5 Open items
============

The items below are known and not closed. None of them is a check that
failed.

* The base and the ECO revision of release 1.0 keep both flip errata, with
  the workaround of the Isaba-XCS Integration Notes, section 9.
* A flip request caught only in the first stage of the fabric side's
  synchronizer when ``fab_clk`` stops is invisible to the core in every
  revision, so ``fab_clk`` must restart under ``fab_rst_n`` after a stop
  during a COMMIT (the Isaba-XCS Interface Specification, section 12.4).
* The time switches must accept a second ``fab_page`` change while they
  still copy their active page after the first (section 12.4 of the same).
* The synchronizer model delays any change at random, more often than
  silicon, and the 500 ps window that stands for a real aperture is an
  assumption, not a library figure.
* The patch's proof holds ``scan_en`` at 0, and the fixed revision's scan
  shift rests on the scan flush run.
* The items of release 1.0 below stand, except the flip case found by
  reasoning, which is now shown and fixed.

6 Release 1.0
=============

The notes of release 1.0 follow unchanged, apart from their numbering.

6.1 Release
-----------

Release 1.0 delivers the ``isaba_xcs`` block, the middle-stage slot
scheduler of a 16-port STM-4 VC-12 grooming cross-connect, hardened in IHP
SG13G2 at 137.5 MHz with ten SRAM macros on an L-shaped outline. It holds
two routed revisions. The base revision (run R11) is for the engineering
samples, and the ECO revision (run E6) is a timing ECO on the base for the
next stepping, with 60 ps of hold uncertainty and a 0.8 ns transition limit
on every net. Both come from the RTL frozen at commit d61dfac, which is
unchanged in this release.

Every figure below comes from runs R11 and E6. The base's whole sign-off
ran on commit 38556a3 and the ECO's on commit 5947d08, and the later
commits of the release change only documents and run records. The run
records in runs/ give each figure.
The hand-off views of both revisions and how to rebuild them are described
in the Isaba-XCS Integration Notes.

6.2 Sign-off
------------

Each revision was signed off by the sign-off command with its own
configuration, and each ended with SIGNOFF PASS, as the table below shows.
Each was also run with the release bars (``--release``), which require that
nothing is open. ``make signoff`` on a clean clone of commit 5947d08
rebuilt both revisions from synthesis, and both sign-offs and the
project's own checks passed there in 66 minutes with the same figures.

============ ============================== ============================ ==============
Revision     Configuration                  Whole run                    Release bars
============ ============================== ============================ ==============
base, R11    ``signoff/isaba_xcs.toml``     SIGNOFF PASS, 30 passed      PASS, nothing open
ECO, E6      ``signoff/isaba_xcs_eco.toml`` SIGNOFF PASS, 31 passed      PASS, nothing open
============ ============================== ============================ ==============

6.3 Figures against the specification
-------------------------------------

The specification's targets and the measured figures of both revisions
are given in the table below. Sign-off figures are from the whole runs of
section 2, and the others from the project's own checks on the same
layouts.

======================================= ==================== ================ ================
Target                                  Specification        Base, R11        ECO, E6
======================================= ==================== ================ ================
Setup slack at slow, func               >= 0 at 137.5 MHz    +0.929 ns        +0.959 ns
Hold slack, worst corner and mode       >= 0                 +0.102 ns        +0.082 ns
Hold uncertainty                        40 ps, 60 ps ECO     40 ps            60 ps
Transition limit on data nets           1.2 ns, 0.8 ns ECO   met              met
Clock pin slew, any corner and mode     0.8 ns               0.326 ns         0.326 ns
core_clk insertion delay at slow        1.8 ns               1.485 ns         1.484 ns
fab_clk, ring_clk insertion at slow     1.2 ns               1.030, 0.825 ns  1.030, 0.825 ns
Skew among flip-flops at slow           0.2 ns               0.134 ns         0.133 ns
Hold cells, share of cell area          below 8%             4.50%            4.50%
Instances changed by the ECO            at most 3%           none             51, 0.22%
Utilization of the L core               52%                  51.3%            51.3%
Die area                                3,372,000 um2        3,371,760 um2    3,371,760 um2
Static IR drop, worst rail              3%                   0.077%           0.077%
Worst request service                   48 cycles            35 cycles        same RTL
Reload of 4,032 connections             1,500 us             383.8 us         same RTL
DRC, LVS, antenna, router markers       none                 none             none
Mutants caught, all and control         85%, 70%             90%, 100%        same RTL
Lines and branches covered              90%, 90%             99.6%, 98.9%     same RTL
======================================= ==================== ================ ================

The block has about 14,000 cells after synthesis and about 22,900 placed
cells with scan, clock trees and repair, against the 30,000 first planned,
which the specification's sizing allowed for.

6.4 Changes since the first signed-off base
-------------------------------------------

The first signed-off base, run R10, and its ECO, run E5, are replaced by
runs R11 and E6. The changes are given in the table below, and the
Isaba-XCS Design Review, section 4, gives their causes.

============================================= ==============================================
Change                                        Result
============================================= ==============================================
clock trees from a root at each pin and a hub core_clk insertion 1.35 to 1.49 ns at slow,
at the sinks' centre                          against 5.2 to 5.5 ns
SRAM clock pins leading the flip-flops        hold cells 4.5% of cell area, against 7.4%
hold margins by class of endpoint             as above
sign-off's register comparison without any    0 of 4,749 registers differ
exemption
both revisions' SPEF at maximum and minimum   within 3% of sign-off's capacitance
RC, with the LEF's cut resistances
new bench runs: watchdog, real multiframe,    all pass; 11 runs in 16.4 s
reset phase; own parity test, proof of the
engine's surviving mutant
============================================= ==============================================

6.5 Open items
--------------

The items below are known and not closed. None of them is a check that
failed.

* Three mutants survive the sign-off bench: bit 30 of the REQUESTS
  counter, out of reach of simulation; the constant of the field sent on a
  parity failure, which the own parity test catches; and a state bit of
  the engine's plane-a load, which the equivalence checker proves equal to
  the design at the engine's ports.
* A fabric reset between E2 and E3 of a first flip leaves a page-valid
  pulse as short as the acknowledge, which the core's two synchronizers
  could see differently in silicon. It was found by reasoning and not seen
  in a run (the Isaba-XCS Verification Plan, section 10).
* A COMMIT whose request the fabric side has taken waits for ``fab_clk`` to
  run again if that clock stops, as the Isaba-XCS Interface Specification,
  section 7, specifies.
* The hand-off SPEF derives both RC corners from one extraction with the
  nominal rules, by the capacitance alone, and the Liberty models leave out
  path exceptions that name a destination.
* The SRAM inputs remain the largest class of hold-repaired endpoints (821
  of 1,114). A larger SRAM lead would remove most of them.
