.. ----------------------------------------------------------------------------
.. release_notes.rst    Releases 1.8 to 1.0 of the isaba_xcs block
.. ----------------------------------------------------------------------------

==============================
Isaba-XCS Release Notes
==============================

1 Release 1.8
=============

Release 1.8 delivers the eight launch hold revisions of release 1.7 again,
made by runs RH2 to CMH2, with full scan restored where a functional ECO
can restore it. Their logic in function, their ID codes, outlines, pins
and pin order are those of release 1.7, and each replaces the layout of
the same revision in that release. Every figure below comes from one
``make signoff`` run on a clean clone of commit 7e57a38
(runs/launch-hold-scan.rst).

1.1 What changed and why
------------------------

The launch hold edit of release 1.7 added ``timeout_armed`` and
``status_wait[5:0]`` as plain flip-flops on no scan chain, so no revision
had the full scan that the Isaba-XCS Specification, section 9, requires.
Patterns could neither load nor observe them, and since ``status_wait``
never reached its count in scan, the load path of the 101 core-side
launch registers could not be tested either. The edit now makes the seven
registers scan flip-flops and joins each to its domain's chain just ahead
of the request register of its direction, with an inverter for each
complement that the plain cell gave (the Isaba-XCS Specification, section
18.3). The ring chain is one longer and one core chain six longer. The
scan shift check now fails on any register that drives a load from
outside the chains.

The metal revisions MH2 and CMH2 are M6's and CM's metal changes made
again on SH2 and CH2. A metal-only change can take only the spare cells of
the spares layout, none of which is a scan flip-flop, so their spare
flip-flops stay off the chains: ``request_armed`` in MH2 (1 register, 10
stuck-at faults out of reach) and ``fab_live`` and both stages of
``u_live_sync`` in CMH2 (3 registers, 32 faults). These misses stand in
signoff/pending.

For the chip the revisions differ from those of release 1.7 only in their
layouts, their views and their scan chains. Test patterns must be
generated on each revision's netlist of this release.

1.2 Sign-off
------------

``make signoff`` on a clean clone of commit 7e57a38 built every layout from
the RTL and ran the sign-off command whole on each of the eight, one run
at a time, with ``--record``. Each ended with SIGNOFF PASS, 30 checks
passed, with the figures below. The project's own checks passed on all
eight but for the scan misses of MH2 and CMH2, which stand in
signoff/pending, and the compact metal revision's page tests, which that
run could not start for want of CM5's routed netlist. Commit 961498f
builds that layout in ``make signoff``, and the tests then passed in the
same clone.

======== ============ ============ ============ ================ ================ ============
Run      Setup        Hold         Power        Mutants, all     Lines and        Registers
                                                and control      branches         off the
                                                                                  chains
======== ============ ============ ============ ================ ================ ============
RH2      +0.960 ns    +0.082 ns    34.43 mW     90.0%, 90%       99.6%, 98.9%     none
FH2      +0.959 ns    +0.081 ns    34.45 mW     86.7%, 90%       99.8%, 99.2%     none
GH2      +0.441 ns    +0.089 ns    36.77 mW     90.0%, 90%       99.8%, 99.2%     none
LH2      +0.846 ns    +0.082 ns    11.37 mW     90.0%, 85%       99.8%, 98.2%     none
SH2      +0.879 ns    +0.100 ns    11.61 mW     90.0%, 85%       99.8%, 98.2%     none
MH2      +0.879 ns    +0.100 ns    11.61 mW     86.7%, 85%       99.8%, 98.2%     1 spare
CH2      +0.743 ns    +0.086 ns    10.75 mW     90.0%, 85%       99.8%, 98.5%     none
CMH2     +0.743 ns    +0.078 ns    10.78 mW     90.0%, 85%       99.8%, 98.5%     3 spares
======== ============ ============ ============ ================ ================ ============

The six functional ECO revisions are signed off. MH2 and CMH2 have the
sign-off command's verdict but miss full scan, so they are not signed off
in full.

1.3 Open items
--------------

The open items are listed in the README, section 5. The one new in this
release is the full scan miss of MH2 and CMH2. The loss of the launch hold
flip-flops to scan (the Isaba-XCS Design Review, section 11.1, rows H7 and
H10) is closed. A part built from release 1.7's layouts reads the same ID
code as one built from this release's.

2 Release 1.7
=============

Release 1.7 delivers eight launch hold revisions, which replace every
earlier layout: RH1, FH1, GH1, LH1, SH1 and CH1 are functional ECOs on the
routed layouts of R11, F1, G6, LP2, S3 and C6, and MH1 and CMH1 are M6's
and CM's metal changes made again on SH1 and CH1. Each keeps the outline,
pins, pin order and clocks of the revision that it replaces. Every figure
below comes from runs RH1 to CMH1 (runs/launch-hold.rst).

2.1 What changed and why
------------------------

``cfg_sync`` carries FLIP_TIMEOUT from the ring to the core, and STATUS
with the three counters from the core to the ring, each by a four-phase
handshake with the word held in launch registers. In every earlier
revision those registers were reset asynchronously with the launching
domain's reset. A reset of one domain alone withdrew the request at once
while the receiver's synchronizer still showed it for up to three receiver
cycles, so the receiver could capture a word that changed under it, a
value that nobody wrote. The launch hold patch leaves the 133 launch
registers without reset, and holds each launch after a reset of the
launching domain for one ring cycle beyond the ring reset's release, or
32 core cycles beyond the core reset's release (the Isaba-XCS
Specification, section 18.2). The ID code's stepping bit 1 is set, so RH1
reads 0x49580102, CMH1 0x49580203 and the other six 0x49580103.

Visible at the ports: after a core reset the ring keeps the old STATUS and
counter words until the status launch on the 35th ``core_clk`` edge after
the release and one transfer, and after a ring reset the FLIP_TIMEOUT
transfer is launched one ring cycle later than before (the Isaba-XCS
Interface Specification, section 8.1).

2.2 Layout
----------

One edit script serves every revision, finding registers and ports by name
(``eco/hold/launch_hold.tcl``). It moves each launch register's reset pin to
a tie cell of its own, adds seven flip-flops on clock leaves with room
under the fanout limit, the hold terms, the count and the ID term, and
removes the reset buffers left without loads. The flip fix's edit script
places and routes the new cells, two rounds of the second stepping's ECO
script repair hold and transitions, and a finishing step renames the launch
registers and requires no router and no antenna violation. The edited
routed netlists are proved equal to the patched RTL's synthesis. On CH1 the
edit adds a clock leaf buffer, since the leaves of ``cfg_sync``'s core
registers had room for only three of its six core flip-flops.

2.3 Sign-off
------------

The sign-off figures of the eight revisions are given in the table below,
from their whole runs with ``--record``. Each ended with SIGNOFF PASS,
30 checks passed.

======== ============ ============ ============ ================ ================
Run      Setup        Hold         Power        Mutants, all     Lines and
                                                and control      branches
======== ============ ============ ============ ================ ================
RH1      +0.961 ns    +0.082 ns    34.44 mW     90.0%, 90%       99.6%, 98.9%
FH1      +0.959 ns    +0.081 ns    34.46 mW     86.7%, 90%       99.8%, 99.2%
GH1      +0.441 ns    +0.089 ns    36.78 mW     86.7%, 90%       99.8%, 99.2%
LH1      +0.846 ns    +0.082 ns    11.38 mW     86.7%, 85%       99.8%, 98.2%
SH1      +0.879 ns    +0.100 ns    11.61 mW     86.7%, 85%       99.8%, 98.2%
MH1      +0.879 ns    +0.100 ns    11.62 mW     86.7%, 85%       99.8%, 98.2%
CH1      +0.743 ns    +0.086 ns    10.76 mW     86.7%, 85%       99.8%, 98.5%
CMH1     +0.743 ns    +0.078 ns    10.79 mW     90.0%, 85%       99.8%, 98.5%
======== ============ ============ ============ ================ ================

2.4 Open items
--------------

The open items are listed in the README, section 5. Those new in this
release are a reset asserted inside a flip-flop's window of the launching
edge, and a ``ring_clk`` stopped across a core reset (the Isaba-XCS Design
Review, section 11.1, rows H4, H5 and H9); the ring side's wait, which no
test sees (H3); the seven new flip-flops on no scan chain and the loss of
the core-side launch path to scan patterns (H7, H10); and two mutants of
the patched launch that survive the sign-off command's bench, which the
reset sweep catches.

3 Release 1.6
=============

Release 1.6 adds the compact metal revision (run CM5), the first metal-only
revision of the compact derivative C6. It is C6's routed layout with a
fifth RTL patch made from C6's spare cells by a change of wires and vias
on Via1, Metal2, Via2 and Metal3 alone, so four masks are new and every
other mask of C6 is reused. It fixes three findings that were open at
C6's release: the block reads an ID code of its own, 0x49580201, the page
rewrite after a fabric reset waits until the fabric side runs again
(the Isaba-XCS Design Review, section 9, row C8), and port A of the page
macros writes nothing in scan shift (row C10). Its outline, pins, pin order
and clocks are C6's. R11, E6, F1, G6, LP2, S3, M6 and C6 are unchanged.

Every figure below comes from runs CM1 to CM5 (runs/compact-metal.rst) and
the run records in runs/.

3.1 What changed and why
------------------------

The ID register's fields are now defined (the Isaba-XCS Specification,
section 17.2): bits 15:8 name the derivative and bits 7:0 the stepping
within it, so every later revision gets a code of its own. Six released
revisions share 0x49580101 and cannot be told apart over the ring. In the
netlist the code changes by an AND of bit 8's next state with the ID
term's inverse and an OR of bit 9's next state with the term, which a
spare NOR2 builds again from nets that keep below Metal4.

After a fabric reset with ``fab_clk`` stopped, C6's read page and read
enable registers, which have no reset, keep the old page until the next
``fab_clk`` edge, and the core's rewrite could write that page at the
restart's first edge. CM flags the page-valid fall as C6 does, so the
check before COMMIT of the Isaba-XCS Interface Specification, section
12.2, is unchanged, but starts the rewrite only once a new register,
``fab_live``, set by the first ``fab_clk`` edge after the reset, has
passed its own synchronizer into the core. Until then the core takes no
request from the queue and sends no COMMIT. With ``fab_clk`` running the
wait is the reset's length plus two or three ``fab_clk`` and two or three
core cycles. If ``fab_clk`` never runs again after such a reset, queued
requests wait for it, where C6 ends them (section 17.3).

In scan shift each page macro's ``A_BIST_EN`` now follows ``scan_en``, so
port A takes its BIST inputs, whose clock and strobes are tied low, and
writes nothing. ``scan_en`` must then change only while ``core_clk`` is
low, and patterns load 0 into the three strobe registers before capture
(Isaba-XCS Interface Specification, section 11).

The plan was reviewed before the layout (the Isaba-XCS Design Review,
section 10). Its first form held the page-valid fall itself while the
fabric side was down, which missed a fabric reset of 12 cycles or more
landing in a batch of commands, and its first layout put three nets over
the fanout limit. Both were fixed before the release and each has a run.

3.2 Layout
----------

The change takes 24 spares from five of C6's 29 groups and changes 56
nets. The router adds each new branch on Metal2 and Metal3, with every net
outside the change held and the changed nets that keep below Metal4 held
to Metal2 and Metal3, and it takes off the branches of the pins that left.
Where a held net is still moved from Via3 up to make way, it takes C6's
wire back from C6's DEF, and the layout is then read into a new database
and checked by the router, which found no violation. In CM5 two clock nets
took their wires back. The GDS comparison with C6 finds 4 of 34 layers
changed, Metal2, Via1, Via2 and Metal3, and Metal1 and every layer from
Via3 up unchanged (``make compact-metal-layers``).

3.3 Sign-off
------------

The revision was signed off by the sign-off command with its own
configuration, ``signoff/isaba_xcs_compact_metal.toml``, which includes
the derivative's locked limits and holds C6's base layers, pins, pin
order, outline, Metal1 and every layer from Via3 up. The whole run with
the release bars on the layout of commit 13c0c22 ended with SIGNOFF PASS,
31 passed. The nets whose Via1 cuts moved are excepted from the Metal1
item, which counts a cut's landing as a Metal1 change, and the GDS
comparison shows the Metal1 mask unchanged. The metal revision M6 is now
held the same way, and its whole run with the release bars ended with
SIGNOFF PASS, 31 passed, in place of the pending item of release 1.5.

The project's own checks passed on CM5: clock pins, insertion, skew and
SRAM lead as C6's, hold buffers 3.26%, the flow checks, the scan flush of
all eight chains, the hand-off views and pin order against C6's, the
reset check, the 87 synchronizer model runs with 15 synchronizers, the
gating, read enable, stopped-clock and parity checks, direct-hold, the
meeting, scan write, ID and batch reset tests and the port comparison with
C6's RTL. Each fault run failed as it must (the Isaba-XCS Verification
Plan, section 15). ``make signoff`` on a clean clone of commit abeaa73,
with the locked limits beside it and an empty home, rebuilt all nine
layouts byte for byte by their DEFs and ended with exit 0 after 175
minutes, with SIGNOFF PASS for all eight signed-off revisions and every
own check passed (runs/release-1.6.rst).

3.4 Figures against the compact derivative
------------------------------------------

The figures of CM5 against C6 are given in the table below.

=================================  ==============  ==============
Figure                             Compact, C6     Compact metal, CM5
=================================  ==============  ==============
Setup slack at slow                +0.744 ns       +0.743 ns
Hold slack, worst corner           +0.086 ns       +0.078 ns
Power in the workload, typical     10.68 mW        10.71 mW
Power in service (analysis)        18.67 mW        18.70 mW
Static IR drop, worst rail         0.279%          0.279%
Wire length                        1,678,346 um    1,682,798 um
Mutants caught (all, control)      86.7%, 95%      90.0%, 95%
Lines and branches covered         99.8%, 98.4%    99.8%, 98.4%
Masks new                          all             Via1, Metal2, Via2, Metal3
ID register                        0x49580101      0x49580201
=================================  ==============  ==============

3.5 Open items
--------------

* After a fabric reset that page-valid showed, queued requests wait until
  ``fab_clk`` runs again, where C6 ends them. Three sequences in which the
  core writes the page that port B still holds while ``fab_clk`` is
  stopped remain as in C6 (the Isaba-XCS Specification, section 17.3).
* In COMMIT_DRAIN the held prewrite starts when the quiet count next
  comes round, up to 15 core cycles after the fabric side is up.
* The three spare flip-flops used are on no scan chain, and the test
  patterns must be generated on the revision's netlist.
* The open items of release 1.5 stand for the revision, except C8 and C10,
  which it closes.

4 Release 1.5
=============

Release 1.5 adds the compact derivative (run C6), the block's function pin
for pin for a smaller die. Both pages of the map are held in three two-port
512x32 macros, where every earlier revision used six of 256 words, and the
block is laid out on a smaller L of 2,000 by 1,504.44 um (3,008,880 um2),
10.8% under the released steppings' 3,371,760 um2. Its pins stand on the
same edges in the same order as the fixed revision's. It runs at 137.5 MHz
and takes 10.68 mW in the workload. The base (R11), the release 1.0
stepping (E6), the fixed revision (F1), the speed grade (G6), the
low-power stepping (LP2), the spares layout (S3) and the metal revision
(M6) are unchanged.

Every figure below comes from runs C1 to C6 (runs/compact.rst) and the run
records in runs/.

4.1 What changed and why
------------------------

The six page macros took 577,600 um2. Three RM_IHPSG13_2P_512x32 macros
hold both pages in 451,950 um2, with the page as address bit 8 on both
ports, and the L sized from the spares layout's cell area and the seven
macros at 52% fits under the specification's die goal of 3,014,000 um2
(the Isaba-XCS Specification, section 16). The RTL change is a fourth
patch on the RTL, ``eco/compact/two_page.patch``, which replaces the page
wrapper, writes the standby page through the top address bit and drops the
fabric side's page mux.

With both pages in one macro, the address bit must name the page that the
map register will select at the edge that reads the multiframe slot, so
the fab side decides the flip one edge ahead and loads the core's target
into a read page register without reset. The echo to the core carries the
due flip through a synchronizer of its own, so that the core never sees
the handshake idle while a flip is due, even with ``fab_clk`` stopped.
Against the metal revision the ports differ in two edge cases: a request
settled exactly at E0 of a multiframe slot waits for the next slot, and a
due flip is taken even if the request's withdrawal reaches the fab side at
E1. ``fab_map`` and ``fab_page`` keep the metal revision's timing at every
other edge, which a cycle-by-cycle comparison of both RTLs on the bench's
runs shows (``make compact-ports``).

The plan was reviewed before the layout (the Isaba-XCS Design Review,
section 9). The draft of the patch took the echo from a third request
stage, which returned every withdrawal one fab cycle later, and 5 of the
87 synchronizer model runs then completed FLIP_TIMEOUT one cycle past the
bench's bound. A first revision fixed that but decided the flip on the
synchronizer's output alone, which the review of that revision showed
could flip after a stopped clock on a request that had reached only the
first stage. The released patch keeps the two-edge hold and the new echo
(sections 9.1 and 9.2).

The floorplan puts the page stack in the left arm against the notch edge,
beside the fabric read unit at the inner corner, and the working map one
pin channel above it (section 16.6). Two overflows at global routing moved
the stack 120 um off the notch edge and opened the working map to a 160 um
gap, and the spares' reach now counts the pins and leaves out cells that
global placement left in a macro's halo. On the smaller die the core
clock's SRAM branch leads the flip-flops by about 0.8 ns, which covers the
macros' write hold, and the derivative's lead target is set to it.

4.2 Sign-off
------------

The derivative was signed off by the sign-off command with its own
configuration, ``signoff/isaba_xcs_compact.toml``, which includes the
locked limits of the derivative. The whole run with the release bars on
commit 29ce69f ended with SIGNOFF PASS, 30 passed, with the die at
3,008,880 um2 against its goal. The project's own checks passed: clock
slew, insertion, skew and SRAM lead, hold cells, utilization, overflow,
the flow checks on the final database, the spares' reach, the scan flush
of all eight chains, the hand-off views and their pin order against the
fixed revision's, and on its RTL the four-state reset check, the 87
synchronizer model runs, the gating check, the direct-hold assertion, the
stopped-clock flip check, the read enable check on the RTL and on the
routed netlist, the port comparison with the metal revision and the
parity test of the new macros, each with its fault run where it has one.
The project's own proof of the placed netlist against the RTL ended
without a verdict, as the low-power stepping's does. ``make signoff`` on a clean
clone of commit 29ce69f, with the locked limits beside it, rebuilt all
eight layouts byte for byte by their DEFs and ended with exit 0 after
155.5 minutes, with SIGNOFF PASS for six revisions, SIGNOFF OPEN for the
metal revision on the item below, and every own check passed
(runs/release-1.5.rst).

The metal revision's configuration now holds Metal1 in its frozen layers.
Its whole run with the release bars then failed that item alone, because
the command counts each Via1 cut of the rerouted nets as a Metal1 change,
while the merged Metal1 mask is unchanged. The item is listed in
``signoff/pending`` as a fault of the command.

4.3 Figures against the spares layout and the metal revision
------------------------------------------------------------

The table below gives the derivative's figures against the spares layout's
and the metal revision's. Sign-off figures are from the whole runs, and the
others from the project's own checks on the same layouts.

======================================= ============== ============== ==============
Figure                                  Spares, S3     Metal, M6      Compact, C6
======================================= ============== ============== ==============
Die area                                3,371,760 um2  3,371,760 um2  3,008,880 um2
SRAM macro area                         799,886 um2    799,886 um2    674,236 um2
Cell area                               501,221 um2    501,221 um2    461,300 um2
Power in the workload, typical          11.56 mW       11.57 mW       10.68 mW
Power in service, analysis run          .              13.71 mW       18.67 mW
Setup slack at slow, func               +0.879 ns      +0.879 ns      +0.744 ns
Hold slack, worst corner and mode       +0.100 ns      +0.100 ns      +0.086 ns
Clock pin slew, any corner and mode     0.364 ns       0.364 ns       0.305 ns
core_clk insertion delay at slow        1.613 ns       1.613 ns       1.532 ns
Skew among flip-flops at slow           0.183 ns       0.183 ns       0.173 ns
Hold cells, share of cell area          5.62%          5.62%          3.26%
Utilization of the L core               52.2%          52.2%          51.1%
Wire length                             2.031 m        2.032 m        1.678 m
Static IR drop, worst rail              0.090%         0.090%         0.279%
DRC, LVS, antenna, router markers       none           none           none
Mutants caught, all and control         86.7%, 95%     86.7%, 95%     86.7%, 95%
Lines and branches covered              99.8%, 98.1%   99.8%, 98.1%   99.8%, 98.4%
======================================= ============== ============== ==============

The power in service is the sign-off command's power check on the bench's
random run from 185 to 375 us, after its first flip, with an analysis
configuration outside the sign-off (``make compact-service-power``). The
derivative's page read enable is high on every fabric clock once a page is
valid, so that check, which appears to count a macro's access at about the
square of its enable's duty, counts the derivative's page reads nearly in
full and the metal revision's two half-time enables at about half. The
difference in service is therefore smaller than the figures show.

4.4 Open items
--------------

The open items of release 1.4 stand for the derivative, except that its
read enable is built in, and these are added.

* The derivative's flip differs from the metal revision's in the two edge
  cases above. No bench run settles a request exactly at E0, and the port
  comparison compares three of its runs only up to their due flip taken on
  a withdrawn request, about three quarters of the bench's core cycles in
  all.
* The stopped-clock flip check has no stop that leaves the request in the
  synchronizer's first stage alone, so it passes a copy that decides the
  flip on the synchronizer's output alone; the port comparison catches
  that copy in one run (the Isaba-XCS Design Review, section 9.2).
* A fabric reset while ``fab_clk`` is stopped, then the core's rewrite of
  the page the fabric had selected, puts both ports of a page macro on one
  address at the restart's first edge, in every revision. The kit states
  no outcome for the write.
* In scan shift port A can write either page, so a scan test must be
  followed by all three resets and a reload.
* The ``fab_clk`` SRAM lead at the fast corner is about 0.14 ns, and hold
  repair buffers the rest of the read address's hold.
* The project's proof of the placed netlist against its RTL ends without
  a verdict. The sign-off command's equiv and rtl checks pass.
* The ID register is the metal revision's, and the derivative's test
  patterns must be generated on its own netlist.
* The sign-off command's power check reads the page macros' enable pins
  as independent signals, as for the earlier revisions.

5 Release 1.4
=============

Release 1.4 adds two revisions of the low-power stepping for the chip's
masks. The spares layout (run S3) is the low-power stepping's RTL laid out
anew with 31 groups of spare cells, the base layers that later fixes reuse.
The metal revision (run M6) is that layout with the low-power stepping's
page read enable fault fixed by a change of wires and vias alone. Both
have the fixed revision's pins, pin order and outline, run at 137.5 MHz and
take 11.56 and 11.57 mW in the workload. The base (R11), the release 1.0
stepping (E6), the fixed revision (F1), the speed grade (G6) and the
low-power stepping (LP2) are unchanged.

Every figure below comes from runs S1 to S3 and M1 to M6
(runs/spare-metal.rst) and the run records in runs/.

5.1 What changed and why
------------------------

A block that goes to masks carries spares, so that its first late fixes
need no new base layers. The spares layout places groups of 20 spare
cells, with their own tie cells, after the first global placement: one
beside each of twelve units, on a 300 um grid over the L, and where a
logic cell lay more than 280 um from every group (the Isaba-XCS
Specification, section 15). They take 1.96% of the cell area, every logic
cell lies within 319.5 um of a spare of each kind, and their inputs,
clock pins included, are tied low.

The low-power stepping's page read enables are combinational from
registers that the fabric reset clears at once, so a fabric reset in a
flip cycle moves a page macro's ``B_MEN`` and ``B_REN`` between fabric
edges (its erratum, Integration Notes section 13.4). A third patch on the
RTL, ``eco/metal/read_enable.patch``, makes each enable a register without
reset that loads the enable of the cycle now ending or, one edge ahead, the
flip condition. The fab side then flips on a request that its synchronizer
has held for one edge. The ECO script ``eco/metal/edit.tcl`` builds the
change from seven spares of the groups beside ``page_flip`` and
``fabric_read``, on the routed spares database, and routes only the 22
changed nets. The revision's masks are Via1 to Metal5. Every base layer,
Metal1 and the top metals are unchanged.

A fresh review of the plan and the draft fix (the Isaba-XCS Design Review,
section 8) found that the draft could still flip after a stopped fabric
clock once the core had seen the handshake idle, and that the spare
flip-flops' clock pins were open. Both were fixed before the released
layouts.

5.2 Sign-off
------------

Each revision was signed off by the sign-off command with its own
configuration, which includes the low-power stepping's locked limits.
``signoff/isaba_xcs_spare.toml`` holds pins, pin order and outline to the
fixed revision's layout, and ``signoff/isaba_xcs_metal.toml`` holds the
base layers, pins, pin order, outline and the top metals' masks to the
spares layout. The whole runs with the release bars ended with SIGNOFF
PASS, 31 passed, for both (the spares layout on the files of commit
41a1eb6, the metal revision on commit a6bd609). The frozen check counted no
cell added, removed, resized or moved in the metal revision. The project's
own checks passed on both: clock slew, insertion, skew and SRAM lead, hold
cells, utilization, overflow, the flow checks on the final database, the
spares' reach, the scan flush of all eight chains, the hand-off views and
their comparison with the fixed and low-power steppings', and the GDS
comparison that lists the changed masks. On the read-enable RTL the
four-state reset check, the 87 synchronizer model runs, the gating check,
the stopped-clock flip check and the read enable check passed, the last
one on the metal revision's netlist too. ``make signoff`` on a clean clone
of commit 1c67c00 rebuilt all seven layouts byte for byte, gave SIGNOFF
PASS for all six revisions and passed every own check but the read enable
check, which a race of its make rule under the parallel lanes stopped.
The rule was fixed in commit 5e938c8, and the failed steps then passed in
the same clone (runs/release-1.4.rst).

5.3 Figures against the low-power stepping
------------------------------------------

The table below gives the figures of both revisions against the low-power
stepping's. Sign-off figures are from the whole runs, and the others from
the project's own checks on the same layouts.

======================================= ============== ============== ==============
Figure                                  Low-power, LP2 Spares, S3     Metal, M6
======================================= ============== ============== ==============
Power in the workload, typical          11.32 mW       11.56 mW       11.57 mW
Power in service, analysis run          13.43 mW       .              13.71 mW
Setup slack at slow, func               +0.846 ns      +0.879 ns      +0.879 ns
Hold slack, worst corner and mode       +0.081 ns      +0.100 ns      +0.100 ns
Clock pin slew, any corner and mode     0.377 ns       0.364 ns       0.364 ns
core_clk insertion delay at slow        1.560 ns       1.613 ns       1.613 ns
Skew among flip-flops at slow           0.167 ns       0.183 ns       0.183 ns
Hold cells, share of cell area          4.98%          5.62%          5.62%
Utilization of the L core               51.6%          52.2%          52.2%
Cell area                               485,405 um2    501,220 um2    501,220 um2
Spare cells and ties                    none           837, 9,843 um2 837, 7 used
Wire length                             1.994 m        2.031 m        2.032 m
Static IR drop, worst rail              0.097%         0.090%         0.090%
DRC, LVS, antenna, router markers       none           none           none
Mutants caught, all and control         86.7%, 95%     86.7%, 95%     86.7%, 95%
Lines and branches covered              99.8%, 98.1%   99.8%, 98.1%   99.8%, 98.1%
======================================= ============== ============== ==============

The power in service is the sign-off command's power check on the bench's
random run from 185 to 375 us, after its first flip, with an analysis
configuration outside the sign-off (``make lp-service-power`` and
``make metal-service-power``).

5.4 Open items
--------------

The open items of release 1.3 stand for both revisions, except the read
enable fault, which the metal revision closes. The items below are added.

* The metal revision changes Metal5 and Via4 as well as Metal2 to Metal4,
  because the router builds each changed net again whole. Keeping Metal5
  would need the new branches spliced into the old wires.
* After the fix the free AND2 of the group beside ``page_flip`` is used,
  and the nearest free AND2 lies 339.4 um from one logic cell, over the
  spares layout's 330 um target.
* The read-enable RTL reads both pages once when a flip request falls at a
  multiframe edge, and a request that its synchronizer settles exactly at
  E1 of a multiframe slot now waits for the next slot.
* No run asserts a fabric reset while ``fab_clk`` is stopped, and the read
  enable check runs without delays.
* The test patterns of the metal revision must be generated again on its
  netlist, since its chains capture the changed logic.
* The sign-off command's power check reads each macro's enable pins as
  independent signals. In the page macros ``B_MEN`` and ``B_REN`` are one
  net, and in the single-port macros the enables never meet, so the
  macros' access energy appears to be counted at about the square of each
  access's duty, and its power figures are likely low. No project check
  measures the difference.

6 Release 1.3
=============

Release 1.3 adds a low-power stepping of the fixed revision at 137.5 MHz to
the revisions of release 1.2. The low-power stepping (run LP2) has the
fixed revision's function, pins, pin order and outline, so it drops into
the chip's floorplan in that revision's place, and it is laid out anew from
its RTL. Its power in the workload is 11.32 mW against the fixed
revision's 34.41 mW, under the specification's 26.0 mW. The base (run R11),
the release 1.0 stepping (run E6), the fixed revision (run F1) and the
speed grade (run G6) are unchanged and still rebuild byte for byte.

Every figure below comes from runs LP0 to LP2 and the run records in runs/.

6.1 What changed and why
------------------------

The fixed revision's instance report (run LP0) put 15.1 mW in the SRAM
macros, 12.2 mW of it in the six page macros, whose read port was enabled
on every fabric clock, so the page that the fabric does not use was read as
often as the other. About 1,300 flip-flops of the SRAM wrappers and the
scheduler ran on the free core clock at about 6 uW each, and the free
core_clk tree took 5.5 mW. The low-power stepping changes the RTL by a
second patch, ``eco/lp/low_power.patch``, applied after the fix's:

* Port B of each page macro reads only for the page that the fabric will
  select, both pages in the one cycle in which a flip can take place, and
  neither before the first flip after a fabric reset. Each enable is held
  over one edge in a register without reset, so that a fabric reset moves
  no macro pin between edges.
* The SRAM wrappers' address, data and mask registers load only with an
  access, and the read capture registers only in the cycle after a read,
  behind 18 clock gates. The scheduler's request, watchdog, completion and
  counter registers run behind four more, on their load enables. Strobes
  stay on the free clock, so that they always clear.

Every clock gate goes through the clock-gate wrapper and passes the clock
while ``scan_en`` is high. The layout adds one measure, from LP1's report:
the tree builder takes the leaf buffers from sg13g2_buf_4 and sg13g2_buf_8
alone, since a leaf of sg13g2_buf_16 took 24 uW for at most eight sinks.
That took the core_clk skew from 0.390 to 0.167 ns and the clock buffers'
power from 3.49 to 3.27 mW. The constraints are the second stepping's, and
no timing exception was added. The bench and its vectors are unchanged.

6.2 Sign-off
------------

The low-power stepping was signed off by the sign-off command with its own
configuration, ``signoff/isaba_xcs_lp.toml``, which includes the locked
limits of the stepping and holds pins, pin order and outline to the fixed
revision's layout. The whole run with the release bars ended with SIGNOFF
PASS, 31 passed (commit 3d6bccb). ``make signoff`` on a clean clone of
commit c7322bd rebuilt every revision, signed off the base, F1, the speed
grade and the stepping (SIGNOFF PASS with 30, 31, 31 and 31 checks), passed
every own check in 126 minutes and gave the same figures and
byte-identical layouts (runs/release-1.3.rst). The project's own checks passed: clock
slew, insertion, skew and SRAM lead at both corners in both modes, hold
cells, utilization, global route overflow, the scan flush of all eight
chains, the four-state reset check, the 87 synchronizer model runs, the
gating check with its fault runs, and the comparison of the abstract and
pin order with the fixed revision's. The project's own proof of the layout
against the low-power RTL ended without a verdict and is left out (section
2.4). The sign-off command's rtl check proves the layout's 4,755 registers,
166 outputs and 2,776 macro inputs equal to that RTL.

6.3 Figures against the fixed revision
--------------------------------------

The table below gives the stepping's figures against the fixed revision's.
Sign-off figures are from the whole runs, and the others from the project's
own checks on the same layouts.

======================================= ==================== ================ ================
Figure                                  Specification        Fixed, F1        Low-power, LP2
======================================= ==================== ================ ================
Power in the workload, typical          26.0 mW              34.41 mW         11.32 mW
SRAM macros                             .                    15.10 mW         1.87 mW
Flip-flops                              .                    11.33 mW         4.77 mW
Clock buffers and gates                 .                    6.37 mW          3.51 mW
Combinational and hold cells            .                    1.61 mW          1.18 mW
Setup slack at slow, func               >= 0                 +0.959 ns        +0.846 ns
Setup TNS                               0                    0                0
Hold slack, worst corner and mode       >= 0                 +0.081 ns        +0.081 ns
Clock pin slew, any corner and mode     0.8 ns               0.327 ns         0.377 ns
core_clk insertion delay at slow        1.8 ns               1.484 ns         1.560 ns
Skew among flip-flops at slow           0.2 ns               0.133 ns         0.167 ns
Hold cells, share of cell area          below 8%             4.50%            4.98%
Utilization of the L core               52%                  51.3%            51.6%
Cell area                               .                    478,459 um2      485,405 um2
Wire length                             .                    2.032 m          1.994 m
Static IR drop, worst rail              3%                   0.077%           0.097%
DRC, LVS, antenna, router markers       none                 none             none
Mutants caught, all and control         85%, 70%             86.7%, 100%      86.7%, 95%
Lines and branches covered              90%, 90%             99.8%, 99.2%     99.8%, 98.1%
======================================= ==================== ================ ================

The power classes are the sign-off command's. The split by unit and clock
branch is in runs/power-lp0.rst and runs/lp-layouts.rst.

6.4 Open items
--------------

The open items of release 1.2 stand, since the stepping has the fixed
revision's function. The items below are added or changed.

* The mutant ``u_map_sel.read_issued`` stuck at 1 survives the bench in the
  control draw. It keeps the working map's capture gate open, which
  changes only power, so no bench can see it. ``make lp-gating`` counts the
  gated clock pulses in the workload and fails on such a fault
  (``make lp-gating-fault``).
* A fabric reset in the one cycle after ``flip_now`` rose can still drop
  the read enable of the page not yet selected between edges (the
  Isaba-XCS Specification, section 14.5). Port B is never written, and the
  read is discarded.
* The workload has no valid page until the reload's flip, so its power
  leaves out the active page's reads, about 6.1 mW by the fixed revision's
  figures.
* The project's own proof of the stepping's layout against its RTL
  (``make lp-equivalence``) ends without a verdict within 1,500 s and is
  not part of ``make signoff``.
* The engine's ``direct`` input is now checked to hold over every engine
  run of every bench run on the fixed and low-power RTL
  (``make direct-hold``), which closes the missing check of release 1.2 on
  the bench's stimulus, though not as a proof.

7 Release 1.2
=============

Release 1.2 adds a speed grade of the fixed revision at 155.52 MHz, the SDH
reference rate, to the revisions of release 1.1. The speed grade (run G6)
has the fixed revision's logic, pins, pin order and outline, so it drops
into the chip's floorplan in that revision's place, and it is laid out anew
from the RTL for the shorter period. The base (run R11), the release 1.0
stepping (run E6) and the fixed revision (run F1) are unchanged and still
rebuild byte for byte.

Every figure below comes from run G6 and the run records in runs/. The speed
grade's whole sign-off ran on commit 13b4bee.

7.1 What changed and why
------------------------

The fixed revision's routed layout, timed at 6.430 ns, misses setup by
56 ps in the project's own timing at two ends of the slot search, with 75
request-link ends within 0.3 ns (run G0). The sign-off command would pass it
with 0.14 ns to spare, but its logic was synthesized for 7.273 ns. The
speed grade is therefore synthesized at 6.430 ns and laid out with the
base's scripts and three changes, each from a path report:

* The working map's 80 SRAM read capture flip-flops are placed at their
  macros' data pins and held there, as the Isaba-XCS Specification,
  section 8.2, intends. Left to the placer, they stood up to 270 um from
  their pins, some on the far side of the macro, and the read words were
  the worst paths at global routing (runs G1 to G3).
* Two leaf buffers of the core_clk tree that reached their 15 flip-flops
  0.15 ns before the rest get one buffer in front of them, in the ECO stage
  on the routed database. They alone took the skew to 0.207 ns against the
  specification's 0.2 ns (runs G3 to G6).
* Two rounds of the second stepping's ECO script finish the layout, with
  setup repair at a 20 ps margin added to the hold and transition repair.

The constraints are the second stepping's files with the core period taken
from ``CORE_PERIOD``. No timing exception was added, and the crossing bound
follows the period down to 6.4 ns. The RTL and the testbench are unchanged.
The sign-off configuration ``signoff/isaba_xcs_155.toml`` includes the
grade's locked limits and holds pins, pin order and outline to the fixed
revision's layout.

7.2 Sign-off
------------

The speed grade was signed off by the sign-off command with its own
configuration and the release bars, as the table below shows. The other
revisions keep their release 1.1 sign-off (section 8.2).

============ ============================== ============================ ==============
Revision     Configuration                  Whole run                    Release bars
============ ============================== ============================ ==============
grade, G6    ``signoff/isaba_xcs_155.toml`` SIGNOFF PASS, 31 passed      PASS, nothing open
============ ============================== ============================ ==============

``make signoff`` on a clean clone of commit 7977dd0 rebuilt the base, the
release 1.0 stepping, the fixed revision and the speed grade from
synthesis. All three sign-offs, the erratum case on the released RTL, the
fix's proofs, the synchronizer model runs, the grade's proof and view
comparison and the project's own checks passed there in 94 minutes, with
the same figures and byte-identical layouts (runs/release-1.2.rst).

7.3 Figures against the specification
-------------------------------------

The speed grade's figures are given in the table below against the fixed
revision's, at each one's own clock. Sign-off figures are from the whole
runs, and the others from the project's own checks on the same layouts.
Power is the workload's, at 155.52 MHz for both.

======================================= ==================== ================ ================
Target                                  Specification        Fixed, F1        Grade, G6
======================================= ==================== ================ ================
Core clock                              as stated            137.5 MHz        155.52 MHz
Setup slack at slow, func               >= 0                 +0.959 ns        +0.441 ns
F1 timed at 6.430 ns (run G0)           >= 0                 +0.142 ns        .
Hold slack, worst corner and mode       >= 0                 +0.081 ns        +0.089 ns
Hold uncertainty                        60 ps                60 ps            60 ps
Transition limit, every net             0.8 ns               met              met
Clock pin slew, any corner and mode     0.8 ns               0.327 ns         0.335 ns
core_clk insertion delay at slow        1.8 ns               1.484 ns         1.512 ns
Skew among flip-flops at slow           0.2 ns               0.133 ns         0.149 ns
Hold cells, share of cell area          below 8%             4.50%            5.13%
Utilization of the L core               52%                  51.3%            51.6%
Cell area                               .                    478,459 um2      487,060 um2
Wire length                             .                    2.032 m          1.998 m
Die area                                3,372,000 um2        3,371,760 um2    3,371,760 um2
Power, workload at 155.52 MHz           .                    37.13 mW         36.72 mW
Static IR drop, worst rail              3%                   0.077%           0.124%
Worst request service                   48 cycles            35 cycles        35 cycles
Reload of 4,032 connections             1,500 us             383.8 us         383.8 us, 339.3 us
                                                                              at 155.52 MHz
DRC, LVS, antenna, router markers       none                 none             none
Mutants caught, all and control         85%, 70%             86.7%, 100%      86.7%, 100%
Lines and branches covered              90%, 90%             99.8%, 99.2%     99.8%, 99.2%
======================================= ==================== ================ ================

The bench's ``reload_us`` converts the reload's core cycles at 137.5 MHz.
The same count takes 339.3 us at 155.52 MHz. The grade's mutant figure is
that of its whole sign-off on commit 13b4bee. A clean-clone
``make signoff`` of commit 6c8b0cb gave 90.0% for the grade, because the
sign-off command proved the WRITE_LAST write-mask mutant equivalent in the
grade's run while it left it a survivor in F1's, on the same RTL (the
Isaba-XCS Verification Plan, section 9).

7.4 Open items
--------------

The open items of release 1.1 (section 8.4) stand for the speed grade too,
since it has the fixed revision's logic. The items below are added.

* The fourth mutant survivor, the engine's write mask in WRITE_LAST, is
  listed with the other three. It is equivalent in the block because the
  engine's ``direct`` input holds over each run, which the Isaba-XCS
  Verification Plan, section 9, reads from the RTL. No run of the project
  checks that property.
* The grade's worst paths are the slot search's search for the first free
  slot, a chain of about thirty AND-OR stages (+0.230 ns in the project's
  timing, +0.456 ns in sign-off's), and the row bitmap's read into its
  capture flip-flops (+0.441 ns in sign-off's). A faster clock needs that
  search rebuilt in the RTL.
* The bench runs at 137.5 MHz except the workload run that gives the
  grade's power.

8 Release 1.1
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

8.1 What changed and why
------------------------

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

8.2 Sign-off
------------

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

8.3 Figures against the specification
-------------------------------------

The specification's targets and the figures of the base and the fixed
revision are given in the table below. Sign-off figures are from the whole
runs of section 8.2, and the others from the project's own checks on the same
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

8.4 Open items
--------------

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

9 Release 1.0
=============

The notes of release 1.0 follow unchanged, apart from their numbering.

9.1 Release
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

9.2 Sign-off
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

9.3 Figures against the specification
-------------------------------------

The specification's targets and the measured figures of both revisions
are given in the table below. Sign-off figures are from the whole runs of
section 9.2, and the others from the project's own checks on the same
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

9.4 Changes since the first signed-off base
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

9.5 Open items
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
