.. ----------------------------------------------------------------------------
.. spec.rst    Structure, floorplan and clocking of isaba_xcs
.. ----------------------------------------------------------------------------

============================
Isaba-XCS Specification
============================

1 Design
========

Isaba-XCS is the middle-stage slot scheduler of a 16-port STM-4 VC-12
grooming cross-connect. Its fabric is a time-space-time Clos network with 252
internal slots, and 4,032 VC-12 connections fill it. The block keeps the
Paull matrix of the fabric, places each new connection in a slot that is free
at both its input and its output, and rearranges two slots along an
alternating path when no such slot exists. Every change becomes commands for
the port time switches and a write into the space-stage map, which the
fabric reads on its own clock from one of two pages.

The block is hardened as one flat level, ``isaba_xcs``, in IHP SG13G2 at
137.5 MHz. It contains about 30,000 standard cells and ten SRAM macros in an
L-shaped outline whose lower-right notch is left to the fabric's crossbar
datapath. There is no hardened sub-level, so timing is closed on the flat
layout and flat timing across a hierarchy does not arise.

What is seen at the ports and registers is specified in the Isaba-XCS
Interface Specification and is not repeated here. The limits that the block
is signed off against are called the specification's limits below.

2 Units
=======

The block is built from the units in the table below. Each unit is one
module, and it reaches SRAMs, clock gates and synchronizers only through
wrappers. A code of a state register that names no state, in ``sched_ctrl``
or ``recolor_engine``, leads to IDLE on the next clock edge.

================ =============== ============================================================
Unit             Clock           Function
================ =============== ============================================================
req_queue        core            request FIFO of REQ_QUEUE_DEPTH words, one clock gate per entry
sched_ctrl       core            request sequencing, memory initialization, completion, commit, flip watchdog
slot_search      core            row and column bitmap reads, free-slot priority search
recolor_engine   core            plane load, alternating-path walk, write-back
cmd_gen          core            command words and the 32-entry command FIFO
page_writer      core            standby page writes with parity, standby rewrite
page_flip        core, fab       four-phase flip handshake, fabric-side page select
fabric_read      fab             slot capture, page read, page mux, parity check, map register
ring_node        ring            ring framing and the register file
cfg_sync         ring, core, fab register and status crossing by request and acknowledge
================ =============== ============================================================

The wrappers are listed in the table below.

================ ============================================================
Wrapper          Contents
================ ============================================================
sram_1p_256x64   working map select macro with registered inputs and read capture
sram_1p_256x16   working map valid macro, same scheme
sram_1p_64x64    row or column bitmap macro, same scheme
sram_2p_256x32   page macro, registered write port, read port straight through
clock_gate       one sg13g2_slgcp_1, test enable from ``scan_en``
sync_bit         two-stage synchronizer per bit
reset_sync       reset synchronizer with scan bypass
================ ============================================================

3 Add, delete and commit
========================

3.1 Add
-------

An add follows the rules of the Isaba-XCS Interface Specification, section
3.4. ``slot_search`` reads the four 64-bit words of row i from ``u_row_map``
and the four words of column o from ``u_col_map``, and finds the lowest slot
free in both. If there is one, the working map, both bitmaps and the standby
page are written with bit masks, so no word is read back before it is
written, and two SET commands follow.

If no slot is free in both, ``slot_search`` passes on slot a, the lowest
free in row i, and slot b, the lowest free in column o. ``recolor_engine``
then reads planes a and b from ``u_map_sel`` and ``u_map_vld`` into
flip-flops and builds the row-indexed form of plane b, which gives the
output of every input. Each cycle of the walk makes one step of the path: a
column hop in plane a from an output to its input, a row hop in plane b from
that input to its output, and the swap of the a and b entries at that
output. Every input is visited at most once and its row entry is read before
the step changes it, so the row-indexed plane needs no swap and plane a
needs no row-indexed form. Each step writes one EXCHANGE into the command
FIFO. After the walk, the planes, the changed bitmap bits and the two changed
standby-page words are written back, and the new connection takes slot a
with two SET commands.

3.2 Cycle budget
----------------

The worst case is an add that recolors over a path of 15 steps, the longest
that the Isaba-XCS Interface Specification, section 3.4, allows. Its service
time from the edge that accepts it to the end of its completion cycle, with
``cmd_ready`` high and the queue empty, is given in the table below.

=================================================== ===========
Phase                                               Core cycles
=================================================== ===========
Dequeue                                             1
Decode                                              1
Bitmap reads, capture and search                    8
Plane reads, capture and row-indexed build          5
Walk, 15 steps with one EXCHANGE each               15
Write-back of planes, bitmaps and standby page      3
Engine done and completion cycle                    2
Total                                               35
=================================================== ===========

The bitmap phase covers four reads to each bitmap macro, their read latency
of three cycles (section 4.3) and the search. The plane phase covers two
reads to each working macro, their latency and the row-indexed build.
Write-back takes three cycles because one bitmap macro can need three writes
to different words. When a and b lie in different words, the row bitmap
takes row i at slot a and both bits of the path's last row. The two SET
commands enter the command FIFO in the first two write-back cycles.

The total of 35 cycles is within the specification's 48. The same bound of
48 cycles holds between consecutive completions while the queue is never
empty, so a reload of all 4,032 connections takes at most 4,032 x 48 =
193,536 core cycles. At 7.2727 ns a cycle this is 1.41 ms, within the
specification's 1.5 ms. At 35 cycles a request the worst reload is 141,120
cycles, or 1.03 ms. The commit that follows a reload waits for the
fabric's multiframe boundary, which the block does not control, and it is
measured on its own.

3.3 Command FIFO
----------------

A request starts only when the command FIFO has 18 free entries, which hold
the 15 EXCHANGEs of the longest walk, the two SETs and one more. Once it has
begun, a walk therefore never stalls, and this is the only stall condition in
the walk. With ``cmd_ready`` high the FIFO drains one word a cycle, as fast as
the walk fills it, so the condition never delays a request.

The FIFO keeps 30 words in flip-flops, and the output and next registers
are its last two of 32 entries. The head and tail indexes wrap from 29 to 0,
and the head word is selected by comparing the index with each entry, so
every read names a stored word. An index without an entry would read as 0.
The request queue reads its head in the same way, and its indexes wrap
from ``REQ_QUEUE_DEPTH`` - 1 to 0.

3.4 Delete and commit
---------------------

A delete reads the working map at its slot, checks that the output's field
names the input, clears the connection in the working map, both bitmaps and
the standby page, and sends one CLEAR. A commit waits for every earlier
request and every command to finish, and then runs the page flip of section
5. Requests never overlap in the memories.

4 Memories
==========

4.1 Macros
----------

The ten SRAM macros are listed in the table below. Sizes are the kit's
abstracts. Together the macros take 0.80 mm2.

================ ================================== ================ ===========================
Instance         Macro                              Size (um)        Contents
================ ================================== ================ ===========================
u_map_sel        RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  working map, input selects
u_map_vld        RM_IHPSG13_1P_256x16_c2_bm_bist    236.80 x 118.78  working map, valid bits
u_row_map        RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36   row occupancy bitmap
u_col_map        RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36   column occupancy bitmap
u_page0_0 to _2  RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97  page 0, 96 bits a slot
u_page1_0 to _2  RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97  page 1, 96 bits a slot
================ ================================== ================ ===========================

4.2 Word layouts
----------------

The address and word of each memory are given in the table below. In the
bitmaps a bit at 1 marks the slot as used.

=================== ======================== =================================================
Memory              Address                  Word
=================== ======================== =================================================
u_map_sel           slot                     bits 4o+3:4o, input select of output o
u_map_vld           slot                     bit o, output o connected in this slot
u_row_map           {input, slot[7:6]}       bit slot[5:0], slot used in this row
u_col_map           {output, slot[7:6]}      bit slot[5:0], slot used in this column
u_pageN_2:_1:_0     slot                     bits 6o+5:6o, field of output o
=================== ======================== =================================================

A page word is 96 bits wide and is held in three macros, with ``u_pageN_0``
at the bottom. The field of output o is {parity, valid, select[3:0]}, the
format of ``fab_map`` in the Isaba-XCS Interface Specification, section 6.1.
Fields 5 and 10 span two macros, so every page write gives the three macros
of a page one address and a mask each. The row-indexed form of plane b is
never stored in a macro and exists only in the engine's flip-flops.

Slots 252 to 255 are set as used in both bitmaps at initialization, which is
bits 60 to 63 of the word with slot[7:6] = 3 in every row and column. The
search therefore never offers them.

4.3 Wrapper timing
------------------

Every working macro and the write port of every page macro sit behind a
wrapper that registers the macro's inputs. A request that a unit presents in
cycle t goes through the steps in the table below.

======== ===================================================================
Edge     Event
======== ===================================================================
t+1      address, enable, write, data and mask are loaded into flip-flops
t+2      the macro is clocked and starts its access
t+3      read data is captured in flip-flops at the macro's data pins
======== ===================================================================

Read data of a request made in cycle t is valid from cycle t+3 on and holds
until the next read. Each unit takes read data only in the cycle in which
its own read returns it, so the value that the capture flip-flops hold
before the first read after power-up is never used. The macro-input
flip-flops have no asynchronous reset. Their enable and write are cleared
synchronously on the clock edges that follow the assertion of the domain's
reset. A reset assertion therefore never changes a macro input between
clock edges and cannot corrupt a word.
The capture flip-flops have no logic before them, because the access time
leaves no room for any (section 8.2).

The read port of a page macro is not registered in the wrapper. Its address
comes straight from the slot register of ``fabric_read``, a flip-flop without
reset that drives all six page macros. The macros are clocked on the next
fabric edge, and their raw read data passes the page mux and the parity
check into the map register on the edge after that. Capturing the data at
the pins as on the core clock would add a fabric cycle and break the latency
of the Isaba-XCS Interface Specification, section 6.2.

The page macros are written only on port A with the core clock, and they are
read only on port B with the fabric clock. Port B reads both pages of a slot
every fabric cycle. A read that meets a port A write of the same word can
return undefined data, but the core writes only the page that the fabric
has not selected, so such data never passes the page mux.

A macro's read output drives at most 64 fF. The capture flip-flop at a
working macro's pin loads it with a few femtofarads. A page macro's read
data runs down its arm to the page mux, so each of those pins gets a buffer
placed at the pin. ``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST pins
are tied off.

4.4 Initialization
------------------

After a core reset, ``sched_ctrl`` clears both working macros, both bitmaps
and the standby page in 256 cycles with ``req_ready`` low, sets slots 252 to
255 as used, and then sends CLEAR_ALL. The page that the fabric has selected
is not touched.

5 Pages and flip
================

5.1 Flip
--------

The core owns the page numbers and writes only the standby page. A commit
sends COMMIT naming the standby page and raises the flip request only after
that command has been accepted on the command link. The request carries the
target page, which is held while the request is high. The steps of a flip
are given in the table below.

==== ====== ====================================================================
Step Clock  Event
==== ====== ====================================================================
1    core   flip request raised with the target page
2    fab    request seen through a two-stage synchronizer
3    fab    at the first multiframe slot that finds the request high, page
            select loaded with the target, page-valid set, acknowledge raised
4    fab    first map word of the new page and the new ``fab_page`` on one edge
5    core   acknowledge seen, request lowered, rewrite of the new standby begins
6    fab    request seen low, acknowledge lowered
7    core   rewrite done after 256 cycles, COMMIT completed
==== ====== ====================================================================

The fab side decides on the registered ``fab_mfp`` of the multiframe slot
and changes its page select on the edge that clocks the page macros for that
slot. That slot is the first one read from the new page, and ``fab_page``
changes on the same edge as its map word. The externally visible rules are
in the Isaba-XCS Interface Specification, sections 6.2 and 7, and the time
switches' part is in section 5.3.

The rewrite reads the working map slot by slot, regenerates the parity of
every field and writes the new standby page, which is the page the fabric
has just left. It starts only after the core has seen the acknowledge, which
the fab side raised on the edge where its select changed, so the fabric no
longer reads the page being written.

In the second stepping of release 1.1, step 5 only lowers the request. The
four synchronizers back from the fab side can resolve a pulse that a fabric
reset cuts short differently, so the core learns the page state only once
the handshake has been idle for 13 cycles, from one read of the
synchronized select and page-valid, and the rewrite begins after that read.
Before COMMIT is sent, that stepping also waits four cycles after the
batch's last command and rewrites the standby page first if page-valid has
fallen. The outcomes are in the Isaba-XCS Interface Specification, section
12.

5.2 Watchdog
------------

The flip watchdog counts core cycles from the raising of the request and
expires at the value of the FLIP_TIMEOUT register. Its reset value of 2^17 =
131,072 cycles is 953 us at 137.5 MHz. This is above one 500 us multiframe
plus the handshake and the 256-cycle rewrite, so the watchdog expires only
when the fabric clock has stopped or the multiframe marker does not come.

On expiry the core lowers the request and waits until both the returned
request, which is the fab side's synchronized request passed back, and the
acknowledge are low. From then on the fab side has seen the request low and
can no longer flip. The core waits four more cycles so that the synchronized
page select, which passes its own synchronizer, has settled, and then learns
from it whether the flip took place. If it did, the new standby page is
rewritten before the COMMIT completes with FLIP_TIMEOUT.

5.3 Fabric reset
----------------

A fabric reset restarts the fab side with page select 0 and page-valid
cleared, so ``fab_map`` is all zeros and ``fab_page`` is 0 until the next
flip. The core watches the synchronized page-valid. When it falls, the core
takes the page opposite the synchronized select as standby and rewrites it
from the working map before it serves the next request. The time switches
change page on the change of ``fab_page`` to 0 as on any flip, so the core
and the switches stay on one page. The rules are in the Isaba-XCS Interface
Specification, sections 7, 8.1 and 10.

5.4 Core and ring resets
------------------------

A core reset withdraws the flip request and abandons the request in service.
The fabric keeps reading its active page. After release the core waits for
the handshake to be idle, takes the page opposite the synchronized select as
standby, and initializes as in section 4.4. A ring reset returns the
registers to their reset values and leaves the core and the fab side as they
are. The core's copy of FLIP_TIMEOUT follows through ``cfg_sync``.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The three clocks are asynchronous to each other. Their names are the port
names and the clock names of the constraints. They are given in the table
below with the specification's setup uncertainty of 3% of each period.

========== =========== ========== =========== ========================================
Clock      Frequency   Period     Setup unc.  Domain
========== =========== ========== =========== ========================================
core_clk   137.5 MHz   7.2727 ns  0.219 ns    queue, search, engine, commands, page writes
fab_clk    77.76 MHz   12.860 ns  0.386 ns    page reads, map register, page select
ring_clk   25 MHz      40.0 ns    1.2 ns      register ring
========== =========== ========== =========== ========================================

The hold uncertainty is 40 ps on every clock. There is no clock mux, no
generated clock and no divided clock, so no port needs a divided clock or
its phase at the boundary.

6.2 Resets
----------

Each domain has its own active-low reset pin and its own synchronizer, as
the table below shows.

============ ============ ===========================================================
Reset        Synchronizer Registers reset
============ ============ ===========================================================
core_rst_n   core_clk     every core register, ``cfg_sync`` core side, ``page_flip`` core side
fab_rst_n    fab_clk      ``fabric_read``, ``page_flip`` fab side
ring_rst_n   ring_clk     ``ring_node``, ``cfg_sync`` ring side
============ ============ ===========================================================

Each synchronizer asserts its domain reset asynchronously and releases it
after two edges of the domain's clock. In scan mode the pin drives the domain
reset directly, so the tester controls every register. The minimum length of
each reset and its effect are given in the Isaba-XCS Interface
Specification, section 8.1. The macro-input and read capture flip-flops,
the page read address register and the launch register of the flip target
have no asynchronous reset, and in the delivered revisions neither have the
launch registers of ``cfg_sync`` (section 18.2). The first three keep the
macros' pins steady through a reset (section 4.3). The flip target's launch
register keeps the target that the fab side may still load for two fab
cycles after a core reset has withdrawn the request. The launch registers
of ``cfg_sync`` keep the FLIP_TIMEOUT, status and counter words that the
other domain may still capture after a reset of the launching domain.

6.3 Modes and clock gating
--------------------------

Two modes are signed off. In ``func`` the clocks run at the rates of section
6.1 and ``scan_en`` and ``scan_mode`` are 0. In ``shift`` every clock runs at
25 MHz from its own pin with ``scan_en`` and ``scan_mode`` at 1.

Clock gates are the kit's integrated gating cell ``sg13g2_slgcp_1`` inside
the ``clock_gate`` wrapper. The request queue has one gate per entry. The
gate's test enable is ``scan_en``, so every gated register shifts in scan.

7 Clock domain crossings
========================

Every signal that crosses between clocks, and every asynchronous input, is
listed in the table below with its scheme.

====================== ============= ========================================================
Crossing               Direction     Scheme
====================== ============= ========================================================
flip request           core to fab   two-stage synchronizer
flip target            core to fab   held while the request is high, captured with it
flip acknowledge       fab to core   two-stage synchronizer
request echo           fab to core   fab side's synchronized request, synchronized back
page select            fab to core   two-stage synchronizer, read with the handshake idle
page-valid             fab to core   two-stage synchronizer, its fall starts a rewrite
FLIP_TIMEOUT control   ring to core  four-phase handshake, 32 launch registers without reset
status and counters    core to ring  four-phase handshake, 101 launch registers likewise
parity error flag      fab to ring   two-stage synchronizer on a sticky level
page macros            core to fab   core writes only the page the fabric does not select
core_rst_n             pin to core   asynchronous assertion, synchronized release
fab_rst_n              pin to fab    asynchronous assertion, synchronized release
ring_rst_n             pin to ring   asynchronous assertion, synchronized release
====================== ============= ========================================================

Each crossing and each reset input is constrained with ``set_max_delay`` of
at most 7.2 ns with ``-ignore_clock_latency``, together with
``set_false_path -hold``. The written reason is the same for all. The clocks
have no phase relation, so the latency of either tree says nothing about
when data arrives, and a hold check between them has no meaning. A bound
below the shortest receiving period of 7.27 ns makes every bit of a value
that a handshake holds, or of a target held with its request, arrive at the
receiving flip-flops within one cycle of the fastest clock. The receiver
captures such a value only after the qualifying request has passed two
synchronizer stages, so it is settled by then. The bound covers a value that
changes at a launching edge, not one that changes when a reset is asserted.
A reset of the launching domain withdraws the request at once while the
receiver's synchronizer can still show it, so the launch registers of the
FLIP_TIMEOUT and status crossings have no reset, and after such a reset a
launch waits until the receiver can no longer capture (section 18.2). The
page macros carry no timing path from one port to the other, and their
crossing rests on the page selection of section 5. The specification's
longest bound on a crossing is 7.2 ns. No clock group, blanket false path or
multicycle path inside a clock is used.

8 Timing budgets
================

8.1 Corners
-----------

Setup is met at the slow corner (1.08 V, 125 C, maximum RC) with 5% on-chip
variation, early and late, on cells and nets. Hold is met at the slow corner
and at the fast corner (1.32 V, -40 C, minimum RC). The kit characterizes
its SRAM macros for the fast corner at -55 C, and those views are used as
they are.

8.2 SRAM read on the core clock
-------------------------------

The slow-corner access time of the working macros is 5.0 to 5.4 ns,
depending on the load and the clock slew, and 5.3 to 5.7 ns with the 5%
derate. The core period of 7.27 ns less 0.22 ns of uncertainty and up to
5.7 ns of access leaves 1.35 ns. The capture flip-flop's setup of about
0.3 ns at the slow corner leaves about 1.0 ns for the wire from the data pin
to the flip-flop and for the skew between the macro's clock and the
flip-flop's. This is why no logic is allowed between the pin and the capture
flip-flop, and why that flip-flop is placed at the pin.

8.3 Budget table
----------------

The budgets of the main paths are given in the table below. The page read
figure is an estimate before placement.

========================================================= =========================================
Path                                                      Budget
========================================================= =========================================
SRAM read data to capture flip-flop (core clock)          about 1.0 ns of wire after access and setup
Recoloring step, two dependent 16-way lookups             one core cycle, write enables included
``req_data`` to queue, ``req_ready`` out                  3.45 ns inside the block
``cmd_ready`` to command FIFO, ``cmd_data`` out           3.05 ns inside, outputs from flip-flops
``fab_slot`` in, ``fab_map`` out                          7.97 ns inside
Page read through page mux and parity to map register     about 8.2 of 12.47 ns
Crossing between clocks                                   at most 7.2 ns, no hold check
========================================================= =========================================

8.4 Port budgets
----------------

The time left inside the block on a port path is the period less the
specification's external delay and the setup uncertainty, as the table below
shows. External delays count from the mean arrival of the clock at the
block's registers.

======================= ========== =========== =========== ============
Interface               Period     External    Setup unc.  Inside
======================= ========== =========== =========== ============
request and completion  7.273 ns   3.6 ns      0.219 ns    3.45 ns
command link            7.273 ns   4.0 ns      0.219 ns    3.05 ns
fabric                  12.860 ns  4.5 ns      0.386 ns    7.97 ns
ring                    40.0 ns    16.0 ns     1.2 ns      22.8 ns
every port in shift     40.0 ns    16.0 ns     1.2 ns      22.8 ns
======================= ========== =========== =========== ============

In ``func`` the scan data ports carry 40% of their chain's clock period as
external delay. Every port is driven by ``sg13g2_buf_4`` and loaded with
15 fF. Outputs of the request, completion and command links come straight
from flip-flops, because 3.05 ns leaves no room for logic after the
clock-to-output delay and the wire to the edge.

8.5 Transition, fanout and hold
-------------------------------

The specification's transition limit is 1.2 ns on every net of the base
revision, and 0.8 ns after the ECO of section 12.3. The ECO cannot touch the
clock tree, so the base tree is already built to 0.8 ns at the slow corner.
The constraints set ``set_max_transition -clock_path 0.8`` beside the 1.2 ns
limit on data. The project's own script reads the slew at every pin of the
clock tree (buffers, gates and clock pins) at each corner and mode of the
final layout, and fails ``make signoff`` where one is over 0.8 ns.

Fanout is limited to 8, the kit's Liberty limit, on clock nets too. Hold
buffers must stay under 8% of the cell area, a target that the project's
own scripts measure on the routed netlist.

9 Test
======

The block has full scan. Every register is replaced by the scan flip-flop
``sg13g2_sdfrbpq_1`` after the floorplan, and the chains are stitched by
location after a first global placement. Registers without reset get the
same cell with its reset pin tied off. No chain crosses a clock, as the
table below shows.

========== =========== ======================
Chain      Clock       Ports
========== =========== ======================
0 to 5     core_clk    ``scan_in[k]`` to ``scan_out[k]``
6          fab_clk     ``scan_in[6]`` to ``scan_out[6]``
7          ring_clk    ``scan_in[7]`` to ``scan_out[7]``
========== =========== ======================

Registers added later by an ECO on a routed layout are scan flip-flops too,
stitched into their clock's chain by the ECO script. The launch hold's
seven registers join their chains just ahead of the request register of
their direction (section 18.3). A metal-only change can only take the
spare cells that the spares layout placed, and none of those is a scan
flip-flop, so the spare flip-flops that the two metal revisions use are on
no chain. This misses the full scan target, and the miss is listed in
signoff/pending with the figures of the table below, from the scan shift
check on the routed netlists of runs MH2 and CMH2 (the Isaba-XCS
Verification Plan, section 17). Patterns can neither load nor read these
registers, and the figure counts only the stuck-at faults on their pins and
on the pins that their outputs reach.

========== ======================================== ============================== ========== ===========
Revision   Registers on no chain                    Spare cells                    Registers  Faults lost
========== ======================================== ============================== ========== ===========
MH2        ``u_page_flip.request_armed``            ``spare_00_dfrbpq_1_17``       1          10
CMH2       ``fab_live`` and both stages of          ``spare_00_dfrbpq_1_17``,      3          32
           ``u_live_sync``                          ``spare_06_dfrbpq_1_17``,
                                                    ``spare_06_dfrbp_1_18``
========== ======================================== ============================== ========== ===========

The scan ports are declared in the RTL, with ``scan_out`` tied low until the
chains are stitched. The SRAM macros are outside the chains. The reset
synchronizers pass the reset pins straight through in scan mode, and the
clock gates pass the clock while ``scan_en`` is high. The scan function seen
at the ports is in the Isaba-XCS Interface Specification, section 11.

10 Floorplan
============

10.1 Outline
------------

The outline is an L. Its bounding box is about 2,000 um wide, a width set by
the macro rows, and its notch at the lower right takes a quarter of the box.
The die is the whole bounding box. The notch carries a hard placement
blockage, routing obstructions on every layer and no power grid, and the
LEF abstract shows the L by an OVERLAP polygon.

The height is set so that standard cells and macros fill 52% of the L's
core area. The L's area is three quarters of the box, so with the width W
fixed at 2,000 um the height is::

    H = (cell area + 0.80 mm2) / (0.52 x 0.75 x W)

The table below evaluates it for the ends of the estimated cell area.

================ ================== ================ ============
Cell area        With macros        L area at 52%    Height
================ ================== ================ ============
0.45 mm2         1.25 mm2           2.40 mm2         about 1,600 um
0.65 mm2         1.45 mm2           2.79 mm2         about 1,860 um
================ ================== ================ ============

The height is held in one parameter of the floorplan, derived from the
measured cell area, and is fixed at RTL freeze. The routed cell area of run
R3, 0.494 mm2 with scan, clock tree, repair and hold buffers, gives a
bounding box of 2,000 x 1,685.88 um (3,371,760 um2), with the notch from
(999.84, 842.94) um to the lower-right corner. Run R9 fills 52.1% of the
L's core area of 2.493 mm2 with cells and macros. Sign-off measures
utilization over the rectangular core, notch included, and reads about 39%
for the same layout.

10.2 Macro rows
---------------

The first macro plan is given in the table below, with x measured from the
west edge. A macro's pins are on its bottom edge in R0 and on its top edge in
MX. A facing pair is an MX macro below an R0 macro with their pin edges
across one channel.

================ ====================================================== ==============================
Row              Macros and x range (um)                                Orientation
================ ====================================================== ==============================
top arm, north   ``u_row_map`` 40 to 824, ``u_col_map`` 904 to 1,688    R0, pins down to the engine
top arm, south   ``u_map_sel`` 40 to 824, ``u_map_vld`` 884 to 1,121    MX, pins up to the engine
top arm, east    ``u_page0_*`` near 1,250 to 1,953                      facing pair, single above it
left arm         ``u_page1_*`` right-aligned to the notch edge          facing pair, single above it
================ ====================================================== ==============================

The engine band between the two top-arm rows holds ``slot_search``,
``recolor_engine`` and ``sched_ctrl``. ``req_queue`` lies toward the west
edge and ``cmd_gen`` toward the north-east corner, where the command pins
sit east of the bitmaps. ``fabric_read`` and the fab side of ``page_flip``
sit at the inner corner of the L, and the page write bus runs down both
arms. The placed positions are those that the floorplan script computes from
the macro sizes, and the floorplan check holds them to the rules below.

Every macro keeps a 40 um halo. Channels between facing pin edges are at
least 120 um, so that rows of cells remain between two halos. About 215 nets
cross one channel mouth, and a narrower channel would leave no room for
their buffers.

10.3 Pins
---------

Pins are placed on the edges given in the table below, each interface on the
side that faces the unit it serves.

==================== ===================================================================
Edge                 Ports
==================== ===================================================================
west                 request link, completion, ring, test, ``core_clk``,
                     ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
north                command link, east of the bitmaps
notch inner edges    ``fab_slot``, ``fab_mfp``, ``fab_map``, ``fab_page``,
                     ``fab_clk``, ``fab_rst_n``
==================== ===================================================================

10.4 Power grid
---------------

The grid uses Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The Metal5 straps cross the SRAMs' vertical
Metal4 supply pins, which a vertical strap on Metal5 would never meet. The
block's supply pins are on TopMetal1. Signals use Metal1 to Metal5 and
TopMetal1. Nothing of the block uses TopMetal2, which is left to the chip,
so the kit's wide-line spacing rule on TopMetal2 has no shape of the block
to apply to.

The specification's static IR drop limit is 3% per rail. This is the block's
share of the chip's drop budget.

10.5 Clock trees
----------------

Each clock enters through an ``sg13g2_buf_16`` at its pin. The pins stand
by the units that hold most of their sinks. ``core_clk`` enters on the
west edge beside the request queue, which holds about a third of its 4,400
sinks, and a second ``sg13g2_buf_16`` stands at the centre of all its sinks,
about 600 um east. The trunk between the two runs on Metal4 and Metal5 at
twice the width and spacing. ``ring_clk`` has the same structure, and
``fab_clk`` enters at the inner corner of the notch beside the fabric read
unit, so it needs no trunk. The tree builder builds the leaves, with at
most eight sinks per leaf buffer. Clock gates are placed at the centre of
the registers that they clock before the trees are built.

The SRAMs require about 0.88 ns of hold on their inputs at the slow corner,
and their input registers sit beside them. Their clock pins therefore lead
the flip-flops by the amount given in the table below, and the timing uses
the built trees as they are. The ``core_clk`` pins of all ten SRAMs hang on
a branch of their own, driven by a buffer beside the hub, so they lead
without delaying the flip-flops. The ``fab_clk`` SRAM pins lie up to
800 um from the pin, beyond the fabric read unit, and there the tree
builder delays the flip-flops to give the lead. Writes into the SRAMs keep
over 4 ns of setup slack, and reads from them gain the lead. The
targets below hold at the slow corner and are checked on the routed block
at both corners and in both modes by the project's own clock script, which
fails ``make signoff`` where one is missed.

======================================= ============ ============ ============
Target                                  core_clk     fab_clk      ring_clk
======================================= ============ ============ ============
Insertion delay at any flip-flop,       1.8 ns       1.2 ns       1.2 ns
clock gate or SRAM clock pin
Skew among the flip-flops               0.2 ns       0.2 ns       0.2 ns
SRAM clock pin lead on the flip-flops'  0.6 ns       0.5 ns       none
mean, within 0.2 ns
Slew at any clock pin                   0.8 ns       0.8 ns       0.8 ns
======================================= ============ ============ ============

10.6 Hold margins
-----------------

Hold repair adds its margin by class of endpoint, as the table below shows.
Before routing the margins cover the difference between the placement and
global-route estimates and the extracted wires, which moved hold at the
SRAM and scan inputs by up to 80 ps in run R10. After routing the layout
tool's extraction came within 3 ps of sign-off's, and a single small
margin stays.

=============================== ================= =================
Class                           Before routing    After routing
=============================== ================= =================
SRAM data, address and enable   0.08 ns           0.03 ns
Scan data inputs (shift mode)   0.08 ns           0.03 ns
Input and output port paths     0.03 ns           0.03 ns
Other register paths            0.03 ns           0.03 ns
=============================== ================= =================

11 Size
=======

11.1 Planned size
-----------------

``REQ_QUEUE_DEPTH`` is the sizing parameter. It is planned at 32 entries and
accepted from 16 to 48. One entry costs about 44 cells, so the whole range
moves the count by only about 700 cells either way. The listed storage comes
to about 4,000 flip-flops. The two 32-word FIFOs hold about 2,050 of them,
the wrappers' input and capture registers about 1,100, and the engine's
planes, the register crossing and the counters most of the rest. This
suggests 16,000 to 20,000 logic cells rather than 30,000.

The cells are therefore counted unit by unit at the first synthesis of the
full RTL, and the depth is set to come nearest 30,000. If the function is
still well short, the planned size is corrected, and nothing is added to
reach a size. The specification's ceiling on synthesized cells is 60,000.
Standard cells are estimated at 0.45 to 0.65 mm2 after scan, clock tree and
repair.

11.2 Measured size
------------------

The first synthesis of the full RTL (run S1 in runs/, depth 32) gave 13,167
cells and 4,311 registers. The whole range of the depth moves that by about
1,100 cells, so the depth was set to 48, the top of the accepted range, and
the planned size is corrected to about 14,000 cells. Nothing was added to
reach a size.

The table below counts the cells of each unit at the frozen RTL with depth
48, from the synthesis run with every module kept (``make units``), which
does not share logic across module borders. The flat synthesis of the same
RTL gives 14,035 cells and 4,749 registers.

================ =========== ============= =============
Unit             Instances   Cells each    Cells
================ =========== ============= =============
req_queue        1           3,279         3,279
recolor_engine   1           2,905         2,905
cmd_gen          1           2,505         2,505
sched_ctrl       1           1,232         1,232
top glue         1           1,234         1,234
cfg_sync         1           899           899
sram_2p_256x32   6           108           648
slot_search      1           608           608
ring_node        1           539           539
sram_1p_64x64    2           226           452
fabric_read      1           442           442
page_writer      1           362           362
sram_1p_256x64   1           229           229
clock_gate       79          1             79
sram_1p_256x16   1           71            71
page_flip        1           20            20
sync_bit         10          2             20
reset_sync       3           3             9
total                                      15,533
================ =========== ============= =============

A wrapper's cells are its macro-input registers, its capture flip-flops and
their ties. The macros themselves are not counted.

12 Revisions and sign-off
=========================

12.1 Base revision
------------------

The base revision ships engineering samples. Its sign-off configuration in
signoff/ includes the specification's locked limits, with the modes ``func``
and ``shift`` and the kit's slow, typical and fast corners.

The base and its ECO (section 12.3) are no longer delivered. The base with
the launch hold (run RH2, section 18), repaired to the next stepping's
figures, takes the place of both. ``make signoff`` rebuilds from a clean
checkout every routed layout that the launch hold revisions start from,
makes those revisions, and runs the sign-off command and the project's own
scripts on each of them.

12.2 RTL freeze
---------------

The outline's height is fixed at RTL freeze. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, and that reason is
written in its commit.

RTL freeze is declared at commit d61dfac. The outline was sized from the
routed area of that RTL and is fixed in the floorplan settings.

12.3 ECO for the next stepping
------------------------------

The next stepping needs a hold uncertainty of 60 ps and a transition limit of
0.8 ns on every net. It is reached by a timing ECO on the routed base
database, under the conditions below.

* Logic and clock tree stay frozen.
* At most 3% of the instances are added, resized or moved, which is about
  730 of the 24,291 cells of the routed base, fill aside.
* Setup stays met.
* The result is proved equal to the base netlist and signed off again.

The base RTL and scripts stay unchanged, so that make rebuilds the base
database before the ECO script runs on it. The ECO has its own sign-off
configuration with the same limits, its own constraints with the tighter
figures, and a ``[frozen]`` table that holds the logic, the clock tree, the
pins with their order, and the outline to the base. Because the base clock
tree already meets 0.8 ns at the slow corner (section 8.5), the ECO works on
hold and on data-net transition only.

13 Speed grade at 155.52 MHz
============================

13.1 Clocking
-------------

The speed grade runs the core clock at 155.52 MHz, the SDH reference rate,
with the logic of the fixed second stepping (the released RTL with the flip
fix). The fabric and ring clocks are unchanged. The second stepping's
figures hold on every clock: 60 ps of hold uncertainty and a transition
limit of 0.8 ns on every net. The clocks are given in the table below.

========== =========== ========== =========== ===========
Clock      Frequency   Period     Setup unc.  Hold unc.
========== =========== ========== =========== ===========
core_clk   155.52 MHz  6.430 ns   0.193 ns    0.060 ns
fab_clk    77.76 MHz   12.860 ns  0.386 ns    0.060 ns
ring_clk   25 MHz      40.0 ns    1.2 ns      0.060 ns
========== =========== ========== =========== ===========

The constraints are the second stepping's files. They take the core period
from ``CORE_PERIOD`` and derive from it the setup uncertainty (3% of the
period, rounded up to the picosecond), the scan ports' budget and the bound
on every crossing and asynchronous input (one core period, rounded down to
0.1 ns, so 6.4 ns). No exception is added for the grade.

Every request is still served within 48 core cycles, so the bound on the
service time shrinks with the period to 309 ns. The reload of 4,032
connections is counted in core cycles by the testbench, which converts it to
microseconds at 137.5 MHz. The same count is 12% shorter at 155.52 MHz.

13.2 Budgets
------------

The budgets of section 8 are derived again for the shorter period in the
table below. The core period less its setup uncertainty leaves 6.237 ns.

========================================================= =========================================
Path                                                      Budget at 6.430 ns
========================================================= =========================================
Register to register, one core cycle                      about 5.6 ns of logic and wire after
                                                          clock-to-output and setup
SRAM read data to capture flip-flop (core clock)          about 0.2 ns after 5.7 ns of access and
                                                          0.3 ns of setup, plus the SRAM clock's
                                                          lead of about 0.6 ns
Recoloring step, two dependent 16-way lookups             one core cycle, write enables included
Slot search, read word to free slot                       one core cycle from the capture
                                                          flip-flops of the bitmaps
``req_data`` to queue, ``req_ready`` out                  2.64 ns inside the block
``cmd_ready`` to command FIFO, ``cmd_data`` out           2.24 ns inside, outputs from flip-flops
``fab_slot`` in, ``fab_map`` out                          7.97 ns inside, as in section 8.4
Crossing between clocks                                   at most 6.4 ns, no hold check
========================================================= =========================================

The port budgets keep the nanosecond figures of the 137.5 MHz grade, as the
table below shows. The time left inside the block on the request and command
links therefore falls by the whole change of period.

======================= ========== =========== =========== ============
Interface               Period     External    Setup unc.  Inside
======================= ========== =========== =========== ============
request and completion  6.430 ns   3.6 ns      0.193 ns    2.64 ns
command link            6.430 ns   4.0 ns      0.193 ns    2.24 ns
fabric                  12.860 ns  4.5 ns      0.386 ns    7.97 ns
ring                    40.0 ns    16.0 ns     1.2 ns      22.8 ns
every port in shift     40.0 ns    16.0 ns     1.2 ns      22.8 ns
======================= ========== =========== =========== ============

The SRAM read is the tightest budget. Its wire from the data pin to the
capture flip-flop has about 0.8 ns with the clock lead, and a flip-flop that
the placer moves away from its pin loses most of it. The working map's
capture flip-flops (``u_map_sel``, ``u_map_vld``) are therefore placed at
their macros' data pins and held there. Their read words have over 2 ns to
spare behind the flip-flops. The bitmaps' read words feed the slot search,
whose search for the first free slot takes most of a cycle, so their
capture flip-flops are left to the placer, which sets them between the pins
and the slot search.

13.3 Clock trees
----------------

The trees are built as in section 10.5, to the targets of the table below,
which hold at the slow corner and are checked on the routed block at both
corners and in both modes by the project's own clock script. The skew
target of 0.2 ns is 3.1% of the grade's core period. The tree builder does
not hold its own skew aim on the grade's trees, so the timing ECO on the
routed database gives one more buffer to each core_clk leaf whose earliest
flip-flop lies more than 0.18 ns before the latest one.

======================================= ============ ============ ============
Target                                  core_clk     fab_clk      ring_clk
======================================= ============ ============ ============
Insertion delay at any flip-flop,       1.8 ns       1.2 ns       1.2 ns
clock gate or SRAM clock pin
Skew among the flip-flops               0.2 ns       0.2 ns       0.2 ns
SRAM clock pin lead on the flip-flops'  0.6 ns       0.5 ns       none
mean, within 0.2 ns
Slew at any clock pin                   0.8 ns       0.8 ns       0.8 ns
======================================= ============ ============ ============

13.4 What stays fixed
---------------------

The grade takes the fixed stepping's place in the chip's floorplan. Its
pins, their order and layers, and the outline (the L of 2,000 by
1,685.88 um with its notch) are those of the fixed stepping, and its
sign-off configuration holds them to that stepping's layout. The ten SRAM
macros keep their kinds, count, rows and orientations. The RTL is the fixed
stepping's, and the testbench is the released one with the fix's bench
changes, unchanged.

The layout is made anew from the RTL: synthesis at the new period, the
floorplan, placement, clock trees, routing and repair of section 10, and a
timing ECO on the routed database for the last violations. Its own sign-off
configuration includes the grade's locked limits.

14 Low-power stepping
=====================

14.1 Purpose and what stays fixed
---------------------------------

The low-power stepping brings the block's power in the workload run from
the fixed stepping's 34.41 mW (run F1) down to the specification's goal of
26.0 mW. It is the fixed stepping's logic (the released RTL with the flip
fix) with two changes. Registers of the SRAM wrappers and of ``sched_ctrl``
that load only on some cycles run behind clock gates, and port B of each page
macro is enabled only for the page that the map register will use. The
change is a second patch on the fixed stepping's RTL, which make applies to
a copy (``make lp-rtl``), and the layout is made anew from the patched RTL
through the layout scripts of section 10.

Everything seen at the block's boundary stays as in the fixed stepping: the
ports and their protocol, the timing budgets of section 8, the pins, their
order and the outline, the testbench and its vectors, the core clock of
137.5 MHz, and the second stepping's constraints with 60 ps of hold
uncertainty and a transition limit of 0.8 ns on every net. The stepping's
own sign-off configuration holds the pins, their order and the outline to
the fixed stepping's layout, and its locked limits add the power goal of
section 14.7.

14.2 Gated registers
--------------------

Each new gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` with
``scan_en`` as test enable. The 22 gates and the registers behind them are
listed in the table below, with the count of registers over all instances
named in the row.

==================== ================================ ======= =================================== ============
Unit                 Registers                        Count   Gate enable                         Reset
==================== ================================ ======= =================================== ============
u_map_sel            address                          8       ``enable``                          none
u_map_sel            write data and mask              128     ``enable`` and ``write``            none
u_map_sel            read capture                     64      ``read_issued``                     none
u_map_vld            address                          8       ``enable``                          none
u_map_vld            write data and mask              32      ``enable`` and ``write``            none
u_map_vld            read capture                     16      ``read_issued``                     none
u_row_map, u_col_map address                          12      ``enable``                          none
u_row_map, u_col_map write data and mask              256     ``enable`` and ``write``            none
u_row_map, u_col_map read capture                     128     ``read_issued``                     none
u_page0_*, u_page1_* write address, data and mask     432     ``write_enable``                    none
sched_ctrl           request                          32      ``pop``                             asynchronous
sched_ctrl           watchdog                         32      load in COMMIT_SEND with            asynchronous
                                                              ``cmd_empty``, or count in
                                                              COMMIT_FLIP
sched_ctrl           completion tag, status, slot     25      ``complete``                        asynchronous
                     and alternate slot
sched_ctrl           REQUESTS, RECOLORS, TIMEOUTS     96      ``req_done_valid``                  asynchronous
total                                                 1,269
==================== ================================ ======= =================================== ============

The block then has 101 gates, the 79 of section 11.2 and these 22. The
strobes stay on the free clock: ``macro_enable``, ``macro_write``,
``macro_read`` and the new ``read_issued`` of each single-port wrapper, the
write strobe of each page wrapper, and ``req_done_valid``. They therefore
always clear, whatever the gates do.

A single-port wrapper loads its address on every cycle in which its unit
asks for an access, and its data and mask on every write, on the same edge
that loads the strobes. The macro samples address, data and mask only with
its strobe high, so what these registers hold between accesses is never
used. ``read_issued`` is ``macro_read`` one cycle later, so the capture
register loads only on the edge after the macro was clocked for a read. A
write leaves the macro's output as it was, so the capture register holds
the last read's word, as the macro does. The steps of section 4.3 keep
their edges, and every unit still takes read data only in the cycle in
which its own read returns it.

Every gated register of ``sched_ctrl`` keeps its load enable in its own
logic, so a gate held open changes no value and costs only power.

14.3 Page read enable
---------------------

``page_flip`` drives one read enable per page to ``B_MEN`` and ``B_REN`` of
that page's three macros, where the fixed stepping tied both high and read
both pages on every fabric clock. The enable of page p is::

    read_wanted[p] = (page_valid and page_select = p) or flip_now
    flip_now       = multiframe and request_sync and not ack
    page_read[p]   = read_wanted[p] or read_held[p]

``read_held`` is ``read_wanted`` as it stood at the last fabric clock edge,
in a register without reset (section 14.5).

``flip_now`` is the condition on which the fab side loads its page select
(section 5.1). For each slot, edge E1 loads ``read_addr`` from ``fab_slot``,
the macros read at E2, and at E3 the map register takes the word through
the page mux with the page select set at E2. The enable at E2 must
therefore name the page that is selected after E2. Without a flip this is
the present page while page-valid is set, and no page before the first flip
after a fabric reset, when no word is used. In the one cycle in which a
flip can take E2, both pages are read, because the target comes from the
core side. The target is not part of the enable, so the enable carries no
crossing.

The edges of the multiframe slot S are given in the table below for a flip
from page 0 to page 1.

==== ====================================== ================== ==================================================
Edge Before the edge                        Pages read         After the edge
==== ====================================== ================== ==================================================
E1   ``fab_slot`` = S, ``fab_mfp`` = 1,     page 0, slot S-1   ``read_addr`` = S, ``multiframe`` = 1, so
     request synchronized, ``ack`` = 0                         ``flip_now`` = 1
E2   ``flip_now`` = 1, page select 0        pages 0 and 1,     page select 1, page-valid 1, ``ack`` = 1, so
                                            slot S             ``flip_now`` = 0
E3   page select 1, both outputs hold       pages 0 and 1,     map register holds page 1's word of slot S,
     slot S                                 slot S+1           ``fab_page`` = 1
==== ====================================== ================== ==================================================

If the synchronized request rises only at E2 of slot S, ``flip_now`` is low
at that edge, only page 0 is read and used, and the flip waits for the next
multiframe slot. From a fabric reset the column of pages read starts with
none, both are read at the flip, and the target page after it. Each map
word still leaves the map register at E3, three fabric clocks after its
slot address, and the fabric samples it at E4, within the four clocks of
the Isaba-XCS Interface Specification, section 6.2. Parity is checked on the
selected page's word as before.

Page 0 is read once more at E3 through its held enable, and from E4 only
page 1 is read. The standby page is now read only in the flip cycle and the
cycle after it. At that time the COMMIT
has finished every write and the rewrite of the new standby page has not
begun, so a port B read no longer meets a port A write.

14.4 Scan and test enable
-------------------------

While ``scan_en`` is high every gate passes the clock, so each chain shifts
through the gated registers as through the free ones. The chains, their
clocks and their ports are those of section 9. In capture, with
``scan_en`` low, each gate follows its enable, and a gated register captures
only where its functional enable is high. In shift the page read enables
follow the shifted contents of ``page_flip``, which can read a page but
never write one.

A gated register and a free neighbour on one chain are clocked through
different depths of the tree in shift. Their hold is repaired in the scan
class of section 10.6.

14.5 Resets
-----------

Each reset alone acts on the gates as the table below shows.

============ ======================================= ======================================= =====================================
Reset        Gated registers                         Strobes and enables                     First access after release
============ ======================================= ======================================= =====================================
core_rst_n   ``sched_ctrl``'s gated registers clear  ``core_hold`` rises with the reset, so  INIT's write of slot 0 loads the
             through their asynchronous reset, with  every wrapper's strobes and             address, data and mask of each
             no clock edge. The wrappers' gated      ``read_issued`` clear at the next       macro on the edge that loads its
             registers keep their contents.          ``core_clk`` edge.                      strobe.
                                                     ``req_done_valid`` clears at once.
fab_rst_n    none in the domain                      an enable that was high at the last     the first flip reads both pages
                                                     edge stays high through its held copy
                                                     until the next ``fab_clk`` edge, then
                                                     both stay low until the next flip
ring_rst_n   none in the domain, and the core's      none                                    as in the fixed stepping
             gated registers keep their values
============ ======================================= ======================================= =====================================

While a gate is closed, nothing behind it needs to clear. The wrappers'
gated registers are sampled only with a strobe, and the strobes and
``core_hold`` run on the free clock, so hold clears them at the next edge.
A gate that the reset closes between edges cannot pulse, because its
latch holds while the clock is high. An address gate and its strobe take
the same enable, so the first access after any reset, and after power-up,
loads the address, the data and the strobe together. The minimum reset
lengths of the Isaba-XCS Interface Specification, section 8.1, are
unchanged.

The page read enables come from ``page_flip``'s registers, which the
fabric reset clears asynchronously. To keep the rule of section 4.3 and of
the Isaba-XCS Interface Specification, section 8.2, that a reset moves no
macro pin between edges, each enable is ORed with its value at the last
edge, held in a register without reset. An enable that was high at an edge
therefore stays high until the next edge, whatever the reset does. One case
is left. If ``flip_now`` rose at the last edge, the enable of the page that
is not yet selected is high through ``flip_now`` alone, and a fabric reset
in that cycle drops it between edges. Port B is never written, and the read
that the fall can spoil is of a word that the reset discards, since
page-valid and the map register are reset with it. The kit states no
outcome for an enable that falls within the macro's setup and hold window,
and its simulation model does not act on its timing checks. The case is
listed in the Isaba-XCS Design Review, section 7.

14.6 Clock trees and SRAM hold lead
-----------------------------------

The trees are built as in section 10.5. Each gate is placed at the centre
of the registers that it clocks before the trees are built, and the tree
builder builds the leaves below it. The targets of the table in section
10.5 apply unchanged, with the gated registers counted among the
flip-flops. The SRAM clock pins lead the flip-flops' mean by 0.6 ns on
``core_clk`` and by 0.5 ns on ``fab_clk``, within 0.2 ns.

A gated input register of an SRAM receives its clock later than the free
flip-flops by the gate's delay and its subtree, unless the tree balances
it. Its macro's clock pin then leads it by more than the target, which
moves the SRAM input class of section 10.6. The hold margin at the macro's
address, data and mask pins grows by that lag, and their setup, which has
over 4 ns to spare, shrinks by it. The strobes stay on the free clock and
keep the lead of the table. A capture register that lags gains the lag on
the SRAM read of section 8.2 and loses it on the paths that leave it, which
the skew target bounds. ``B_MEN`` and ``B_REN`` of the page macros are new
``fab_clk`` endpoints in the same SRAM class.

Each gate's enable must settle before the clock edge at the gate, which
comes earlier than the edge at its registers. The kit's gating cell carries
setup and hold checks on its enable, and sign-off timing includes them. The
measured insertion delay, skew and lead of the stepping's layout are in its
run records.

14.7 Power budget
-----------------

The specification's goal is 26.0 mW in the workload run at the typical
corner, in functional mode at 137.5 MHz, as the released steppings are
measured. Against the fixed stepping's 34.41 mW (run F1) this is a cut of
8.4 mW, or 24%. The change removes the clock pins of 1,269 registers on
every cycle in which they do not load, and half of the page reads, since
port B reads three page macros in each fabric cycle where it read six.
It reads six only in a flip cycle and none while no page is valid. The
measured power of the stepping's layout is in its run records.

15 Spares and metal-only changes
================================

15.1 Purpose and what stays fixed
---------------------------------

A layout that goes to masks carries spare cells, so that its first late
fixes can be made in the metal layers alone and the base layers' masks are
reused. The spares layout (revision S) is the low-power stepping's RTL laid
out anew through the low-power stepping's scripts, with groups of spare
cells placed with the logic. The metal revision (revision M) is a change of
that routed layout which connects some of the spares to make the read
enable fix of section 15.8. No cell is added, removed, moved or resized in
it.

Both revisions keep the low-power stepping's function at their ports, its
pins, their order and the outline, the second stepping's constraints, the
locked limits of the low-power stepping and its power goal of 26.0 mW in
the workload run.

15.2 Spare mix
--------------

Each group holds the cells of the table below, taken from the kit's
standard cells, and its own tie cells. The mix follows the fixes that this
block is likely to need late. A control term gated or qualified by another
takes a NAND, NOR, AND, OR or a complex gate, a changed polarity an
inverter, a select between two sources a multiplexer, and a parity or
compare bit an XOR or XNOR. A pipeline stage or a held value, such as the
third request stage of section 15.8, takes a flip-flop. The kit has no
flip-flop without a reset pin, so a register without reset is a spare
``sg13g2_dfrbpq_1`` whose RESET_B is moved to the group's tie-high. The
``sg13g2_dfrbp_1`` adds an inverted output. A long ECO wire takes the
buffer, and an antenna on it the diode.

==================== ===== ======= ==================================================
Cell                 Count Inputs  Use
==================== ===== ======= ==================================================
``sg13g2_inv_1``     2     1       polarity, the inputs of NAND forms
``sg13g2_buf_2``     1     1       a long ECO wire
``sg13g2_nand2_1``   2     2       gating and qualifying terms
``sg13g2_nand3_1``   2     3       gating and qualifying terms, sum of products
``sg13g2_nor2_1``    2     2       gating and qualifying terms
``sg13g2_nor3_1``    1     3       gating and qualifying terms
``sg13g2_and2_1``    1     2       a term without inversion
``sg13g2_or2_1``     1     2       a term without inversion
``sg13g2_a21oi_1``   1     3       AND-OR in one stage
``sg13g2_o21ai_1``   1     3       OR-AND in one stage
``sg13g2_mux2_1``    1     3       a select between two sources
``sg13g2_xor2_1``    1     2       parity and compare
``sg13g2_xnor2_1``   1     2       parity and compare
``sg13g2_dfrbpq_1``  1     3       a register with reset, or without one
``sg13g2_dfrbp_1``   1     3       a register with both outputs
``sg13g2_antennanp`` 1     1       an antenna diode for an ECO wire
``sg13g2_tielo``     6     none    ties of the 46 inputs above, 8 at most on each
``sg13g2_tiehi``     1     none    a constant 1 for an ECO
==================== ===== ======= ==================================================

A group takes 317.5 um2 in three rows about 31 um wide. The flip-flops'
inputs include their clock pins.

15.3 Groups and placement
-------------------------

Groups are placed after the first global placement, once the scan chains
are stitched, and are held where they stand while the second global
placement spreads the logic around them. They are then legalized with the
logic, before the clock trees are built. Their places come from three
rules, applied in this order.

1. A group beside each unit whose late fixes are most likely, at the
   centroid of its flip-flops: ``page_flip``, ``fabric_read``, the engine
   band's ``recolor_engine``, ``slot_search`` and ``sched_ctrl``, and each
   of the ten SRAM wrappers. A unit whose centroid lies within a quarter of
   the grid pitch of a group already placed shares that group, which
   removes three of the fifteen.
2. A regular grid of 300 um pitch over the L's cell rows. A point inside a
   macro's 40 um halo or the notch moves to the nearest free spot, and is
   dropped if that is more than half a pitch away or within half a pitch of
   a group already placed.
3. While a logic cell lies more than 280 um (Manhattan) from every group's
   centre, a group is added at that cell, up to twelve.

The target is a Manhattan distance of at most 330 um from any logic cell to
the nearest spare of each kind, measured on the routed layout
(``scripts/spare_reach.py``).

The spares layout of run S3 has 31 groups (12 beside units, 11 on the grid
and 8 added for reach), 620 spare cells and 217 tie cells, 9,843 um2 in all,
or 1.96% of the standard-cell area. Utilization of the L rises from 51.6%
(run LP2) to 52.2%, within the floorplan check's 3 points of the 52%
target. The spares do not switch, and their power is the leakage of their
cells. The measured figures of the layout are in its run records.

15.4 Tie-off
------------

Every input of a spare is on a tie-low cell of its own group, with at most
eight inputs on each tie cell, so that no tie net breaks the constraints'
fanout limit of 8 or crosses the die. Outputs are left open, and the
group's tie-high drives nothing until an ECO needs it. A spare
flip-flop has its D, CLK and RESET_B pins tied low. It is held in reset, so
its output is 0 from power-up, and it is no sink of any clock tree, so it
adds no load, skew or power to the trees. The spares are added after the
chains are stitched and are not scan flip-flops, so they sit outside the
chains. A used spare flip-flop therefore changes neither the chains' order
nor their lengths, which the tester's patterns depend on. The price is that
a spare register taken into use is not scanned. A change of logic still
changes what the chains capture, so the test patterns of a metal revision
are generated again on its netlist.

The gates and tie cells are kept from timing repair, so that repair never
resizes, moves or removes them. The spare flip-flops are left free, since
the tree builder stops on a kept flip-flop, and repair has no path through
them to act on.

15.5 Antennas
-------------

The kit's rule limits the metal area on a gate, summed over the layers
made so far, to 200 times the gate's area, unless a diffusion of at least
0.16 um2 is joined to it. A spare input's gate area is 0.2418 um2 for the
inverter and the NAND gates, so a net that is not yet joined to its driver
may hold at most 48 um2 of metal on the gate, about 240 um of
minimum-width Metal2. A spare flip-flop's D input has 0.1092 um2, which
allows about 109 um. An ECO wire of the largest reach, 330 um, can pass this. It is then
made safe in one of two ways, both in metal alone. The router hops to a
higher layer next to the gate, so that the lower layers' part near the gate
is short, or the group's ``sg13g2_antennanp`` (2.0 um2 of diffusion) is
joined to the net next to the gate. Each metal revision is checked with
the router's antenna check and the sign-off command's.

15.6 Fill
---------

Filler cells are base layers and stay as they are. The flow places no
decap cells. ECO wires run over the fillers on Metal2 and above, and use
Metal1 only inside a spare's pins and for the pin access that the router
draws there. Since no cell moves, no filler is added or removed.

15.7 What a metal-only change may change
-----------------------------------------

A metal-only change may change wires and vias of Metal1 to Metal5 and Via1
to Via4. It may not change any cell's place, master or orientation, and so
no mask of the base layers (from the wells and active area up to Cont), the
clock trees' cells, the pins or the outline. The top metals TopMetal1 and
TopMetal2 and their vias TopVia1 and TopVia2 stay as well. A spare
flip-flop put into use joins a clock leaf's net, so that net's wire changes,
while the tree's cells stay.

The router gives the changed nets global routes on Metal2 to Metal4 only,
and routes them in detail within the base's layer range, since a lower top
layer on a routed database rejects every wire above it. Each changed net is
routed again whole, so the Metal5 parts of its old wire go, and detailed
routing can still put a few of its new wires on Metal5. Metal5 and Via4
therefore count as changed. The masks that a revision changes are found by
comparing its GDS with the spares layout's, layer by layer (section 15.9).

15.8 Read enable fix
--------------------

The low-power stepping's page read enable (section 14.3) is combinational
from registers that the fabric reset clears at once. A fabric reset in the
cycle after ``flip_now`` rose therefore drops the not yet selected page's
``B_MEN`` and ``B_REN`` between ``fab_clk`` edges, against section 14.5.
A reset can also glitch an enable that is low, as ``page_valid`` and
``page_select`` clear together. The third patch on the RTL makes each
enable a register without reset, so that no reset and no stopped clock
moves a macro pin between edges.

Each enable register loads, at every edge, the enable of the cycle that
ends with this edge, or both pages if a flip can take the next edge. The
first part keeps the read once more after a fall of section 14.3's table.
Outside a flip cycle the enable of the next cycle names the present page,
which the first part already holds, and in a flip cycle the first part
holds both pages, so only a flip that can come at the next edge needs the
second part. That part needs the flip condition one edge ahead, and the
synchronized request that ``flip_now`` reads cannot be known an edge ahead
from the synchronizer's first stage, which may be metastable. The fab side therefore flips only on a request that the
synchronizer has held for one edge, through a third stage
``request_armed`` with the fabric reset, ANDed with the synchronizer's
output. The echo to the core still comes from the synchronizer's output,
and a fall of that output ends the request at once, so that once the echo
and the acknowledge are low no flip can follow, even after a stopped fab
clock (Isaba-XCS Interface Specification, section 7).

The registers and terms of the change are given in the table below, where a
name with _next is the value that a register takes at the next edge,
without the reset.

==================== ==========================================================================
Name                 Function
==================== ==========================================================================
``request_armed``    register with fab reset, loads ``request_sync``
``request_held``     ``request_sync`` and ``request_armed``
``flip_now``         ``multiframe`` and ``request_held`` and not ``ack``
``ack``              clears when ``request_held`` is low, so with ``request_sync`` as before
``ack_next``         ``flip_now`` or (``request_held`` and ``ack``)
``flip_next``        ``fab_mfp`` and ``request_sync`` and not ``ack_next``
``read_held[p]``     register without reset, loads ``read_wanted[p]`` or ``flip_next``
``page_read[p]``     ``read_held[p]``, to ``B_MEN`` and ``B_REN`` of page p's three macros
==================== ==========================================================================

``fab_mfp`` is the value that ``multiframe`` takes at the next edge, and
``flip_next`` takes ``request_held`` at the next edge as ``request_sync``
now. While no reset acts and the request does not fall, ``page_read`` in
each cycle therefore equals the low-power stepping's ``read_wanted`` or
``read_held`` for the same flip, and the pages read at each edge of the
table in section 14.3 stay as they are. E1's row now needs ``request_armed`` set as well. A
request that the synchronizer settles at E1 of a multiframe slot waits for
the next multiframe slot, as one settled at E2 already did. A request that
falls at the edge after ``fab_mfp`` was seen makes ``flip_next`` high
without a flip, so both pages are read once at the following edge. No read
is ever missed. The acknowledge clears with ``request_sync`` as before, so
the core's handshake and its settling count are unchanged. The enables
read no register of the core domain, so they carry no crossing.

A reset moves no enable between edges, since each is the output of a
register without reset. At the first edge with the fabric reset asserted,
``read_wanted`` and ``flip_next`` are 0, since the page state and
``request_sync`` are reset, so both enables are low from that edge until
the next flip. Before the first
``fab_clk`` edge after power-up the enables are unknown, as the low-power
stepping's held copies were, and the fabric reset's first edge clears them.

The change maps onto the spare cells and the nets of the spares layout as
the table below gives. Net names are those of the spares layout's netlist,
where synthesis and repair named them, and the spares used are given in
the run record of the metal revision.

=================================== ======================== ==============================================================
Term                                Spare cells              Nets of the spares layout
=================================== ======================== ==============================================================
``request_armed``                   ``sg13g2_dfrbpq_1``      D on ``u_page_flip.u_request_sync.q``, CLK on the nearest fab
                                                             clock leaf with fewer than eight sinks, RESET_B on the fab
                                                             reset net of ``request_sync``
``request_held``                    ``sg13g2_and2_1``        ``request_sync`` and ``request_armed``; the flip logic's
                                                             loads of ``request_sync`` move to its output
not ``ack_next``                    none                     the input of the inverter that drives D of ``u_page_flip.ack``
not ``flip_next``                   ``sg13g2_nand3_1``       D of ``u_fabric_read.multiframe`` (``fab_mfp`` after its
                                                             input buffer), ``request_sync``, not ``ack_next``
not ``read_wanted[p]``              2 ``sg13g2_inv_1``       D of ``u_page_flip.read_held[p]`` in the spares layout
``read_held[p]`` D                  2 ``sg13g2_nand2_1``     not ``read_wanted[p]``, not ``flip_next``
``page_read[p]``                    none                     ``read_held[p]``'s Q takes the enable net of the OR gate that
                                                             drove the page's macros, and that gate's inputs go to a tie
=================================== ======================== ==============================================================

The fix takes seven spares: one flip-flop, one AND2, one NAND3, two
inverters and two NAND2 gates, all from the groups beside ``page_flip`` and
``fabric_read``. The OR gates that drove the enables are left in place with
their inputs tied low and their outputs open.

15.9 Checks of the two revisions
--------------------------------

The spares layout is signed off as the low-power stepping is, against the
low-power RTL. The metal revision is signed off against the RTL of the
three patches and its synthesis, with its pins, their order, the outline,
the base layers and the top metals held to the spares layout's. Its masks
are found by a comparison of the two GDS files layer by layer. The read
enable check of the Isaba-XCS Verification Plan counts each page macro's
``B_MEN`` and ``B_REN`` moves between ``fab_clk`` edges and the fabric
resets that fall in a flip cycle, on the RTL and on the metal revision's
netlist.

16 Compact derivative
=====================

16.1 Purpose and what stays fixed
---------------------------------

The compact derivative holds both pages of the fabric map in three two-port
macros ``RM_IHPSG13_2P_512x32_c2_bm_bist``, where every earlier revision
used six of 256 words. Address bit 8 of each macro is the page. The
smaller macro area gives a smaller L. The RTL is the metal revision's
(section 15.9) with a fourth patch, which make applies to a copy, and the
layout is made anew from it through the spares layout's scripts, on the
derivative's own outline and macro plan.

The derivative keeps the fixed stepping's function pin for pin. Its ports
and their widths, the three clocks, the edges that carry each interface and
the pin order are those of run F1, and the derivative's view comparison
holds the pin order on each edge to that stepping's hand-off. The flip behind the ports differs from
the metal revision's in two edge cases, given in section 16.3. The locked
limits are the low-power stepping's, with one more for the die, as the
table below shows.

=============================== ==============================================
Limit                           Value
=============================== ==============================================
Core clock                      137.5 MHz, fab and ring clocks of section 6.1
Hold uncertainty                60 ps on every clock
Transition limit                0.8 ns on every net
External delays                 request 3.6 ns, command 4.0 ns, fabric
                                4.5 ns, ring 16 ns (section 8.4)
Worst service time              48 core cycles
Reload of 4,032 connections     1,500 us
Power in the workload, typical  26.0 mW
Static IR drop                  3% per rail
Top signal and supply layer     TopMetal1
Die area                        at most 3,014,000 um2
=============================== ==============================================

The page macros change as given in the table below, from the kit's
abstracts. The pages take 125,650 um2 less, or 22%.

=============================== ===================== =====================
Figure                          Six 256x32 macros     Three 512x32 macros
=============================== ===================== =====================
Size of one macro               702.83 x 136.97 um    685.49 x 219.77 um
Area of one macro               96,267 um2            150,650 um2
Area of the page macros         577,600 um2           451,950 um2
Area of all SRAM macros         799,886 um2 (ten)     674,236 um2 (seven)
=============================== ===================== =====================

16.2 Macros and word layout
---------------------------

The seven SRAM macros are listed in the table below. Together they take
0.674 mm2.

================ ================================== ================ ===========================
Instance         Macro                              Size (um)        Contents
================ ================================== ================ ===========================
u_map_sel        RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  working map, input selects
u_map_vld        RM_IHPSG13_1P_256x16_c2_bm_bist    236.80 x 118.78  working map, valid bits
u_row_map        RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36   row occupancy bitmap
u_col_map        RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36   column occupancy bitmap
u_page_0 to _2   RM_IHPSG13_2P_512x32_c2_bm_bist    685.49 x 219.77  pages 0 and 1, 96 bits a slot
================ ================================== ================ ===========================

The page macros' address and word are given in the table below. The other
memories keep the layouts of section 4.2.

=================== ======================== =================================================
Memory              Address                  Word
=================== ======================== =================================================
u_page_2:_1:_0      {page, slot}             bits 6o+5:6o, field of output o
=================== ======================== =================================================

The word of slot s of page p is at address 256p + s. ``u_page_0`` holds
bits 31:0 of the 96-bit word, ``u_page_1`` bits 63:32 and ``u_page_2`` bits
95:64. Fields keep the format of section 4.2, and fields 5 and 10 still
span two macros, so every page write gives all three macros one address
and a mask each.

The wrapper ``sram_2p_512x32`` takes the place of ``sram_2p_256x32``. Its
write port is registered on ``core_clk`` with the steps of section 4.3.
The write address has 9 bits, and ``page_writer`` puts the standby page in
front of the slot as bit 8. The three wrappers share one write strobe,
where each page had its own, and their address, data and mask still load
only with a write, behind the wrapper's clock gate (section 14.2).

Port B is not registered in the wrapper. Its inputs come from fab-side
registers without reset, each of which drives all three macros, as the
table below shows.

================ ============================ =============================================
Macro pins       Register                     Value loaded at each ``fab_clk`` edge
================ ============================ =============================================
B_ADDR[7:0]      ``fabric_read.read_addr``    ``fab_slot``
B_ADDR[8]        ``page_flip.read_page``      page that the next edge reads (section 16.3)
B_MEN, B_REN     ``page_flip.page_read``      read at the next edge (section 16.4)
================ ============================ =============================================

The macros read on the next fab edge, and their data passes the parity
check into the map register on the edge after that, with no page mux.
``A_DLY`` and ``B_DLY`` are tied to 1. ``A_REN``, ``B_WEN``, ``B_DIN``,
``B_BM`` and the BIST pins are tied off, and ``A_DOUT`` is left open.

The kit's datasheet states that the two ports operate independently and
that the macro has no conflict handling. The kit's core model
(``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``) writes the array with a
nonblocking assignment and reads it in the same clock event. A port B read
on the same edge as a port A write of the same address therefore returns
the old word, and a read on a later edge returns the new one. The model
gives no unknown word for such a meeting and flags no conflict. Its timing
checks act within each port, and their notifier reaches no part of the
model.

The Liberty views relate each port A input to ``A_CLK`` alone and each
port B input to ``B_CLK`` alone. They hold no check and no arc between
``A_CLK`` and ``B_CLK``, and sign-off timing therefore sees no relation
between the ports. The figures of both sizes are given in the table below at 0.1 ns
slew on the clock and on the input, as the larger of rise and fall. Both
ports have the same tables.

=========================== ================ ================ ================ ================
Figure                      512x32 slow      256x32 slow      512x32 fast      256x32 fast
=========================== ================ ================ ================ ================
CLK to DOUT, 10 fF load     6.62 ns          5.32 ns          2.42 ns          1.94 ns
CLK to DOUT, 64 fF load     6.73 ns          5.43 ns          2.47 ns          1.99 ns
ADDR setup and hold         -0.60, 0.85 ns   -0.60, 0.85 ns   -0.18, 0.34 ns   -0.18, 0.34 ns
MEN and WEN setup and hold  0.45, 0.38 ns    0.45, 0.38 ns    0.21, 0.18 ns    0.21, 0.18 ns
REN setup and hold          0.12, 0.41 ns    0.12, 0.41 ns    0.08, 0.19 ns    0.08, 0.19 ns
DIN and BM setup and hold   -0.81, 0.98 ns   -0.81, 0.98 ns   -0.21, 0.34 ns   -0.21, 0.34 ns
=========================== ================ ================ ================ ================

The setup and hold tables of the two sizes agree within 2 ps at both
corners. The access is 1.30 ns longer at slow and 0.48 ns at fast. With the
longer access and without the page mux, the page read from ``B_CLK``
through the parity check into the map register is estimated at about 9.3
of 12.47 ns, against about 8.2 ns in section 8.3.

The design never presents one address to both ports. The core writes only
the standby page, which is the half of each macro's address space whose
bit 8 differs from the page that the fab side reads. Port B reads only the
page that ``page_select`` holds after the reading edge (section 16.3). The
core has finished every write of a target page before it raises the flip
request, and it writes the page that the fabric has left only after the
handshake of section 5.1 has ended, which is after the flip.
A rewrite of the standby page while the fabric reads the active one puts
both ports on the same macros at once, at addresses whose bit 8 differs.
The datasheet's independent ports, the Liberty views and the model put no
condition on accesses to different addresses.

16.3 Flip with the page in the address
--------------------------------------

In the metal revision the page mux chose the selected page's word at E3
with the page select set at E2. With both pages in one macro the page is
chosen by ``B_ADDR[8]`` at E2, the edge that reads slot S of the multiframe
slot. At E2 that bit must already name the page that ``page_select`` holds
after E2. The flip is therefore decided at E1 and taken at E2. At E1
``flip_due`` loads the flip condition, and ``read_page`` loads the core's
``target_launch`` where a flip is due, or else the page that
``page_select`` will hold. At E2 ``page_select`` loads ``read_page``. The
registers and terms are given in the table below, where a name with _next
is the value that a register takes at the next edge, without the reset.

===================== ==========================================================================
Name                  Function
===================== ==========================================================================
``request_armed``     register with fab reset, loads ``request_sync``
``request_held``      ``request_sync`` and ``request_armed``
``ack_next``          ``flip_due`` or (``request_held`` and ``ack``)
``flip_next``         ``fab_mfp`` and ``request_held`` and not ``ack_next``
``flip_due``          register with fab reset, loads ``flip_next``, returns to the core
``page_select``       at ``flip_due`` loads ``read_page``, with page-valid and ``ack`` set
``page_select_next``  ``read_page`` at ``flip_due``, else ``page_select``
``page_valid_next``   ``flip_due`` or page-valid
``read_page``         register without reset, loads ``target_launch`` at ``flip_next``, else
                      ``page_select_next``
``page_read``         register without reset, loads ``page_valid_next`` or ``flip_next``
===================== ==========================================================================

``ack`` clears when ``request_held`` is low, as before. The echo to the
core is the synchronized ``request_sync`` or the synchronized ``flip_due``,
each through a two-stage synchronizer of its own and joined by an OR gate
in the core domain. ``fabric_read`` loses its multiframe register and its
page mux. ``fab_mfp``
now reaches ``flip_due`` and ``read_page`` through a few gates, within the
fabric budget of 7.97 ns (section 8.4).

The edges of the multiframe slot S are given in the table below for a flip
from page 0 to page 1. The fabric launches ``fab_slot`` = S with
``fab_mfp`` = 1 at E0, and the request has been synchronized at the edge
before E0 or earlier.

==== ======================================= ================== ==================================================
Edge Before the edge                         Page read          After the edge
==== ======================================= ================== ==================================================
E0   ``fab_slot`` = S-1, ``ack`` = 0,        page 0, slot S-2   ``request_armed`` = 1,
     ``request_sync`` = 1                                       ``fab_slot`` = S, ``fab_mfp`` = 1
E1   ``fab_mfp`` = 1, ``request_held`` = 1,  page 0, slot S-1   ``read_addr`` = S, ``flip_due`` = 1,
     ``ack_next`` = 0, so ``flip_next`` = 1                     ``read_page`` = 1, ``page_read`` = 1
E2   ``flip_due`` = 1, ``read_page`` = 1,    page 1, slot S     page select 1, page-valid 1, ``ack`` = 1,
     page select 0                                              ``flip_due`` = 0
E3   page select 1, outputs hold page 1's    page 1, slot S+1   map register holds page 1's word of slot S,
     word of slot S                                             ``fab_page`` = 1
==== ======================================= ================== ==================================================

Each map word still leaves the map register at E3, three fabric clocks
after its slot address, and the fabric samples it at E4. ``fab_page``
changes at E3 with the first word of the new page, as in the metal
revision. The four-clock deadline and the page boundary of the Isaba-XCS
Interface Specification, section 6.2, therefore hold.

The one new crossing is ``target_launch`` (``core_clk``) into
``read_page`` (``fab_clk``). It is qualified by ``request_held``, the
request synchronized at two edges, and the target is held from before the
request rises until the handshake is idle, which the echo keeps it from
being while a flip is due. The sign-off configuration lists it as a
qualified crossing, bounded as in section 7. ``page_select`` then loads
from ``read_page`` inside the fab domain, and ``flip_due`` crosses back to
the core through its own synchronizer. ``target_launch`` still has no
reset, because after a core reset withdraws the request the fab side can
load the target into ``read_page`` for up to two fab edges (three with a
metastable first stage) and flip one edge later.

The metal revision flipped at E2 on a request that the synchronizer held
at E0 and at E1. The derivative must decide at E1, and the synchronizer's
first stage, which gives the value after E1, cannot be read, so it decides
on the request held at the edge before E0 and at E0. The flip differs from
the metal revision's at the ports in two ways.

(a) A request that the synchronizer settles exactly at E0 of the
    multiframe slot waits for the next multiframe slot, where the metal
    revision flipped at its E2. A request settled at E1 waits in both. The
    flip keeps the two-edge hold of the metal revision, so that a request
    caught only in the synchronizer's first stage when ``fab_clk`` stops,
    and withdrawn meanwhile, cannot flip after the restart.

(b) A flip that is due at E1 is taken at E2 even if ``request_sync`` falls
    at E1, where the metal revision would not flip. At E1 ``read_page`` and
    ``page_read`` have already set up the read of the target at E2, and
    taking the flip keeps that word on the selected page. The acknowledge
    then rises at E2 and falls at E3, a pulse of one fab cycle. This arises
    only when the core has withdrawn the request, by the watchdog or by a
    core reset, within a few fab cycles of the multiframe marker.

Every other flip is taken at the metal revision's edge, with the same
``fab_map`` and ``fab_page``.

The echo carries ``flip_due`` to keep the hitless rule that once the echo
and the acknowledge are low no flip can follow. A flip is due from E1 to
E2 and the acknowledge is high from E2, so with the request already low the
core sees the due flip through the echo until it sees the acknowledge.
This holds with ``fab_clk`` stopped between E1 and E2, since ``flip_due``
then stays high and the core waits for the clock. Where ``request_sync``
falls and ``flip_due`` rises at E1, or ``flip_due`` falls and the
acknowledge rises at E2, the two synchronized copies can both read low
for one core cycle, and the core's count of 13 idle cycles (Isaba-XCS
Interface Specification, section 12.1) restarts at the next. The echo
otherwise rises and falls as in the metal revision, since a normal flip
sets ``flip_due`` only while ``request_sync`` is high, and a withdrawal
without a flip never sets it, so the core's handshake and its FLIP_TIMEOUT
completion keep their timing.

The Isaba-XCS Interface Specification, section 6.2, holds unchanged. Its
section 7 lets the fab side flip after a withdrawal until the returned
request and the acknowledge are low, and reports the outcome through the
synchronized page select, which covers (b). It states which ``fab_mfp``
takes a request, and gives the derivative's rule of (a) beside the metal
revision's. An earlier draft of the patch took the echo from
``request_armed`` alone. That covered the due flip too, but returned every
withdrawal one fab cycle later, and FLIP_TIMEOUT then completed one core
cycle past the bench's bound in 5 of the 87 synchronizer model runs (the
Isaba-XCS Design Review, section 9).

16.4 Read enable
----------------

One register without reset, ``page_read``, drives ``B_MEN`` and ``B_REN``
of all three macros. At each edge it loads page-valid as it stands after
that edge, or a flip that is due at the next edge. ``read_page``, which
drives ``B_ADDR[8]``, has no reset either, and ``B_ADDR[7:0]`` come from
``read_addr`` as before. No reset and no stopped clock therefore moves
``B_MEN``, ``B_REN`` or ``B_ADDR`` between ``fab_clk`` edges, the rule of
sections 14.5 and 15.8.

While page-valid is set the macros read at every edge, from the flip's
edge E2 on. Before the first flip after a fabric reset no word is used,
and they do not read. At the first edge with the fabric reset asserted the
macros read once more with the values loaded before the reset, a word that
the map register, held in reset, discards. At that edge
``page_valid_next`` and ``flip_next`` are 0 and ``page_select`` is 0, so
the registers take no read and page 0 until the next flip. Before the
first ``fab_clk`` edge after power-up both registers are unknown, and the
fabric reset's first edge clears them.

Port B reads only the page that ``page_select`` holds after the reading
edge, which is the active page or, at E2, the target that becomes active
there. The standby page is never read, where the metal revision read both
pages in a flip cycle. A fabric reset between E1 and E2 clears
``flip_due`` and ``page_select`` while ``read_page`` and ``page_read``
hold, and the macros read the target once at E2. The map register discards
that word, and the core does not write the target while its COMMIT is in
progress. In shift the two registers follow the shifted contents of
``page_flip``. The macros can then read either page but are not written on
port B. Port A can write either page in shift, since the wrappers' strobes
shift too, so a scan test must be followed by all three resets and a
reload (the Isaba-XCS Design Review, section 9, row C10).

16.5 Outline
------------

The outline is an L as in section 10.1, sized from the measured cell area
of the spares layout, 501,220 um2 (run S3), and the seven macros,
674,236.3 um2, at 52% utilization. With the width W fixed at 2,000 um the
bounding box and its height are::

    box = (501,220 + 674,236.3) / (0.52 x 0.75) = 3,013,991 um2
    H   = box / W = 1,507.0 um

The height is rounded down to an even number of rows, so that the notch
edge falls on a row boundary and the die stays within the box. The core
stands 5.28 um (11 sites) inside the west edge, 5.60 um inside the east
edge and 7.56 um (two
rows) inside the south and north edges, and holds 394 rows of 3.78 um. The
outline that the floorplan script derives is given in the table below.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Die                             2,000 x 1,504.44 um, 3,008,880 um2
Notch                           from (999.84, 752.22) um to the lower
                                right corner, 25.0% of the die
L core, margins off             2,221,827 um2
Cells and macros in the L core  1,175,456 um2, 52.9%
Die against section 10.1        3,371,760 um2, 362,880 um2 or 10.8% less
=============================== ==========================================

The L's core is filled a little above the target because the margins come
out of it. The floorplan check's tolerance is 3 points. The cell area is
the spares layout's with its spare groups, since the derivative carries
the same spare plan. Pins stand on the edges of section 10.3 in the fixed
stepping's order, with the west pins from the engine band down and the
command link east of the bitmaps.

16.6 Macro plan
---------------

The page stack stands in the left arm against the notch edge, 120 um off
it, beside ``fabric_read`` and the fab side of ``page_flip`` at the inner
corner. The bottom macro is placed MX on the core's lower edge, the second
R0 above it across a 120 um pin channel, and the third MX back to back
40 um above the second. The third macro's pin edge stands 74.65 um above
the notch edge, in the top arm. The bitmaps stand along the top edge in
R0, and the working map in MX one 120 um pin channel above the top page
macro, with 160 um between its two macros. The engine band between them is 366.9 um high, against 200.1 um in
the released layouts, and below the bitmaps the top arm holds no macro
east of ``u_map_vld``. The placed positions of the lower-left corners are
given in the table below.

================ ============== ============== ===========
Instance         x (um)         y (um)         Orientation
================ ============== ============== ===========
u_page_0         193.92         7.56           MX
u_page_1         193.92         347.33         R0
u_page_2         193.92         607.10         MX
u_map_sel        45.12          946.87         MX
u_map_vld        989.28         946.87         MX
u_row_map        45.12          1,432.52       R0
u_col_map        909.60         1,432.52       R0
================ ============== ============== ===========

The page stack's x is snapped to the site grid, which leaves 120.43 um to
the notch edge. Every macro keeps a 40 um halo, and channels between
facing pin edges are 120 um, as in section 10.2. Two channels were widened
after global routing. The page write bus runs from the engine band to all
three wrappers, past the top page macro, and at 80 um from the notch edge
(run C1) it crossed that macro on TopMetal1, the only upright layer over
it, and overflowed 11 tracks. At 80 um between the working map's macros
(run C3) two of its nets crossed ``u_map_sel`` the same way. The strip
beside the notch edge is therefore 120 um wide and the gap in the working
map 160 um, and global routing ends without overflow (run C4).

A page macro's port A has 9 address, 32 data and 32 mask nets and one net
for enable and write, all from its own wrapper. Port B has 32 data nets of
its own, and 9 address nets and one net for enable and read that all three
macros share. Each macro also gets one net of each clock. The nets that
cross each page channel are counted in the table below.

=================================== ======================================== =====
Channel                             Nets                                     Count
=================================== ======================================== =====
``u_page_0`` and ``u_page_1``       2 x 74 port A, 2 x 32 read data,         224
                                    9 read address, 1 read enable, 2 clocks
above ``u_page_2``                  74 port A, 32 read data, 9 read          118
                                    address, 1 read enable, 2 clocks
=================================== ======================================== =====

The facing pair's 224 nets compare with about 215 in section 10.2, or 221
for the low-power stepping's pair counted the same way. The 120 um
channel is kept. Each macro also has 224 tied inputs on its pin edge, each
with its own tie cell beside the pin. They take cell area in the channel
but do not cross it.

16.7 Power grid, clock trees, spares and power budget
-----------------------------------------------------

The grid is that of section 10.4. The 512x32 abstract has its supply pins
on upright Metal4 strips as the 256x32 has: ``VSS!`` in 40 strips over the
full height, ``VDD!`` in 32 strips over the lower 47.05 um and 8 over the
full height, and ``VDDARRAY!`` in 32 strips from 53.41 um to the top edge,
166.36 um long where the 256x32's are 83.56 um. The horizontal Metal5
straps at a 10 um pitch cross all three in both orientations, and the
block's supply pins stay on TopMetal1. The static IR drop is to be
measured on the layout against the specification's 3% per rail.

The clock trees are built as in section 10.5, to the targets of its table
except the SRAM lead on ``core_clk``, which is sized below. The ``core_clk`` branch of the
SRAMs now carries seven ``A_CLK`` pins, and ``fab_clk`` reaches three
``B_CLK`` pins, which lie 556 to 1,007 um (Manhattan) from the ``fab_clk``
pin.

The lead is sized from the macros' hold at the fast corner and from their
input paths, as the table below shows. The lead needed is the hold, plus
60 ps of uncertainty, less the driving register's clock-to-output delay of
0.16 ns at fast and 0.34 ns at slow, and less the wire. The 512x32's hold
equals the 256x32's at both corners.

=========================== ========= ========= ================================ ============ ============
Inputs                      Hold fast Hold slow Driven from                      Needed fast  Needed slow
=========================== ========= ========= ================================ ============ ============
A_ADDR, A_DIN, A_BM         0.34 ns   0.98 ns   wrapper registers at the pins    0.24 ns      0.70 ns
A_MEN, A_WEN                0.18 ns   0.38 ns   wrapper strobe at the pins       0.08 ns      0.10 ns
B_ADDR                      0.34 ns   0.85 ns   fab-side registers at the inner  0.24 ns less 0.57 ns less
                                                corner, 556 to 1,007 um away     the wire     the wire
B_MEN, B_REN                0.19 ns   0.41 ns   ``page_read``, as above          0.09 ns less 0.13 ns less
                                                                                 the wire     the wire
=========================== ========= ========= ================================ ============ ============

The ``core_clk`` branch of the SRAMs starts beside the hub as in section
10.5, but on the smaller die it reaches the seven macros sooner, and the
lead comes out at about 0.8 ns at slow (runs C4 and C6). Port A needs up to
0.70 ns at slow, so a lead of 0.8 ns covers its hold without hold buffers,
and at fast its lead of about 0.34 ns covers the 0.24 ns needed. Writes
lose the lead from over 4 ns of setup, and reads from the working
macros gain it. The derivative's ``core_clk`` lead target is therefore
0.8 ns within 0.2 ns, and the hold buffers of the SRAM input class fall
to about half of the spares layout's (run records). The ``fab_clk`` lead
of 0.5 ns at slow meets every port B input once the route to the macros
adds 0.07 ns, which a route of 556 um or more does, and it gives the page
read 0.5 ns. At fast the lead is about 0.14 ns (run C6), short of the
0.24 ns that ``B_ADDR`` needs before its wire, and hold repair adds the
rest in the SRAM input class. The target stays as in section 10.5.

Spares follow section 15. The units that get a group of their own are
those of section 15.3 with ``u_page_0`` to ``u_page_2`` in place of the six
page wrappers, twelve units in all. The measured groups and reach are in
the derivative's run records.

The page macros' energy per access and the page reads are given in the
table below, from the typical Liberty views (1.20 V, 25 C). Read is
``MEN`` and ``REN`` high, and write is ``MEN`` and ``WEN`` high.

===================================== ======================= =======================
Figure                                512x32                  256x32
===================================== ======================= =======================
Read energy per access                36.01 pJ                26.01 pJ
Write energy per access               42.32 pJ                33.45 pJ
Leakage of one macro                  0.32 uW                 0.16 uW
Page macros read in a fab cycle       3 of 3                  3 of 6, 6 at a flip
Read power at 77.76 MHz, page valid   8.40 mW                 6.07 mW
===================================== ======================= =======================

A page write still writes three macros. A read costs 38% more and a write
27% more, and the leakage of the three macros equals that of the six. In
the workload the fabric reads no valid page until the reload's flip near
the end, and the page macros took 0.14 mW in run LP2, so their share rises
to about 0.18 to 0.19 mW. Three wrappers fewer remove three strobe
registers and three clock gates on the free clock, and the page mux is
gone, which saves a few tens of microwatts. A new placement has moved the
clock trees' power by up to 0.24 mW (runs LP2 and S3). The derivative's
power in the workload is therefore estimated at 11.3 to 11.8 mW, against
11.322 mW for LP2 and 11.565 mW for M6. In service, with a page valid,
the reads add about 2.3 mW, so the estimate is about 16 mW against M6's
13.71 mW. These figures are estimates. The measured power is in the run
records.

16.8 Checks of the derivative
-----------------------------

The derivative is signed off against its own RTL and synthesis, with its
own configuration and the limits of section 16.1. The checks are given in
the table below, each with its section in the Isaba-XCS Verification Plan
where it has one.

=============================== ================================================= ==============================================
Check                           Passes when                                       Fault run that must fail
=============================== ================================================= ==============================================
bench, coverage, mutants        the locked bench's runs pass on the derivative's  the mutants of the sign-off command
                                RTL and netlists, within the limits
read enable check, 13.1         no move of ``B_MEN``, ``B_REN`` or ``B_ADDR[8]``  read enable or read page on the fabric reset
                                of the three macros between ``fab_clk`` edges,
                                and at least one trigger
gating check, 12.1              no read of the page that is not selected          read page loaded from ``page_select`` as it
                                                                                  stands before the edge
stopped-clock flip check, 13.2  no flip to the core's standby page after          echo without ``flip_due``
                                ``fab_clk`` restarts
port comparison                 every output port equal to the metal revision's,  page bit one edge late
                                cycle for cycle, on the bench's runs, except the
                                differences listed with their sections (16.3)
parity test, 8                  as in that section, on the three new macros and   as in that section
                                outside the locked bench
scan flush                      every chain shifts through on the routed netlist  broken copies of the netlist
layout checks                   the spares layout's checks of utilization of the  as for the spares layout
                                L, keep-outs, pin sides and order, macro
                                orientation, clock targets, hold cells and the
                                spares' reach
=============================== ================================================= ==============================================

The parity test writes its soft errors into the macros at address 256p + s
for slot s of page p. The stopped-clock flip check covers the stops of the
Verification Plan, section 13.2, with a flip due between E1 and E2.

17 Compact metal revision
=========================

17.1 Purpose and what stays fixed
---------------------------------

The compact metal revision (run CM) is the first metal-only revision of the
compact derivative C6 of section 16. It fixes three findings that were open
at C6's release from C6's spare cells: the block gets an ID code of its
own, the core holds off the page rewrite after a fabric reset until the
fabric side runs again (Isaba-XCS Design Review, section 9, row C8), and
port A of the page macros writes nothing in scan shift (row C10).

No cell is added, removed, moved, resized or turned, and only C6's spares
and tie cells are used. The clock trees' cells, the pins, their order, the
outline and every base layer stay. Wires and vias change on Via1, Metal2,
Via2 and Metal3 only, so four masks are made new and every other mask of
C6 is reused. Metal1 is unchanged as a mask, although Via1 cuts are added
and removed on the cells' Metal1 pins. The RTL change is a fifth patch on a
copy of C6's sources. The limits are C6's.

17.2 ID register
----------------

The ID register at ring index 0x00 is read-only. CM divides it into
fields: bits 31:16 hold the block identifier, bits 15:8 the derivative and
bits 7:0 the stepping within the derivative. The fields, the stepping rule and the code
of every revision are given in the Isaba-XCS Interface Specification,
section 9.2. Revisions that share a code cannot be told apart over the
ring, since none of their differences shows in a register. Their outline
or clock is known to the chip that places them, and the chip's own ID must
carry it.

The code is a constant of the ring node's read mux. Synthesis builds each
bit that is 1 from a term that rises when the command symbol reads index 0
(the ID term), so changing the code in metal means cutting that term from
the bits that go to 0 and adding it to those that go to 1. CM clears bit 8
with an AND of the read word's next state and the term's inverse, and sets
bit 9 with an OR of the next state of bit 9 and the term (section 17.5). A
later metal revision can change the stepping field the same way, on the
same four masks. Each such change needs one AND2 or one OR2 for each bit,
and the ID term and its inverse near the ring node, which CM leaves built.

17.3 Rewrite hold-off after a fabric reset
------------------------------------------

After a fabric reset the core sees page-valid fall, takes the page opposite
the synchronized page select as its standby and rewrites it from the
working map (section 7). With ``fab_clk`` stopped when the reset comes,
``read_page`` and ``page_read``, which have no reset (section 16.3), keep
the page that was active and its read enable until the next ``fab_clk``
edge. The rewrite then writes that page, and if ``fab_clk`` restarts during
the rewrite its first edge reads it at the held slot, so one edge can
present one address to both ports of a page macro (row C8).

CM starts that rewrite only after the fabric side has shown a ``fab_clk``
edge since its reset was released. The fall is still seen when C6 sees it,
so the check before COMMIT of the Isaba-XCS Interface Specification,
section 12.2, is unchanged, and only the start of the rewrite waits. The
registers and terms are given in the table below.

===================== =========== ===============================================================
Name                  Domain      Function
===================== =========== ===============================================================
``fab_live``          fab         cleared by the fabric reset, set by each ``fab_clk`` edge after it
``u_live_sync``       core        two-stage synchronizer of ``fab_live``, core reset
``fab_down``          core        not the synchronizer's output
``rewrite_go``        core        ``rewrite_pending`` and not ``fab_down``
===================== =========== ===============================================================

``rewrite_go`` takes the place of ``rewrite_pending`` where a rewrite
starts: the move from IDLE to REWRITE and the prewrite in COMMIT_DRAIN.
Where ``rewrite_pending`` holds work back, it stays: no request is taken
from the queue in IDLE and COMMIT is not sent from COMMIT_DRAIN while it is
set. The state therefore stays in IDLE, or in COMMIT_DRAIN, while the
rewrite is held. ``rewrite_pending`` is cleared in IDLE only while
``fab_down`` is low, so a held rewrite is not lost. In COMMIT_DRAIN the
prewrite starts when the 4-bit ``quiet`` count next reaches SEND_QUIET
after ``fab_down`` falls, up to 15 core cycles later.

``fab_live`` crosses to the core as a level through its own synchronizer,
and the core reads nothing else of it. The fabric reset clears ``fab_live``
and ``page_valid`` together, so ``fab_down`` rises within one core edge of
the fall of the synchronized page-valid, as the two synchronizers can
resolve the same edge differently. ``rewrite_pending`` is set one core edge
after that fall and read one edge later, so ``fab_down`` is high by the
first edge at which the rewrite could start. The first ``fab_clk`` edge
after the release is at least the third after the restart, because the
release passes the fabric reset's synchronizer, and every edge loads
``read_page`` and ``page_read`` with page 0 and no read. By the time the
rewrite starts, port B therefore reads nothing.

With ``fab_clk`` running, the rewrite starts when the synchronized
``fab_live`` rises: the length of the fabric reset plus two or three
``fab_clk`` cycles and two or three core cycles after the reset asserts,
one cycle more of either clock where its synchronizer goes metastable. C6
starts it 3 to 4 core cycles (22 to 29 ns) after the reset asserts. After
a reset of the minimum length of four ``fab_clk`` cycles (51.4 ns) CM
starts it 92 to 112 ns after the reset asserts, and the wait added to C6's
was 73 to 80 ns in a sweep over 24 phases. The wait shows at the ports as
a later ``req_ready``, later completions and a later COMMIT after a fabric
reset.

If ``fab_clk`` never restarts after a fabric reset that page-valid showed,
``fab_down`` stays high and the rewrite never starts. The core then takes
no request from the queue and sends no COMMIT, so queued requests do not
end until ``fab_clk`` runs. This departs from C6, in which requests end
and a COMMIT ends at FLIP_TIMEOUT. It follows from the two rules above: the
rewrite must come before the next request and before COMMIT (section 7 and
the Interface Specification, section 12.2), and it must not come while the
fabric side may still read the page. No spare can bound the wait, since it
would need a counter. A fabric reset that page-valid did not show (no page
was valid) sets no rewrite, and requests then end as in C6, COMMITs at
FLIP_TIMEOUT. A core reset clears ``rewrite_pending`` and the synchronizer,
so after it no rewrite is held, as in C6.

Three sequences remain in which the core can write the page that port B
still holds while ``fab_clk`` is stopped, all as in C6. A COMMIT whose flip
is due between E1 and E2 when ``fab_clk`` stops, and which a fabric reset
then clears, ends at FLIP_TIMEOUT with the target page as standby, which
port B holds. A COMMIT that times out after a fabric reset with page 1
active, page-valid not set, finds the reset page select equal to its
target 0, takes the flip as done and rewrites page 1. A core reset after a
fabric reset with ``fab_clk`` stopped takes page 1 as its standby and
clears it during initialization. In each, one address at both ports needs
``fab_clk`` to restart on a core edge that writes the held slot, and the
exposure lasts from that write until ``fab_clk`` restarts, since every
later write of the held slot goes to that page.

17.4 Port A off in scan shift
-----------------------------

In scan shift the wrappers' strobe, address, data and mask registers are on
the scan chains, so in C6 the shifted values drive ``A_MEN``, ``A_WEN``,
``A_ADDR`` and ``A_DIN`` and port A writes words of both pages (row C10).
CM drives each page macro's ``A_BIST_EN`` from ``scan_en``. With it high,
the macro takes its BIST inputs, whose clock, strobes, address and data
are tied low (datasheet of RM_IHPSG13_2P_512x32_c2_bm_bist, pin list), so
port A neither writes nor reads in shift, and the ports never meet. Port B
reads as in C6.

In capture ``scan_en`` is low and port A works as in function, so a capture
edge writes a word where the strobe register was shifted to 1. Patterns
that must keep the pages load 0 into the three ``u_page_*.macro_write``
registers before each capture. ``scan_en`` must change only while
``core_clk`` is low, because ``A_BIST_EN`` also selects the macro's BIST
clock, and a change with ``core_clk`` high gives port A a clock edge.
``A_BIST_EN`` has a pin capacitance of 4.0 fF and no timing arc in the
macro's Liberty.

17.5 Change on the spares
-------------------------

The change maps onto C6's spare cells and nets as the table below gives.
Net names are those of C6's netlist, and the script finds each net by
query: the ID term through the read word's next state of bits 0, 8 and 9,
the hold's nets through ``rewrite_pending``'s inverter and D logic, and the
scan enable and tie nets from the macros' pins.

=================================== ============================== ===========================================================
Term                                Spare cells (group)            Nets of C6
=================================== ============================== ===========================================================
``_05979_`` again                   ``sg13g2_nand2_1`` (12)        ``_05977_`` and ``_05956_``
ID term, high at an ID read         ``sg13g2_nor2_1`` (12)         ``net6778`` (in place of ``net6777``) and the NAND2 above,
                                                                   as ``_06006_`` is the NOR of ``net6777`` and ``_05979_``
ID term, low at an ID read          ``sg13g2_inv_1`` (12)          the NOR2's output
bit 8 cleared                       ``sg13g2_and2_1`` (12)         ``_06065_`` (next state of ``read_word[8]``) and the low
                                                                   term; D of ``read_word[8]`` moves to its output
bit 9 set                           ``sg13g2_or2_1`` (12)          ``_06073_`` (next state of ``read_word[9]``) and the high
                                                                   term; D of ``read_word[9]`` moves to its output
``fab_live``                        ``sg13g2_dfrbpq_1`` (00),      D on the group's tie-high, CLK on fab leaf
                                    ``sg13g2_tiehi`` (00)          ``clknet_leaf_2_fab_clk_trunk7470``, RESET_B on fab reset
                                                                   net ``net2829``
``u_live_sync`` first stage         ``sg13g2_dfrbpq_1`` (06)       D on ``fab_live``, CLK on core leaf
                                                                   ``clknet_leaf_51_core_clk_trunk7468``, RESET_B on core reset
                                                                   net ``net5722``
``u_live_sync`` second stage        ``sg13g2_dfrbp_1`` (06)        as the first stage; Q_N gives ``fab_down``, Q is open
not ``rewrite_go``                  ``sg13g2_or2_1`` (06)          ``_05904_`` (not ``rewrite_pending``) and ``fab_down``; the
                                                                   rewrite start in IDLE, ``_14933_``, moves to it from
                                                                   ``_05904_``
``rewrite_pending`` and             ``sg13g2_inv_1``,              the inverter on ``_05904_``, then a NAND2 with ``fab_down``
``fab_down``, low active            ``sg13g2_nand2_1`` (06)
clear in IDLE                       ``sg13g2_and2_1`` (06)         the NAND2 ``_18358_`` of ``rewrite_pending`` and not IDLE
                                                                   drives a new net into the AND2, which ANDs it with the
                                                                   NAND2 above and drives ``_09215_`` into the register's D
                                                                   logic
IDLE held                           ``sg13g2_inv_1``,              IDLE from the decodes ``_00566_`` (upper state bits 0) and
                                    ``sg13g2_nor3_1`` (06)         ``_00535_`` (lower bits not both 1), and the NAND2 above
prewrite held                       ``sg13g2_buf_2``,              the prewrite term ``_05908_`` through the buffer; the MUX2
                                    ``sg13g2_mux2_1`` (06)         passes it, or its input tied low while ``fab_down`` is
                                                                   high, to ``_14937_`` (the rewrite start) and ``_18360_``
                                                                   (the register's D logic)
state held                          ``sg13g2_a21oi_1``,            not (IDLE held, or the prewrite term and ``fab_down``);
                                    ``sg13g2_xnor2_1``,            the state register's shared enable term ``_08831_`` is
                                    ``sg13g2_nand2_1`` (06)        driven by a NAND2 of that and the inverse of its NAND4
                                                                   ``_17961_``, which the XNOR2 with its other input on the
                                                                   tie-low gives, so the four state bits keep their value
``A_BIST_EN`` of ``u_page_0``       ``sg13g2_buf_2`` (09)          scan enable net ``net4457`` to ``net408``, whose tie cell is
                                                                   left on a net of its own
``A_BIST_EN`` of ``u_page_1``       2 ``sg13g2_inv_1`` (09)        scan enable net ``net7737`` to ``net630``, likewise
``A_BIST_EN`` of ``u_page_2``       ``sg13g2_buf_2`` (05)          scan enable net ``net7708`` to ``net852``, likewise
=================================== ============================== ===========================================================

The change takes 24 spares from five groups: three flip-flops, one
tie-high, one NOR2, one NAND2 and one inverter for the ID term, one AND2
and one OR2 for the ID bits, one OR2, two inverters, two NAND2, one AND2,
one NOR3, one buffer, one MUX2, one A21OI and one XNOR2 for the hold, two
buffers and two inverters for the ``A_BIST_EN`` nets. 56 nets change.
The rewrite starts in IDLE through the NOR2 ``_14933_`` on ``rewrite_pending``'s inverse ``_05904_``, whose
input moves to not ``rewrite_go``, and in COMMIT_DRAIN through the NOR3
``_14936_``, whose output is gated. The state's next value also reads the
register through ``_17959_`` and ``_17964_``, in both senses, so the state
register's enable is held instead of those gates being changed. The
spare flip-flops are not on a scan chain, as no spare is, and join clock leaves that keep to Metal1 to Metal3 with
fewer than eight sinks. The two core-domain leaf branches are long, since
the leaves near ``sched_ctrl`` reach Metal4. The ID term's NOR input
``net6777`` reaches Metal4, so the twin inverter's output ``net6778`` takes
its place, and ``_05979_`` reaches Metal4 and is built again by a spare
NAND2 from ``_05977_`` and ``_05956_``. Every net that takes a load keeps
within the fanout limit of 8. The groups are the nearest with free cells,
except that group 03 is left out: the router reached its cells only by
moving ``net2812`` from Via3 up, whose old wire then shorted the new one.

17.6 Masks
----------

The change fits Via1 to Metal3 because every net that it touches keeps to
those layers where its wire changes. A net that gains a pin gets a new
branch from its existing wire, routed on Metal2 and Metal3. The nets that
gain pins were chosen so that they reach no higher than Metal3: the ID
term's own nets reach Metal4, so the term is built again from the three
nets of its AND, the clock leaves and reset nets are the nearest that stay
on Metal3, and the ``A_BIST_EN`` nets keep their wires to the macros' pins
and change only their driver. A net that loses a pin loses only the branch
to that pin, up to the nearest point that another pin still needs, and
each such branch keeps to Metal3. Where the branch is cut at a pin, its
Via1 cut goes and the Metal1 pin stays as drawn. No floating remainder is
left: the router takes off the whole branch, so the cut adds no antenna
area and no load.

The router holds every net outside the change but may still move a held
wire to make way. Such moves stay where they keep to Metal2 and Metal3. The
script lists every held net whose wire moved from Via3 up, and those nets
take C6's wires back from C6's DEF. The layout is then read into a new
database, and the router's own check must find no violation before it is
written. The masks that changed are found by comparing CM's GDS with C6's
layer by layer, and the comparison fails on any layer outside Via1,
Metal2, Via2 and Metal3, Metal1 included.

17.7 Checks of the revision
---------------------------

CM is signed off against the fifth patch's RTL and its synthesis, with the
limits of C6, its pins, pin order, outline and base layers held to C6's
routed layout, and Metal1 and the layers from Via3 up held with it. The
checks of section 16.8 run on CM's RTL and netlist. Beside them, a directed
test of row C8's sequence shows one address at both ports on C6 and none on
CM, a scan shift test counts port A's writes on the routed netlists, and
an ID read over the ring runs on the routed netlist. The port comparison
holds CM's ports to C6's RTL with the differences of sections 17.2 and
17.3 listed.

18 Launch hold revisions
========================

18.1 Purpose and what stays fixed
---------------------------------

In every revision of sections 12 to 17, ``cfg_sync`` reset its launch
registers asynchronously with the launching domain's reset. These are
``timeout_launch`` (32 bits, FLIP_TIMEOUT from ring to core) on the ring
side, and ``status_launch`` (5 bits), ``requests_launch``,
``recolors_launch`` and ``timeouts_launch`` (32 bits each, STATUS and the
counters from core to ring) on the core side, 133 registers in all. A reset
of one domain alone, which is allowed at any time, withdraws the request at
once, while the receiver's synchronizer can still show the request for up
to three receiver cycles. The receiver could then capture a word that
changes under it, a value that nobody wrote. This breaks the Isaba-XCS
Interface Specification, section 8.1 for FLIP_TIMEOUT and section 9.1 for
the counters. Zero-delay RTL simulation cannot show it, and the crossing
bound of section 7 does not cover the assertion of a reset.

The other qualified crossing of the block, the flip target
(``target_launch`` into the fab side's page select, or into ``read_page``
in the compact derivative), already has no reset (section 6.2), and every
other crossing is a single level into a two-stage synchronizer, so no
other launched word is reset by its launching domain.

The launch hold revisions correct this and take the place of every earlier
revision, which is no longer delivered. Six of them are made by a
functional ECO on the routed layout of an earlier revision, and the two
metal revisions are made again on two of those, as the table below shows.

============================================ ====== =========================================
Revision                                     Run    Made from
============================================ ====== =========================================
base with the launch hold                    RH2    R11's routed layout
fixed revision with the launch hold          FH2    F1
speed grade with the launch hold             GH2    G6
low-power stepping with the launch hold      LH2    LP2
spares layout with the launch hold           SH2    S3
metal revision with the launch hold          MH2    SH2, by M6's metal change
compact derivative with the launch hold      CH2    C6
compact metal revision with the launch hold  CMH2   CH2, by CM's metal change
============================================ ====== =========================================

Each revision keeps the pins, their order and the outline of the revision
that it was made from, with its clocks, locked limits and constraints. RH2
is the exception for the figures: it takes the next stepping's hold
uncertainty and transition limit (section 12.3), so it replaces both R11
and E6. The logic changes only in the launch of ``cfg_sync`` and in the ID
code, and the ports behave as before except after a reset of the core or
ring domain, alone or with the other (the Interface Specification, section
8.1), and in the ID register. The RTL
change is a patch that make applies to a copy of each revision's sources,
together with the revision's new ID code.

18.2 Launch and waits
---------------------

Each direction of ``cfg_sync`` is a four-phase handshake. The launching
side loads its word on the edge that raises the request. The receiver
loads its copy on the edge after its two-stage synchronizer first shows
the request, and returns the acknowledge. The request falls when the
synchronized acknowledge rises, and the next word is launched once the
acknowledge has fallen again.

A reset of the launching domain clears the request at once. The receiver's
synchronizer can still show it on its next two edges, and on a third where
its first stage goes metastable, so the receiver can still capture for up
to three of its cycles after the reset began. The word must not change in
that time.

In the launch hold revisions the 133 launch registers have no reset, and
they load only on the edge that raises the request. The request levels
keep their reset. A launch waits while the synchronized acknowledge is
high and, after a reset of the launching domain, until the wait of the
table below has passed. Each wait's register is cleared by the reset, so no
word is loaded while the reset is asserted either. Without it a launch
register without reset would load on every edge of the reset, since the
request and the synchronized acknowledge are both held low then.

===================== =========== ===============================================================
Name                  Domain      Function
===================== =========== ===============================================================
``timeout_armed``     ring        cleared by the ring reset, set on each ring edge
``timeout_hold``      ring        synchronized acknowledge, or ``timeout_armed`` low, holds the
                                  FLIP_TIMEOUT launch
``status_wait``       core        six-bit count, cleared by the core reset, counts core edges up
                                  to 32 and stays there
``status_hold``       core        synchronized acknowledge, or ``status_wait[5]`` low, holds the
                                  status launch
===================== =========== ===============================================================

A domain reset is released on the second edge of its clock after the pin's
release (section 6.2), so it lasts more than one cycle of that clock
whatever the pin's length. The first load after a reset therefore comes as
the table below gives, counted from the domain reset's release, against
the time for which the receiver can still capture the withdrawn request.

================================== ========================= =============================== =====================
Crossing                           First load                After the reset began           Receiver can capture
================================== ========================= =============================== =====================
FLIP_TIMEOUT, ring to core         second ring edge          more than 3 ring cycles         up to 3 core cycles,
                                                             (120 ns)                        about 22 ns
status and counters, core to ring  33rd core edge            more than 34 core cycles        up to 3 ring cycles,
                                                             (247 ns at 137.5 MHz, 218 ns    120 ns
                                                             at 155.52 MHz)
================================== ========================= =============================== =====================

The core side's margin is smallest at the speed grade's 155.52 MHz, about
98 ns. The sign-off configurations waive both crossings with the reason
that the word is held in its launch register while the request is high and
captured on the synchronized request. With the waits this holds across a
reset of either domain as well. What the ports and registers show after
each reset is given in the Interface Specification, section 8.1.

18.3 ECO on the routed layouts
------------------------------

Each of the six routed revisions from R11 to C6 takes the patch by a
functional ECO on its own routed layout, in the steps below.

1. The netlist is edited by one script for every revision, which finds
   registers and ports by name. Each launch register's reset pin moves to
   a tie-high cell of its own. The one launch register whose reset value
   was 1 (bit 17 of FLIP_TIMEOUT) held its complement, so it gets an
   inverter at its data input and one before its loads, the scan chain
   excepted. The seven flip-flops and the terms of section 18.2 are added,
   and the loads of each synchronized acknowledge move to its hold term,
   the scan data pins excepted. The flip-flops are scan flip-flops
   (``sg13g2_sdfrbpq_1``) with the scan enable of the request register of
   their direction, and join that register's chain just ahead of it:
   ``timeout_armed`` before ``timeout_request`` on the ring chain, and
   ``status_wait[0]`` to ``[5]`` in order before ``status_request`` on a
   core chain. The cell has no inverted output, so an inverter gives the
   complement of ``timeout_armed`` and of ``status_wait[5]``. Six gates set
   the ID bit of section 18.4. Reset buffers left without loads are
   removed.
2. The new cells are placed and routed by the flip fix's edit script.
3. Two rounds of hold and transition repair follow.
4. The launch registers are renamed as registers without reset, and the
   router's own check and the antenna check must find no violation before
   the layout is written.

The edits add 164 cells in every revision: 134 tie cells (one for each
launch register's reset pin and one on the data input of
``timeout_armed``), the 7 flip-flops, the 2 inverters of their
complements, the 2 OR2 hold terms, the count's 11 gates, the 2 inverters
of the register that held its complement and the 6 gates of the ID bit. In
runs RH2 to CH2 each edit also removed 2 to 7 reset buffers left without
loads and renamed 133 registers, the largest legalization move of a new
cell was 13 to 58 um, and every layout ended with no router and no antenna
violation. The chain that takes the six core flip-flops is six longer than
the others of its clock, 736 against 730 or 731 flip-flops (701 against
695 on CH2), and the ring chain holds 255.

The metal revisions are made again by their own metal changes, M6's
(section 15.8) on SH2 for MH2 and CM's (section 17.5) on CH2 for CMH2.
Each changes only the layers of its change against its start (sections
15.7 and 17.6). The functional ECO adds cells, so the six layouts that it
makes need every mask new. MH2 and CMH2 reuse the base layers of SH2 and
CH2.

Each new flip-flop joins the leaf of its clock tree nearest the request
register among the leaves of ``cfg_sync``'s registers with fewer than 8
loads, the fanout limit. Where those are full, it takes another leaf of
the tree that drives flip-flops alone, no later than theirs and within
150 um, or else a new leaf buffer of the same cell beside the nearest of
them, driven from the same net. On CH2, and so on CMH2, three of the six
core flip-flops take such a new leaf, so those two add 165 cells. Without
it the nearest leaf with room gave them 1.568 ns of insertion delay and
the core clock 0.209 ns of skew, over the 0.2 ns target, where the new
leaf keeps the skew under it. The launch registers stay on their chains
with their reset pins tied off, as every register without reset is
(section 9). The chains differ between revisions, so test patterns must be
generated on each new netlist.

18.4 ID code
------------

The edit sets stepping bit 1 of the code of the revision that it starts
from. It builds the ID term of section 17.2 again from the ring inputs and
the ring node's position and release registers, and adds the term to the
next state of ``read_word[1]``. On CH2, CM's metal change then sets the
derivative field as it did on C6. The codes are given in the Interface
Specification, section 9.2. The six revisions from FH2 to CH2 share one
code, as F1 to C6 did, so they cannot be told apart over the ring.

18.5 Checks of the revisions
----------------------------

Each revision is signed off with its own configuration: the patched RTL
and its synthesis, the limits and constraints of section 18.1, and the
pins, pin order and outline held to the layout that it was made from, with
the base layers too for MH2 and CMH2. The project's own checks are given in
the table below, with their sections in the Isaba-XCS Verification Plan
where they have one.

=============================== ================================================= ==============================================
Check                           Passes when                                       Fault run that must fail
=============================== ================================================= ==============================================
reset sweep, 16                 no capture of a word that changed in the capture  the released ``cfg_sync``, the patch without
                                window or was never written, and no launch word   its two waits, and the two mutant patches
                                changed under a high request, at both core
                                clocks, with captures in every group of trials
proof of the edits, 16.3        each of the six edited netlists equal to the      RH2's edited netlist with the core-side wait
                                patched RTL's synthesis, registers paired by      taken out of its hold term
                                name
layout checks                   the checks of the revision made from: clock       as for that revision
                                targets, hold cells, floorplan and the ECO's
                                changes
scan shift, Verification Plan   every chain of each new netlist shifts through,   four broken copies of a netlist
17                              and every register with a load is on a chain
                                (MH2 and CMH2 excepted, section 9)
other checks                    the four-state reset check and synchronizer       as for those checks
                                model runs on each patched RTL, as in their
                                sections
mask comparison                 MH2 and CMH2 differ from SH2 and CH2 only on the  none of its own
                                layers of their metal changes
=============================== ================================================= ==============================================

The checks of the page logic, which the launch hold leaves as it was (the
gating, read enable and stopped-clock checks, the port comparisons, the
parity test and the compact metal revision's tests), run on the RTL of the
revisions that the launch hold revisions were made from. The read enable
check also runs on the routed netlists of MH2, CH2 and CMH2, with their own
bench. The reset sweep
fails without ``status_wait`` but cannot see the ring-side wait (the
Verification Plan, section 16.4), which rests on the argument of section
18.2 alone.

18.6 Limits
-----------

The launch hold leaves the cases below.

* A reset asserted inside the setup and hold window of the very edge that
  launches a word can leave that word mixed, since each launch register
  may or may not take the load. The request, whose own reset is
  asynchronous, can then show a short pulse, which the receiver's
  synchronizer may catch. The same holds for any register that is reset
  asynchronously at a clock edge.
* The waits of section 18.2 assume that ``ring_clk`` runs. If it is
  stopped while the ring's synchronizer holds a request from before a core
  reset, the ring captures at the restart, and a restart that falls within
  the capture window of the core's first load after the wait can still
  take a mixed word. Asserting ``ring_rst_n`` before ``ring_clk`` restarts
  clears that synchronizer and avoids the case, at the cost of the ring
  registers' values.
