.. ----------------------------------------------------------------------------
.. release_notes.rst    Release 1.0 of the isaba_xcs block
.. ----------------------------------------------------------------------------

==============================
Isaba-XCS Release Notes, 1.0
==============================

1 Release
=========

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

2 Sign-off
==========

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

3 Figures against the specification
===================================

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

4 Changes since the first signed-off base
=========================================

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

5 Open items
============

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
