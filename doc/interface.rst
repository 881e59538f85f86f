.. ----------------------------------------------------------------------------
.. interface.rst    Ports, word formats and registers of isaba_xcs
.. ----------------------------------------------------------------------------

=====================================
Isaba-XCS Interface Specification
=====================================

1 Design
========

Isaba-XCS assigns the middle-stage slots of a 16-port time-space-time Clos
fabric with 252 internal slots. It keeps the Paull matrix of the fabric,
serves add, delete and commit requests in arrival order, sends set and
exchange commands to the port time switches, and writes the space-stage map
that the fabric reads on its own clock. The block is one flat level,
``isaba_xcs``. This document states what is seen at the ports and registers.
Internal structure is in the Isaba-XCS Specification.

Ports, slots and timeslots are numbered from 0. Input and output ports take
values 0 to 15. Middle slots and timeslots take values 0 to 251. Slots 252 to
255 are never assigned.

2 Ports
=======

Every port of the block is listed in the table below. Each port belongs to
one clock domain and is sampled or launched on the rising edge of that clock.

==================== ===== ======= =========== ==================================================
Port                 Dir   Width   Clock       Function
==================== ===== ======= =========== ==================================================
core_clk             in    1       .           core clock, 137.5 MHz
core_rst_n           in    1       async       core domain reset, active low
fab_clk              in    1       .           fabric clock, 77.76 MHz
fab_rst_n            in    1       async       fabric domain reset, active low
ring_clk             in    1       .           ring clock, 25 MHz
ring_rst_n           in    1       async       ring domain reset, active low
req_valid            in    1       core_clk    request word valid
req_ready            out   1       core_clk    request queue can accept a word
req_data             in    32      core_clk    request word
req_done_valid       out   1       core_clk    completion pulse, one cycle
req_done_tag         out   6       core_clk    tag of the completed request
req_done_status      out   3       core_clk    completion status
req_done_slot        out   8       core_clk    slot taken or freed, or page
req_done_alt         out   8       core_clk    other slot of a recoloring swap
cmd_valid            out   1       core_clk    command word valid
cmd_ready            in    1       core_clk    time switches can accept a command
cmd_data             out   32      core_clk    command word
fab_slot             in    8       fab_clk     slot address from the fabric
fab_mfp              in    1       fab_clk     first slot of a multiframe
fab_map              out   96      fab_clk     space-stage map word
fab_page             out   1       fab_clk     active page
ring_in_data         in    8       ring_clk    ring symbol in
ring_in_frame        in    1       ring_clk    ring frame marker in
ring_out_data        out   8       ring_clk    ring symbol out
ring_out_frame       out   1       ring_clk    ring frame marker out
scan_en              in    1       per chain   scan shift enable
scan_mode            in    1       static      scan test mode
scan_in              in    8       per chain   scan chain inputs
scan_out             out   8       per chain   scan chain outputs
==================== ===== ======= =========== ==================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

3 Request link
==============

3.1 Handshake
-------------

A request word is transferred on a rising edge of ``core_clk`` where both
``req_valid`` and ``req_ready`` are high. ``req_ready`` depends only on the
state of the queue and never on ``req_valid``. It is low while the core domain
is in reset, during the 256-cycle memory initialization that follows the
release of ``core_rst_n``, and while the queue holds ``REQ_QUEUE_DEPTH``
words. ``REQ_QUEUE_DEPTH`` is 48.

3.2 Request words
-----------------

The opcode is in bits 31:30. The fields of each request are given in the
table below. Bits not named are ignored.

========== ======= ======== ================================================
Request    Opcode  Bits     Field
========== ======= ======== ================================================
ADD        01      29:26    input port
.                  25:22    output port
.                  21:14    input timeslot
.                  13:6     output timeslot
.                  5:0      tag
DELETE     10      29:26    input port
.                  25:22    output port
.                  21:14    slot that holds the connection
.                  5:0      tag
COMMIT     11      5:0      tag
reserved   00      5:0      tag
========== ======= ======== ================================================

An ADD with a timeslot above 251, a DELETE with a slot above 251, and every
word with opcode 00 completes with BAD_REQUEST and changes nothing. The block
does not track timeslots. The host must not add two connections on one input
timeslot or on one output timeslot.

3.3 Service order
-----------------

Requests are served one at a time in the order in which they were accepted.
Each request ends with exactly one completion, and completions come in the
same order. A request starts only when the command FIFO has at least 18 free
entries, so that a recoloring never stalls once it has begun.

3.4 ADD
-------

An ADD of input port i to output port o takes a middle slot as follows.

1. If no slot is free in row i, or no slot is free in column o, the request
   completes with NO_SLOT and nothing changes.
2. If some slot is free in both row i and column o, the lowest such slot m is
   taken. The block sends SET (input side, port i, slot m, input timeslot)
   and then SET (output side, port o, slot m, output timeslot). The
   completion is OK with ``req_done_slot`` = m and ``req_done_alt`` = 255.
3. Otherwise a is the lowest slot free in row i and b the lowest slot free in
   column o. Slot a is then used in column o and slot b is used in row i.
   The block walks the alternating path that starts at output o and follows
   slot a from an output to its input and slot b from an input to its
   output. Every connection on the path changes slot between a and b. The
   new connection then takes slot a. The completion is OK with
   ``req_done_slot`` = a and ``req_done_alt`` = b.

The walk of case 3 is one step per output on the path. Step k starts at
output o(k), with o(0) = o.

* If slot a at output o(k) belongs to input p, that connection moves to slot
  b. The step's EXCHANGE names output o(k) and input p, both enabled. If
  slot b at input p belongs to output q, that connection moves to slot a and
  the next step starts at q. Otherwise the walk ends.
* If slot a at output o(k) is free, the step's EXCHANGE names output o(k)
  alone, and the walk ends.

Output q, which holds slot b in row i, can never be reached, so the path
visits at most 15 outputs and at most 15 EXCHANGE commands are sent, in path
order. They are followed by the two SET commands of case 2, on slot
a. An ADD never changes a connection that is not on the path.

3.5 DELETE
----------

A DELETE names input port i, output port o and slot m. If the working map at
slot m connects output o to input i, the connection is removed in every
table, one CLEAR (input i, output o, slot m) is sent, and the completion is
OK with ``req_done_slot`` = m and ``req_done_alt`` = 255. Otherwise nothing
changes and the completion is NOT_FOUND. The slot must be named as it stands
after every earlier request has completed, because an earlier ADD can move
the connection (section 3.4, and section 10).

3.6 COMMIT
----------

A COMMIT waits until every earlier request has completed and every command
has been accepted on the command link. It then sends COMMIT naming the
standby page, and only after that command has been accepted does it ask the
fabric side to flip (section 7). When the flip has taken effect the block
rewrites the new standby page from the working map and completes the COMMIT
with OK and ``req_done_slot`` = the new active page. If the flip watchdog
expires first, the COMMIT completes with FLIP_TIMEOUT and ``req_done_slot``
gives the active page as it then stands, which tells the host whether the
flip took place. ``req_done_alt`` is 255 in both cases.

4 Completion
============

``req_done_valid`` is high for exactly one ``core_clk`` cycle per request.
The other completion outputs are valid in that cycle only. The completion
output has no backpressure. The status codes are given in the table below.

======= ============== ================================================
Code    Name           Meaning
======= ============== ================================================
0       OK             done as requested
1       NO_SLOT        ADD with its row or its column full
2       NOT_FOUND      DELETE whose slot does not hold that connection
3       BAD_REQUEST    reserved opcode or a field out of range
4       FLIP_TIMEOUT   COMMIT whose flip watchdog expired
======= ============== ================================================

For NO_SLOT, NOT_FOUND and BAD_REQUEST, ``req_done_slot`` is 0 and
``req_done_alt`` is 255.

With ``cmd_ready`` high, the queue empty, the engine idle and no standby
rewrite pending (section 7), every request other than COMMIT completes
within 48 ``core_clk`` cycles of its acceptance. While the queue is never
empty, the same bound holds from each completion to the next, for every
request other than COMMIT.

5 Command link
==============

5.1 Handshake
-------------

A command word is transferred on a rising edge of ``core_clk`` where both
``cmd_valid`` and ``cmd_ready`` are high. Once ``cmd_valid`` is high it stays
high, with ``cmd_data`` unchanged, until the word is transferred. Commands
leave in the order in which the requests produced them. ``cmd_valid`` is low
while the core domain is in reset.

5.2 Command words
-----------------

The opcode is in bits 31:29. The fields of each command are given in the
table below. Bits not named are sent as 0.

=========== ======= ======== ================================================
Command     Opcode  Bits     Field
=========== ======= ======== ================================================
SET         001     28       side (0 input time switch, 1 output)
.                   27:24    port
.                   23:16    slot
.                   15:8     timeslot
EXCHANGE    010     28       input enable
.                   27       output enable
.                   26:23    input port (0 when not enabled)
.                   22:19    output port
.                   15:8     slot a
.                   7:0      slot b
CLEAR       011     26:23    input port
.                   22:19    output port
.                   15:8     slot
CLEAR_ALL   100     .        no fields
COMMIT      101     0        page that becomes active at the next flip
=========== ======= ======== ================================================

5.3 Time switch tables
----------------------

Each port has an input time switch and an output time switch. Each switch
holds two pages, each a table indexed by middle slot that gives a timeslot or
empty. The page named by ``fab_page`` is active and the other is standby.

* SET writes the timeslot into the named slot of one switch.
* EXCHANGE swaps the entries of slots a and b in each enabled switch.
* CLEAR empties the slot in the input switch of the input port and in the
  output switch of the output port.
* CLEAR_ALL empties every entry of every standby page. The block sends it
  once after each core reset, when its memory initialization is done.
* COMMIT changes no entry. It names the page that the next change of
  ``fab_page`` makes active.

Every command changes only the standby page. On each change of ``fab_page``
the switches change their active page on the same fabric edge, then copy the
new active page into the new standby page and hold ``cmd_ready`` low until
the copy is done. The block never has a command outstanding at a flip, since
a COMMIT raises its flip request only with the command FIFO empty, and no
request is served until the COMMIT completes.

6 Fabric interface
==================

6.1 Map word
------------

``fab_map`` holds 16 output fields. The field of output port o is
``fab_map[6*o+5 : 6*o]`` and contains, from its top bit down, parity, valid
and the 4-bit input select. Parity is even over the field's six bits, so
parity equals the XOR of valid and the four select bits. A field with valid
at 0 carries no traffic. The block writes every invalid field as all zeros,
so an all-invalid word is all zeros.

6.2 Latency and page
--------------------

The fabric launches ``fab_slot`` and ``fab_mfp`` on a ``fab_clk`` edge E0.
The block samples them at E1, clocks the page macros at E2, and loads the map
register at E3. The fabric samples the map word of that slot at E4, four
fabric clocks after E0. A slot above 251 gives an all-invalid word.
``fab_slot`` may take its values in any order, and ``fab_mfp`` may come with
any slot and at any spacing.

``fab_page`` is loaded on the same edge as the map word. The first map word
read from a new page and the change of ``fab_page`` therefore appear on the
same fabric edge, E3 of the slot that carried ``fab_mfp``. The fabric and
time switches must use that edge as the boundary.

A field whose stored parity fails, in a word that is sent while the page is
valid, is sent as all zeros, and the parity error flag of the STATUS register
is set (section 9).

7 Page flip
===========

The core owns the page numbers. The flip request carries the target page,
which is held stable while the request is high. The core raises the request
on the second ``core_clk`` edge after the COMMIT command's transfer, or later
while the previous handshake is not yet idle. At the first ``fab_mfp`` that
finds the request high, the fabric side loads the target page into its page
select, sets its page-valid flag and raises its acknowledge. The core then
lowers the request and the fabric side lowers the acknowledge, which
completes a four-phase handshake. Both directions pass two-stage
synchronizers, and the fabric side returns its synchronized view of the
request to the core as well. In the metal revision of release 1.4 the
fabric side flips only on a request that its synchronizer has held for one
``fab_clk`` edge, so a request synchronized at the edge that samples
``fab_mfp`` waits for the next multiframe (the Isaba-XCS Specification,
section 15.8). Its acknowledge and returned request behave as here.

The compact derivative of release 1.5 decides the flip one ``fab_clk`` edge
earlier, at the edge that samples ``fab_mfp``, from a request that its
synchronizer has held at the two edges before, and takes it at the next
edge as the metal revision does. A request synchronized at the edge
before the one that samples ``fab_mfp`` therefore also waits for the next
multiframe. The derivative takes a flip that it has decided even if the
request falls at the edge that samples ``fab_mfp``, and it then raises the
acknowledge for one ``fab_clk`` cycle. Its returned request stays high
while a flip is decided and not yet taken. The rules of this section hold
for it otherwise (the Isaba-XCS Specification, section 16.3).

A flip watchdog counts ``core_clk`` cycles from the raising of the request.
It expires when the count reaches the FLIP_TIMEOUT register (reset value
131,072 cycles, about 953 us). On expiry the core lowers the request, waits
at least eight cycles, then waits until both the returned request and the
acknowledge are low, and then four more cycles. The first wait covers a
request that was high too briefly to have reached the returned request yet.
From that point the fabric side can no longer flip, and the
synchronized page select tells whether the flip took place. If it did, the
new standby page is rewritten before the COMMIT completes with FLIP_TIMEOUT.
The watchdog is loaded from FLIP_TIMEOUT when the request rises, and the
request is lowered after FLIP_TIMEOUT + 1 cycles without an acknowledge, so
a value of 0 still raises the request for one cycle.

If ``fab_clk`` stops after the fabric side has taken the request, the
returned request stays high and the COMMIT completes only once ``fab_clk``
runs again, because the fabric side could still flip on its next edges. If
``fab_clk`` stops before the fabric side takes the request, the COMMIT
completes with FLIP_TIMEOUT and later requests are served. An acknowledge
counts for a COMMIT only once the handshake has been idle since its request
was raised, so an acknowledge left high by a stopped ``fab_clk`` after the
previous flip is never taken for a new one. For the same reason the memory
initialization after a core reset starts only once the handshake has been
idle for 16 cycles.

The core writes only the page that the fabric has not selected. Whenever the
synchronized page-valid flag falls (a fabric reset), the core takes the page
opposite the synchronized page select as standby and rewrites it from the
working map before it serves the next request.

In the compact metal revision of release 1.6 that rewrite starts only once
the fabric side has shown a ``fab_clk`` edge since its reset was released
(the Isaba-XCS Specification, section 17.3). The rewrite still comes before
the next request, and until it has been done the core takes no request from
the queue and does not send COMMIT. Requests are still accepted while the
queue has room. The page-valid fall is seen as in the compact derivative,
so the check before COMMIT of section 12.2 is unchanged. With ``fab_clk``
running, the rewrite starts the length of the fabric reset plus two or
three ``fab_clk`` cycles and two or three ``core_clk`` cycles after the
reset asserts, one cycle more of either clock where its synchronizer goes
metastable. That is 92 to 112 ns after a reset of the minimum length,
where the compact derivative starts it 3 to 4 ``core_clk`` cycles (22 to
29 ns) after the reset asserts. The first request that the rewrite held is
taken from the queue 261 ``core_clk`` cycles after the rewrite starts, or
later while the command FIFO has fewer than 18 free entries (section 3.3).
The wait shows at the ports as a later ``req_ready``, later completions and
a later COMMIT command.

If ``fab_clk`` does not restart after a fabric reset that made page-valid
fall, the rewrite never starts in the compact metal revision. The core then
serves no request and sends no COMMIT, so queued requests do not complete
until ``fab_clk`` runs again. The compact derivative serves them, and a
COMMIT there completes with FLIP_TIMEOUT. No watchdog bounds this wait. A
fabric reset while no page was valid causes no page-valid fall and sets no
rewrite, so requests then complete as in the compact derivative, and a
COMMIT completes with FLIP_TIMEOUT. A core reset clears a held rewrite, and
section 12.4 gives what can follow it while ``fab_clk`` is stopped.

A COMMIT takes at most one multiframe plus the handshake and the rewrite of
256 slots (about 260 cycles), when the watchdog does not expire.

8 Resets
========

8.1 Reset of each domain
------------------------

Each reset asserts its domain asynchronously and is released through a
two-stage synchronizer in that domain. In scan mode the reset pin drives the
domain reset directly. The minimum length of each reset is given in the
table below, counted in its own clock, which is the slowest clock that it
must clear. The handshakes between domains return to idle through the domain
that was not reset, so no reset needs to cover a cycle of another clock.

=========== ================== ================================================
Reset       Minimum length     Effect while asserted and after release
=========== ================== ================================================
core_rst_n  4 core_clk cycles  queue emptied, request in service abandoned
                               without completion, flip request withdrawn;
                               ``req_ready``, ``req_done_valid`` and
                               ``cmd_valid`` low. After release the block
                               waits for the flip handshake to be idle, takes
                               the page opposite the synchronized page select
                               as standby, clears both working macros, both
                               bitmaps and the standby page in 256 cycles,
                               sends CLEAR_ALL and raises ``req_ready``.
                               With the handshake idle, ``req_ready`` rises
                               on the 276th ``core_clk`` edge after the
                               release, one edge later where the reset
                               synchronizer goes metastable. A busy
                               handshake adds its wait for 16 idle cycles
                               (section 7). The active page and the fabric
                               keep running. The ring keeps the values of
                               STATUS, REQUESTS, RECOLORS and TIMEOUTS
                               from before the reset, counters included,
                               until the first status transfer after it.
                               With ``ring_clk`` running, that transfer is
                               launched on the 35th ``core_clk`` edge after
                               the release, one edge later where the reset
                               synchronizer goes metastable, and the ring
                               registers take it on the third ``ring_clk``
                               edge after the launch, the fourth where the
                               ring's synchronizer goes metastable. The
                               core's copy of FLIP_TIMEOUT returns to the
                               reset value while the reset is asserted and
                               takes the ring's value at the first
                               FLIP_TIMEOUT transfer after the release.
fab_rst_n   4 fab_clk cycles   page select 0, page-valid cleared, ``fab_map``
                               all zeros and ``fab_page`` 0 until the next
                               flip. Page contents are kept. The core sees
                               page-valid fall and rewrites its standby page.
                               In the compact metal revision of release 1.6
                               the rewrite waits until the fabric side has
                               shown a ``fab_clk`` edge after the release,
                               and no request is served meanwhile (section
                               7).
ring_rst_n  4 ring_clk cycles  registers return to their reset values,
                               ``ring_out_frame`` low. The core's state is
                               kept, its copy of FLIP_TIMEOUT included,
                               until the first FLIP_TIMEOUT transfer after
                               the release returns that copy to the reset
                               value. The transfer is launched on the
                               fourth ``ring_clk`` edge after the release,
                               one edge later where the reset synchronizer
                               goes metastable, and reaches the core within
                               32 ring cycles of the release. The read-only
                               registers read their reset values until the
                               first status transfer, at most 8 ring cycles
                               after the release. Where ``core_rst_n`` was
                               released at the same time, that transfer
                               waits for the core's status launch (the
                               ``core_rst_n`` row), at most 11 ring cycles
                               after the release.
=========== ================== ================================================

No port accepts a transfer while the logic behind it is in reset.

8.2 Page macros during a reset
------------------------------

The page macros' address, enable and write inputs come from flip-flops
without asynchronous reset, so a reset assertion never changes a macro input
between clock edges. The active page therefore survives a reset of either
domain.

9 Configuration ring
====================

9.1 Frames
----------

The ring carries 8-bit symbols with a frame marker, on ``ring_clk``. Every
symbol passes through the node with a delay of exactly one ring cycle. A
frame is a run of symbols with ``ring_in_frame`` high. Its symbols are given
in the table below.

======== ==================================================================
Symbol   Content
======== ==================================================================
0        hop count
1        bit 7 write (1) or read (0), bits 6:0 register index
2 to 5   data, most significant byte first
======== ==================================================================

The node forwards every hop count decremented by one, modulo 256, so a frame
addressed to this node leaves with hop count 255. A frame whose hop count is
0 on arrival is addressed to this node. A read frame addressed to
the node leaves with symbols 2 to 5 replaced by the register value. A write
frame addressed to the node writes the register when its sixth symbol
arrives, and leaves unchanged but for the hop count. A read takes the
register value whole when symbol 1 arrives, so a counter is never torn. A
frame shorter than six symbols writes nothing. Symbols after the sixth pass
unchanged. A read of an unlisted index returns 0, and a write to a read-only
register or to an unlisted index is ignored. After a ring reset the node
forwards unchanged, and does not act on, the rest of a frame that was under
way when the reset ended.

``ring_clk`` may stop and restart at any time, within a frame too. The node
then continues where it stopped, and the core keeps its copy of
FLIP_TIMEOUT. Between frames ``ring_out_data`` is free.

9.2 Registers
-------------

The registers are listed in the table below. Counters are 32 bits, wrap, and
are cleared by a core reset. Read-only values reach the ring through the
status crossing and are at most 64 ring cycles old, except after a core
reset. From its assertion until the first status transfer after it
(section 8.1), the ring holds the values from before the reset. Each value
that crosses, a read-only value to the ring or FLIP_TIMEOUT to the core,
arrives whole as it was launched, also across a reset of either domain,
within the limits of the Isaba-XCS Specification, section 18.6. Revisions
without the launch hold of that specification's section 18 can pass a
mixed word after a reset of one domain alone.

====== ============== ==== ============ =========================================
Index  Name           Acc  Reset        Content
====== ============== ==== ============ =========================================
0x00   ID             RO   by revision  bits 31:16 block identifier 0x4958,
                                        bits 15:8 derivative (0x01 full-size
                                        block, 0x02 compact derivative), bits
                                        7:0 stepping within the derivative
0x01   FLIP_TIMEOUT   RW   0x00020000   flip watchdog limit in core cycles
0x02   STATUS         RO   0            flags, given in the next table
0x03   REQUESTS       RO   0            requests completed
0x04   RECOLORS       RO   0            ADDs that walked an alternating path
0x05   TIMEOUTS       RO   0            COMMITs completed with FLIP_TIMEOUT
====== ============== ==== ============ =========================================

The stepping field is 0 for a derivative's first layout and one more for
each later revision, whether on all masks or on metal masks only, except
that the launch hold revisions set bit 1 of the stepping of the revision
that each replaces. The codes 0x49580100 and 0x49580101 were released
before the fields were defined, so the compact derivative and its launch
hold revision read derivative 0x01. The code of every
revision is given in the table below. The launch hold revisions replace all
the others, which are no longer delivered.

============================================ ====== ============
Revision                                     Run    Code
============================================ ====== ============
base                                         R11    0x49580100
second stepping of release 1.0               E6     0x49580100
fixed revision of release 1.1                F1     0x49580101
speed grade of release 1.2                   G6     0x49580101
low-power stepping of release 1.3            LP2    0x49580101
spares layout of release 1.4                 S3     0x49580101
metal revision of release 1.4                M6     0x49580101
compact derivative of release 1.5            C6     0x49580101
compact metal revision of release 1.6        CM     0x49580201
base with the launch hold                    RH2    0x49580102
fixed revision with the launch hold          FH2    0x49580103
speed grade with the launch hold             GH2    0x49580103
low-power stepping with the launch hold      LH2    0x49580103
spares layout with the launch hold           SH2    0x49580103
metal revision with the launch hold          MH2    0x49580103
compact derivative with the launch hold      CH2    0x49580103
compact metal revision with the launch hold  CMH2   0x49580203
============================================ ====== ============

R11 and E6 share 0x49580100, and six revisions share each of 0x49580101
and 0x49580103. None of their differences shows in a register, so software
cannot tell them apart over the ring. Every other code names one
revision.

A write to FLIP_TIMEOUT reaches the core within 32 ring cycles and applies
to the next flip request.

The bits of STATUS are given in the table below. Bits 31:6 read 0.

===== =========================================================================
Bit   Content
===== =========================================================================
0     initialization done
1     core's active page. It changes when the core takes a new standby page
      (section 7). In the compact metal revision this is when the held
      rewrite starts, but a COMMIT whose check before sending finds the
      page-valid fall (section 12.2) takes the new standby page at that
      check, while the rewrite can still be held.
2     page valid
3     flip pending, high from the edge after the COMMIT command's transfer
      until the acknowledge reaches the core or the watchdog expires
4     parity error seen, cleared by a fabric reset
5     queue empty, high while no request waits in the queue. A request in
      service is not counted.
===== =========================================================================

10 Requests that meet
=====================

Where requests can meet on one slot or resource, the outcome is given in the
table below.

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
ADD and DELETE naming one slot               served in arrival order. A DELETE behind the ADD
                                             sees the connection the ADD made or moved.
ADD to a full row or column                  NO_SLOT, nothing changes, no command sent.
DELETE behind a recoloring ADD               the DELETE must name the slot after the ADD. A
                                             connection moved from a to b is found at b. A
                                             DELETE naming the old slot completes NOT_FOUND,
                                             or removes another connection of the same pair
                                             if one now sits there.
COMMIT behind unsent commands                COMMIT is sent after all earlier commands and the
                                             flip is requested only after COMMIT is accepted,
                                             so ``fab_page`` never changes while a command of
                                             the batch is unsent.
Two COMMITs with no request between          the second flips back to the other page, whose
                                             contents equal the first.
core reset during a flip                     the request is withdrawn. If the fabric had
                                             already flipped, the core finds the new page in
                                             the synchronized select after release.
fabric reset during a flip                   the fabric side restarts on page 0 with
                                             page-valid cleared. If the request is still high
                                             at a ``fab_mfp`` after the two-cycle release of
                                             the fabric side's synchronizer, it flips to the
                                             target. The core then rewrites its standby page.
                                             The COMMIT completes OK naming its target page,
                                             unless its watchdog expires first.
                                             If the reset is asserted after the acknowledge
                                             but before ``fab_page`` shows the new page, the
                                             COMMIT still completes OK naming its target. A
                                             reset asserted more than one ``core_clk`` period
                                             after E2 of the ``fab_mfp`` slot (section 6.2)
                                             finds the acknowledge taken, so the flip is
                                             lost: ``fab_page`` stays 0 and ``fab_map`` all
                                             zeros until the next flip. An earlier reset can
                                             clear the acknowledge unseen, and the fabric side
                                             then flips to the target at the first
                                             ``fab_mfp`` after release. In both cases the next
                                             COMMIT names the page opposite ``fab_page``.
ring reset during a flip                     no effect on the flip. FLIP_TIMEOUT returns to
                                             its reset value.
============================================ ===================================================

11 Test
=======

The block has eight scan chains, stitched after placement. Chains 0 to 5 are
clocked by ``core_clk``, chain 6 by ``fab_clk`` and chain 7 by ``ring_clk``.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In functional operation
``scan_out`` is low. The SRAM macros are outside the chains, and so are
the spare flip-flops that the metal revisions MH2 and CMH2 use (the
Isaba-XCS Specification, section 9). Clock gates pass the clock while
``scan_en`` is high.

In the compact metal revision of release 1.6 ``scan_en`` also drives
``A_BIST_EN`` of the three page macros. While it is high, port A takes the
macro's BIST inputs, which are tied low, so port A neither writes nor reads
in shift. Port B reads in shift as in the compact derivative. Two rules
apply to the patterns of this revision (the Isaba-XCS Specification,
section 17.4):

* ``scan_en`` must change only while ``core_clk`` is low at the page
  macros, because ``A_BIST_EN`` also selects the macro's BIST clock and a
  change with ``core_clk`` high gives port A a clock edge. The macro's
  Liberty has no timing arc on ``A_BIST_EN``, so no timing check covers
  this rule.
* In capture ``scan_en`` is low and port A works as in function, so a
  capture edge writes a word wherever the strobe register was shifted to 1.
  A pattern that must keep the page contents loads 0 into the three
  ``u_page_*.macro_write`` registers before each capture.

12 Second stepping of release 1.1
=================================

12.1 Page state after a flip
----------------------------

The second stepping of release 1.1 differs from the base in three ways: how
the core learns the outcome of a flip, a check for a fabric reset before the
flip request is raised, and the stepping field of the ID register (section
9.2).
Everything else in sections 1 to 11 holds, except the fabric-reset row of
section 10, which applies to the base only.

The acknowledge ends the request and nothing more. The core then waits as
after a watchdog expiry (section 7) until it has seen the returned request
and the acknowledge both low for 13 consecutive cycles, which takes 19 to 27
``core_clk`` cycles after the acknowledge reaches it, and reads the
synchronized page select and page-valid once. From then on the fabric side
can change them only by a fabric reset, which makes page-valid fall if it was
set, so the four synchronizers never have to agree on a short pulse.

The outcome of the read is given in the table below, for a COMMIT whose
request the acknowledge ended. A COMMIT whose watchdog expired completes as
in section 7, with FLIP_TIMEOUT in every case. An acknowledge seen on the
same cycle as the watchdog's expiry counts as an acknowledge.

================================== ==============================================
Read                               Outcome
================================== ==============================================
select = target, page-valid set    the flip took place. The other page becomes
                                   standby and is rewritten, and the COMMIT
                                   completes with OK naming the target.
select = target, page-valid clear  a fabric reset cleared the flip. The other
                                   page becomes standby and is rewritten, and
                                   the COMMIT completes with FLIP_TIMEOUT naming
                                   the target.
select differs from the target     a fabric reset cleared the flip. The target
                                   stays standby, since it already holds the
                                   working map, and the COMMIT completes at once
                                   with FLIP_TIMEOUT naming the select.
================================== ==============================================

FLIP_TIMEOUT therefore also reports a flip lost to a fabric reset in this
stepping, and TIMEOUTS counts it. A COMMIT takes the multiframe wait, the
handshake, the settling wait and the rewrite. ``req_done_valid`` of its OK
completion rises on the 280th to 283rd ``core_clk`` edge after the
``fab_clk`` edge that changes ``fab_page``, against the 261st or 262nd in
the base. Metastable synchronizers on the handshake's path can add up to
two edges here and one in the base. If ``fab_clk`` stops after the
acknowledge, the COMMIT completes only once ``fab_clk`` runs again or a
fabric reset is applied, where the base completed with OK.

12.2 Fabric reset before the flip
---------------------------------

A fabric reset that moves ``fab_page`` while commands of a COMMIT's batch are
still being sent leaves the time switches with part of the batch on the page
that becomes active. In this stepping the core waits until four cycles after
the batch's last command has been accepted, so that such a reset has shown
as a page-valid fall, before it sends the COMMIT command. If page-valid has
fallen, it first takes the page opposite the synchronized select as standby
and rewrites it, so that COMMIT names that page and the flip changes
``fab_page``. The switches then take the whole batch at the flip. The base
sends COMMIT at once and can flip to the page that ``fab_page`` already
shows.

A fabric reset that falls less than four cycles before COMMIT is sent, or
after it, is not seen in time. COMMIT can then name the page that the reset
has just made active, and the flip leaves ``fab_page`` unchanged. Every
command of the batch was accepted before the reset, so the page that the
switches made active at the reset holds the whole batch, as does the page
that the fabric then shows.

12.3 Resets during a flip
-------------------------

The table below gives the second stepping's outcome when one domain is reset
alone while a COMMIT is in progress. Once the COMMIT has completed and any
rewrite that a page-valid fall started has finished, the core's standby page
is the one opposite ``fab_page``, so every later flip changes ``fab_page``.

============================================ ===================================================
Reset                                        Outcome
============================================ ===================================================
core reset                                   as in the base (section 10). The request is
                                             withdrawn without completion, and after release
                                             the core takes the page opposite the synchronized
                                             select as standby once the handshake has been idle
                                             for 16 cycles.
fabric reset before the request is raised    section 12.2. The COMMIT flips to the page
                                             opposite ``fab_page`` and completes with OK, or,
                                             for a reset in the last four cycles before
                                             COMMIT is sent, flips to the page that the reset
                                             made active.
fabric reset after the request is raised,    the fabric side restarts on page 0 with
before the fabric side takes it              page-valid cleared and flips to the target at the
                                             first ``fab_mfp`` after release. The COMMIT
                                             completes with OK naming its target, unless the
                                             watchdog expires first. If page-valid was set
                                             before the reset, the core also rewrites its
                                             standby page after the COMMIT. A target of page
                                             0 leaves ``fab_page`` at 0, where the switches
                                             already show the whole batch.
fabric reset after the acknowledge,          the flip is lost, or taken again at the first
before the core's read                       ``fab_mfp`` after release if the reset cleared the
                                             acknowledge before the core saw it. A lost flip
                                             leaves page 0 with page-valid cleared, and the
                                             COMMIT completes with FLIP_TIMEOUT naming page 0
                                             with page 1 as standby. If page 1 was the old
                                             active page it is rewritten before the completion
                                             and again after it. A flip taken again completes
                                             with OK.
fabric reset within about two cycles of      the select and page-valid synchronizers may show
the core's read                              either side of the reset, so the COMMIT may
                                             complete with OK or FLIP_TIMEOUT naming either
                                             page. Page-valid falls in every case, and the
                                             rewrite that follows restores the standby page.
fabric reset after the core's read           the COMMIT completes as read. Page-valid falls,
                                             and the core then takes the page opposite the
                                             synchronized select as standby and rewrites it
                                             before the next request.
ring reset                                   no effect on the flip. FLIP_TIMEOUT returns to its
                                             reset value.
============================================ ===================================================

12.4 Limits of both steppings
-----------------------------

A flip request that has reached only the first stage of the fabric side's
synchronizer when ``fab_clk`` stops is invisible to the core. If the
watchdog then expires, or a core reset withdraws the request, the COMMIT
completes with FLIP_TIMEOUT, and a ``fab_mfp`` on the first edges after
``fab_clk`` restarts can still flip to the page that the core now writes.
``fab_clk`` must therefore be restarted only with ``fab_rst_n`` asserted, which
clears that stage, whenever it was stopped during a COMMIT. The time switches
must also accept a second ``fab_page`` change while they still copy their
active page after the first, which a fabric reset shortly after a flip can
cause.

The compact metal revision of release 1.6 has these limits and the ones
below (the Isaba-XCS Specification, section 17.3). After a fabric reset
that made page-valid fall, its requests and COMMITs wait without bound for
the fabric side to run (section 7), so ``fab_clk`` must run again before
the block can serve requests. A core reset also ends the wait, since it
empties the queue and clears the held rewrite, but with ``fab_clk`` stopped
it is the third sequence below.

Three sequences remain in that revision, as in the compact derivative, in
which the core can write the page that port B of the page macros still
holds while ``fab_clk`` is stopped:

1. A COMMIT whose flip is due between E1 and E2 when ``fab_clk`` stops, and
   which a fabric reset then clears, completes with FLIP_TIMEOUT with the
   target page as standby, which port B holds.
2. A COMMIT that times out after a fabric reset with page 1 active and
   page-valid not set finds the reset page select equal to its target,
   page 0, takes the flip as done and rewrites page 1.
3. A core reset after a fabric reset with ``fab_clk`` stopped takes page 1
   as standby and clears it during the memory initialization.

In each, one address is presented to both ports of a page macro if
``fab_clk`` restarts on a ``core_clk`` edge that writes the slot that port B
holds. The exposure lasts from the first write of that slot until
``fab_clk`` restarts, because every later write of the slot goes to the
same page. The kit's datasheet states that the macro has no conflict
handling (the Isaba-XCS Specification, section 16.2) and gives no outcome
for such a meeting.
