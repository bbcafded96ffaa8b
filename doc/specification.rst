=======================
Kagu-RAU Specification
=======================

Kagu-RAU is the remote masked-atomic unit of the graph-analytics NIC, one per
800G port. It executes fetch-and-AND, fetch-and-OR and fetch-and-XOR under a
64-bit mask, and test-and-set, on 64-bit words of a 46-bit address space.
The words are held in a 64 KB write-back line cache of 256 sets and 4 ways
with 64-byte lines. The block is implemented flat in ASAP7 without SLVT cells
at 1.125 GHz, with 41 SRAM macros and about 80,000 placed instances
(estimate), and is signed off as one level named ``kagu_rau``.

What is seen at the ports and registers is given in Kagu-RAU Interface. This
document gives the design behind it, from the pipeline to the physical plan
and its budgets.

-----------
1 Function
-----------

A request names an operation, a word, a 64-bit operand and a 64-bit mask
(Kagu-RAU Interface, sections 3 and 4). The tag stage looks the line up in
four tag macros, one per way. The data sit in eight word banks, one per word
of the line, and each bank has four 256x64 macros, one per way, and its own
read-modify-write pipeline. The old word returns on the response link. The
newly set bits (``new & ~old``) enter the coalescing window of the bank and
leave on the event link through a 256-entry queue. A 16-entry miss unit parks
waiting requests in a 64-entry replay buffer and moves lines over the fill
and writeback links. An AXI4-Lite slave at half the core clock holds the
address window, the event age and the counters.

The units and their modules are listed below.

==================  ====================================================================
Module              Function
==================  ====================================================================
``kr_ingress``      Request port register, window check, stage A and admission
``kr_tag``          Tag macros, pseudo-LRU bits, way compare, tag clearing after reset
``kr_bank``         Read-modify-write pipeline of one bank, write buffer and forwarding
``kr_coalescer``    Coalescing window of one bank
``kr_event_queue``  Departure arbiter and 256 x 128 event FIFO
``kr_miss``         MSHRs, replay buffer, fill buffer, writeback buffer and fill sequence
``kr_response``     Response queue at the west edge
``kr_csr``          Configuration registers and counters (``clk`` domain)
``kr_axil``         AXI4-Lite slave (``csr_clk`` domain)
``kagu_rau``        Top level
==================  ====================================================================

The SRAMs, the clock gates and the reset synchronizers are reached through
the wrappers ``kr_ram_256x64``, ``kr_ram_256x34``, ``kr_regfile_128x64``,
``kr_ram_64x256``, ``kr_clock_gate`` and ``kr_sync2``. The top parameter
``COALESCE_ENTRIES`` (1 to 8) sets the entries of each coalescing window.
Its value is chosen by the rule of section 14.2.

-----------
2 Pipeline
-----------

The hit path is a fixed pipeline that never stalls after stage A. Edges are
rising edges of ``clk`` counted from the edge that accepts the request
(edge 0). The stages and their actions are listed below.

====  =====  =============================================================================================
Edge  Stage  Action
====  =====  =============================================================================================
0     A      Request captured into the A register at the west edge (request handshake)
1     T      Admitted, with tag macros read and pseudo-LRU bits and MSHR match sampled
2     H      Way compare (between edges 1 and 2), operation registered in the target bank's H register
3     R      Data macro of the hit way samples the read, or the forwarded word is captured
4     M      Old and new words registered in the bank (M register)
5     W      New word enters the bank write buffer, response registered in the response queue, event registered in the bank
6     \-     Coalescer merges or allocates the event, earliest edge at which the response is accepted
====  =====  =============================================================================================

The hit latency is therefore 6 cycles against the 7-cycle limit. The spare
cycle is kept for one transport register if placement needs it. The way
compare at H and the route to the farthest bank (about 290 um) share one
cycle, which is the longest path of the block (section 14.3).

The A stage holds up to two requests. ``req_ready`` comes from a flip-flop,
so the second entry takes the request that arrives in the cycle in which the
first is refused. Requests leave A in arrival order. A request outside the
window is marked at A and passes T to W without touching the tag or data
macros, so its response leaves in order with the hits around it.

The tag macros are single-port and have no write mask, so every tag write
writes the whole entry (tag, valid and dirty). A lookup uses the port in
every cycle in which a request is admitted. The first hit on a clean line
writes its dirty bit, because every operation writes its word. The write is
decided at H and performed at the next edge, and A admits nothing at that
edge. Tag, pseudo-LRU, MSHR and way-reservation updates made at H are
visible to the request in T in the same cycle. Two requests to one missing
line therefore never allocate two MSHRs, two misses never reserve one way,
and a dirty bit is written once.

The pseudo-LRU state is a 3-bit tree per set, held in flip-flops and updated
at H on every hit and at every tag install. A miss chooses its victim among
the ways of its set that no MSHR has reserved, an invalid one first and
otherwise by pseudo-LRU.

The response queue has 16 entries and drives ``rsp_valid`` and ``rsp_data``
from its output register.

------------
3 Admission
------------

Every stall happens at A, and nothing is ever held in T to W. A request is
admitted at edge 1 only when everything that it could need downstream is
reserved for it, counting the claims of the operations already in T to W and
of the operations whose event has not yet settled. The conditions for a new
request are the following:

* A response-queue entry is free. The entry is released again if the request
  parks.
* As if it missed, a free MSHR, a free replay entry and an unreserved way in
  its set are available. These claims last until the way compare at H.
* The write buffer of its bank has room: ``wbuf_count`` plus the operations
  to that bank in T to W is below 6.
* The event queue has room: ``free_count >= reserved + 2``, where
  ``reserved`` counts the admitted operations whose event has not settled.
* No fill sequence is running, and the tag port is not taken by a dirty-bit
  write at this edge.

An event settles when it is merged into or allocated in a window (edge 6),
when the operation parks, or when the operation turns out to set no bits.
Each unsettled operation can force at most one entry out of its window, and
the ``+ 2`` covers the request being admitted and one voluntary departure
granted at the same edge. At every edge the free queue entries are then at
least the number of unsettled operations, so a forced departure always
finds room.

Replays are admitted ahead of new requests and need only a response-queue
entry, write-buffer room in their bank and event-queue room. A replay ignores
the match with its own MSHR, because its line is installed and it always
hits. It needs no MSHR, replay entry or way, which are what its own
completion frees. A request outside the window needs only a response-queue
entry.

These rules make every downstream resource a credit held at A. No bank,
window or queue can overflow, and the replays of a completed fill can always
enter, so the miss handling cannot hang.

--------------------------------
4 Write buffer and forwarding
--------------------------------

Each bank has H, R and M registers, a six-entry write buffer and four
``kr_ram_256x64`` macros, one per way. An operation reads the macro of its
way at R. The old and new words are registered at M, and the new word enters
the write buffer at W. A buffered word drains into its macro in a cycle in
which that macro is not read and has no victim read or fill write. One word
drains per cycle per bank, the oldest whose macro is free, so two buffered
writes to one word drain in order.

A bank never rereads its SRAM for back-to-back operations on one word. A
word is identified in the bank by its set and way, and the forwarding works
as follows:

* One cycle apart, the operation at M passes its new word straight to the
  operation behind it (the M-to-M loop, one cycle).
* Two or more cycles apart, the operation captures at its own R edge the
  youngest matching word among the M register and the write buffer, and skips
  the macro read. A buffered entry may then drain at that edge, because the
  word has already been captured.

The forward compare, the select and the masked modify close in one cycle.
With random addresses a bank receives one operation in eight cycles, so the
write-buffer condition at A costs well under 1% of throughput. A burst to one
way macro of one bank fills the buffer after six operations, and A then
leaves gaps in which entries drain.

------------------------------------------
5 Misses, fills and writebacks
------------------------------------------

5.1 Miss unit
=============

The miss unit has 16 MSHRs. Each holds a line address, its reserved victim
way and an ordered list of parked requests in the replay buffer (64 entries
of 256 bits, one ``kr_ram_64x256`` macro, with the list links in
flip-flops). A request whose line is absent, or whose line matches a busy
MSHR, parks at H behind the earlier requests to that line. A new MSHR
chooses its victim way at H and sends a miss when a miss credit is available
and no writeback of the same line waits in the writeback buffer. Among MSHRs
ready to send, the lowest index goes first. The victim line stays valid and
can still be hit until the fill sequence invalidates it.

A fill is taken into a two-entry fill buffer at the east edge. A fill whose
identifier names an MSHR that is not waiting for a fill is stray. It is
dropped, its fill credit is returned and it is counted. A miss or writeback
credit that would lift the count above its start value is ignored and
counted. The writeback buffer has two entries of a line address and 512
bits, and its oldest entry leaves on the writeback link when a writeback
credit is available.

5.2 Fill sequence
=================

Fills are installed one at a time, in fill-buffer order, by a fixed sequence.
The sequence starts when a fill is at the head of the fill buffer, no other
sequence is running and a writeback-buffer entry is free. The entry is
reserved for the sequence whether or not the victim is dirty. The steps are
given below, with V the edge at which the victim tag is read.

#. A stops admitting new requests and replays.
#. The sequence waits until T to W are empty and no bank reports a buffered
   word of the victim's set and way (``query_match``). With A closed, the
   buffers drain within six cycles.
#. Edge V: the tag macro of the victim way reads the victim's set.
#. Edge V+1: the victim's tag entry is written invalid, and its tag, valid
   and dirty bits are registered.
#. Edge V+2: if the victim was valid and dirty, the eight banks read the
   victim line from the macros of its way (``victim_read``).
#. Edge V+3: the banks register the victim words, and write the fill words
   into the same macros (``fill_write``).
#. Edge V+4: the victim line and its address enter the reserved
   writeback-buffer entry (if it was dirty), the tag is installed valid and
   clean, the pseudo-LRU bits are updated, and the fill-buffer entry is freed
   and its credit returned on ``fill_credit``.
#. From V+4 the parked requests are read from the replay buffer in order and
   admitted one per cycle, ahead of new requests, under the replay rules of
   section 3.
#. A admits new requests again after the last replay has entered T. The MSHR
   and its reserved way are freed when that replay passes H, and the release
   is visible to the request behind it in T.

A fill takes about ten cycles of the front end, and a cache-resident workload
has none in steady state. Because T to W and the buffered words of the
victim are empty before the victim is read, no operation on the victim can
write after the eviction, and no late dirty-bit write can rewrite the new
tag entry. Because A to H are empty before the first replay, no request can
park on the MSHR after its list has been read, and park writes never collide
with replay reads in the replay buffer. Because the writeback-buffer entry
is reserved before the victim tag is touched, a dirty victim can never
overwrite a line that is still waiting for a writeback credit.

5.3 Link ordering
=================

The host fabric returns, for a miss, line data that includes every writeback
of that line transferred before the miss. The block never sends a miss for a
line whose writeback has not yet been transferred. Credits are counted by
the sender. The block starts with 4 miss credits and 2 writeback credits,
and the fabric starts with 2 fill credits. The fabric's link logic is reset
with the block's core reset and discards the reads that it holds.

-----------
6 Events
-----------

Each bank registers at W the newly set bits of its operation with the word
address, when they are nonzero (``evt_valid``). Its coalescing window has
``COALESCE_ENTRIES`` entries, each with a word address, a 64-bit set of bits
and a 16-bit saturating age. At edge 6 the event is handled as follows:

* It merges by OR into the entry with its word address, unless that entry
  leaves in the same cycle. The address match and the merge close in one
  cycle.
* Otherwise it takes a free entry.
* Otherwise (window full) the oldest entry makes a forced departure in the
  same cycle and the event takes its place.

An entry also leaves voluntarily, oldest first, when its age reaches
EVENT_AGE or when the pipeline is idle (``flush``: A to W hold no request and
no replay is pending). Voluntary departures are allowed only while
``free_count >= reserved + 2`` (``allow_voluntary``), so an aged or idle
departure of one bank can never take the entry reserved for a forced
departure of another. The arbiter grants one departure per cycle, a forced
departure always in the cycle it is asked, and otherwise round-robin over
the banks. At most one operation per cycle reaches the windows, so forced
departures never exceed the arbiter's rate.

The event queue is a 256 x 128 FIFO built from four ``kr_regfile_128x64``
macros (two wide, two deep) with a registered output stage, which drives the
event link. ``free_count`` counts its free entries including the output
register. No event is dropped, and the events of one word leave in the order
of their operations. What this guarantees at the event link is given in
Kagu-RAU Interface, section 8.

-------------
7 Memories
-------------

The 41 macros are the kit's fake SRAMs, each behind a wrapper. Their roles,
sizes and power estimates are listed below. The power figures come from
abstract models and are estimates.

===================  ======================  =====  ===============  ==========  ============
Role                 Macro                   Count  Size (um)        mW each     mW total
===================  ======================  =====  ===============  ==========  ============
Data, bank b way w   fakeram_256x64          32     16.72 x 42.00    3.0         96.0
Tag, way w           fakeram7_256x34         4      8.93 x 42.00     1.8         7.2
Event queue          fakeregfile_128x64      4      8.36 x 33.60     2.0         8.0
Replay buffer        fakeram7_64x256         1      33.25 x 46.80    4.0         4.0
Total                                        41                                  115.2
===================  ======================  =====  ===============  ==========  ============

The macros cover 26,650 um2. Their contents are unknown at power-up. After
the core reset the tag stage writes all 256 sets invalid in 256 cycles, and
``req_ready`` stays low until it finishes. The data, event-queue and replay
macros need no clearing, because nothing is read from them before it is
written. The behavioural models of the four macro types are written by the
project and read before they write.

----------------------------------
8 Clocks, resets and modes
----------------------------------

The clocks and resets are input ports on the north edge, listed below.

=============  =====================================================================
Port           Function
=============  =====================================================================
``clk``        Core clock, 1.125 GHz (888.889 ps)
``csr_clk``    CSR clock, 562.5 MHz, divided by two from ``clk`` outside the block, rising edges aligned
``rst_n``      Core reset, active low, asynchronous at the port
``csr_rst_n``  CSR reset, active low, asynchronous at the port
=============  =====================================================================

Each reset is synchronized into its own domain by ``kr_sync2``, two plain
flip-flops clocked by the domain clock without a reset pin, and then acts
synchronously, because the kit's scan flip-flops have no asynchronous reset.
``rst_n`` gives ``core_rst_n`` and ``csr_rst_n`` gives ``csr_rst_sync_n``.
Control registers have a synchronous reset, and datapath registers that
need none have none. The valid and credit registers at the input ports are
reset too, so that nothing received while a domain is in reset takes effect
after it. The timing seen at the ports is given in Kagu-RAU Interface,
section 12.

A reset of each domain alone does the following:

* A core reset alone clears the cache (tag clearing, 256 cycles, with
  ``req_ready`` low), the miss unit, the windows, the queues, the
  configuration and the counters. Dirty lines are lost. The AXI4-Lite slave
  refuses new accesses until the core leaves reset, and an access already
  accepted completes with SLVERR unless its acknowledge had crossed before.
* A CSR reset alone abandons the AXI4-Lite access in progress and keeps the
  configuration and counters. The core runs on.

No port accepts a transfer while the logic behind it is in reset.

The block has two modes, ``func`` and ``shift``. In ``shift`` both clock
ports carry the 100 MHz scan clock and ``scan_en`` is 1. The clock gates take
``scan_en`` as their test enable, so every flip-flop is clocked while
shifting.

Clock gates (``kr_clock_gate``) gate each bank, each coalescer entry group
and the CSR block. A bank is enabled by any operation, write-buffer entry,
fill or victim access in that bank, and by reset. A coalescer group is
enabled by an arriving event, a departing entry or reset. Every enable is a
function of registered state only, with no combinational path from an input
port.

----------------
9 CSR crossing
----------------

The ``csr_clk`` domain holds only the AXI4-Lite slave ``kr_axil``. The
configuration registers and the counters live in ``kr_csr`` in the ``clk``
domain. The clocks are synchronous and the crossing is timed, with no
synchronizer. An access crosses as follows:

#. ``kr_axil`` takes the address (and data) handshakes, holds the access
   (write flag, address, data and strobes) in registers and flips
   ``req_toggle``.
#. ``kr_csr`` performs the access once when ``req_toggle`` differs from its
   ``req_seen``, sets ``req_seen``, returns ``ack_rdata`` and ``ack_error``
   and flips ``ack_toggle``.
#. ``kr_axil`` completes the access when ``ack_toggle`` differs from its
   ``ack_seen``, and sets ``ack_seen``.

A strobe one ``csr_clk`` cycle long would be seen at two ``clk`` edges, and
the toggle makes a write act exactly once.

While either domain is in reset, ``kr_csr`` copies ``req_toggle`` into
``req_seen`` without performing an access, and ``kr_axil`` copies
``ack_toggle`` into ``ack_seen``. A reset of one domain alone can therefore
neither make a phantom access (after an odd number of accesses the toggles
would otherwise differ) nor repeat an old write after a core reset. An
access in flight when the core reset arrives completes with SLVERR, unless
its acknowledge crossed before ``kr_axil`` saw the reset. ``kr_axil`` flips
``req_toggle`` at the edge of the last handshake, so an access whose
handshakes precede a CSR reset is always performed before ``kr_csr`` sees
that reset. The reset state of each domain is passed to the other as a
timed signal (``core_in_reset`` and ``csr_in_reset``). Each reset must be
held for at least 8 ``csr_clk`` cycles, so that the other domain always sees
it.

--------------
10 Floorplan
--------------

The die is a rectangle, 1.4:1 wide, at 62% starting utilization of standard
cells and macros over the core. With about 10,900 um2 of synthesized
standard cells (estimate) and 26,650 um2 of macros it is about 291 x 208 um.
The outline is fixed at RTL freeze from the synthesized area. With A the
synthesized cell area plus the macro area, the width is the square root of
1.4 A / 0.62 and the height is the width divided by 1.4, and the coordinates
below scale with them. The chip's process-and-voltage monitor
needs a 25 x 25 um keep-out with no cells and M1 to M4 blocked, centered at
0.35 of the width and 0.55 of the height, which is about x 89 to 114 and
y 102 to 127. Only 81 um remain above it, less than two stacked data macros
(84 um), so the north band leaves a macro-free column over it.

The floorplan follows the data flow from the request ports in the west to
the fabric ports in the east. Its regions, for the estimated outline, are
listed below.

==================  ===========================  ======================================================================
Region              Position (um)                Contents
==================  ===========================  ======================================================================
West strip          x 0 to 33                    Request, response and event port registers, A stage and admission, response queue and tag stage. Tag macros in one column (R0, pins facing the tag logic)
North-west corner   x 0 to 33, above the tags    AXI4-Lite slave and CSR block
South band          x 33 to 231, y 2 to 86       Banks 4 to 7, two macros on each side of each bank's 16 um channel, pins facing the channel (R0 and MY)
South-east          x 231 to 291, y 2 to 86      Replay buffer with a channel on its pin side, miss unit
Spine               y 86 to 122                  Request broadcast, response and event return, coalescers beside their banks, lower part of the keep-out
North band          y 122 to 206                 Bank 0 at x 33 to 82, keep-out column at x 87 to 116, banks 1 to 3 at x 116 to 265
Keep-out column     x 87 to 116, above keep-out  Event-queue macros (2 x 2, facing a 12 um channel) and the event arbiter
East strip          x 265 to 291, above spine    Fill, writeback and miss port registers
==================  ===========================  ======================================================================

A bank is 16.72 + 16 + 16.72 = 49.4 um wide and two macros (84 um) high,
so four banks fill the 198 um of the south band and three fill the 149 um
east of the keep-out column. Each bank's read-modify-write logic and the hold
buffers of its SRAM inputs sit in its channel (about 50% full). The 512-bit
fill and writeback buses are split into eight 64-bit slices, and each slice
runs over its band on M6 to its bank, so no 512-bit bus crosses the spine.
Macros take R0 or MY only, so their M4 pins face a channel, with at least
2 um of halo on the pin side. Back-to-back macros may abut. The spine holds
the coalescers at about 50% for ``COALESCE_ENTRIES`` up to 8, and the entry
count is never raised above 8.

Request, response and event pins sit on the west edge, fill, writeback and
miss pins on the east edge, and AXI4-Lite, clocks, resets and scan pins on
the north edge. Port registers sit within 20 um of their pins. Signals route
on M1 to M7, and M8 and M9 carry only power.

-------------------------------
11 Power grid and IR drop
-------------------------------

The grid has M1 and M2 rails, M5, M6 and M7 straps, a macro grid that reaches
the macros' M4 pins, and a wide M8 and M9 mesh with an M8 and an M9 strap
through every bump site. Macro power is about 115 mW and logic power about
80 mW, about 195 mW or 3.2 W/mm2 over the estimated outline (estimates).

The IR analysis feeds each rail at the NIC's bump sites over the block, a
40 um array per rail. Each bump is taken as its 16 um pad footprint on the
M9 straps under it, not as one point and not over every strap. The static
drop must stay within 3% of the supply (18.9 mV at 0.63 V) on each rail from
the bump to every cell. The block is one level, and the limit is shared
between the parts of the grid, since their drops add. The budgets are
listed below.

=======================  =======  ==========
Part of the grid         Budget   At 0.63 V
=======================  =======  ==========
Bump to M7               1.6%     10.1 mV
M7 to the cells          1.4%     8.8 mV
Total, each rail         3.0%     18.9 mV
=======================  =======  ==========

The supply current is about 310 mA (estimate), shared by about 38 bump sites
per rail over the estimated outline, about 8 mA per bump.

-----------------------
12 Clock structure
-----------------------

The ``clk`` tree serves about 18,000 flip-flops from the north edge. The SRAM
clock pins are taken off before the tree is built and hung on the register
tree after it, at the buffer that clocks the registers feeding each macro,
so the macros are clocked with those registers and need fewer hold buffers.
The ``csr_clk`` tree is balanced to the ``clk`` tree at the registers that
cross between the domains. The clock gates are ICGx*_ASAP7_75t_R or
ICGx*_ASAP7_75t_L cells with their test enable tied to ``scan_en``.

-----------
13 Scan
-----------

The design has full scan with 16 chains, stitched by placement, with no
lockup latches. No chain crosses a clock domain, so the ``csr_clk`` flip-flops
form a chain of their own and the ``clk`` flip-flops share the other 15.
The longest chain then holds about 1,200 flip-flops, and a load takes about
12 us at the 100 MHz shift clock. The ``scan_out`` ports are tied to 0 in the
RTL and connected when the chains are stitched. No SLVT cell, filler or tap
appears in any netlist, and no SLVT implant shape appears in the GDS.

-----------------------------
14 Size and timing budgets
-----------------------------

14.1 Size
=========

The size estimate by unit is given below for ``COALESCE_ENTRIES`` of 8 and 6.
All figures are estimates until the first synthesis.

==========================================  =======================  =========  =========
Unit                                        Module                   8 entries  6 entries
==========================================  =======================  =========  =========
Ingress, admission and window check         ``kr_ingress``           2,000      2,000
Tag stage with pseudo-LRU and tag clearing  ``kr_tag``               4,500      4,500
Data bank, 8 copies                         ``kr_bank``              17,600     17,600
Coalescing window, 8 copies                 ``kr_coalescer``         23,200     17,400
Event queue and arbiter                     ``kr_event_queue``       2,000      2,000
Miss unit with replay, fill and writeback   ``kr_miss``              7,000      7,000
Response queue                              ``kr_response``          1,500      1,500
CSR and AXI4-Lite slave                     ``kr_csr``, ``kr_axil``  3,000      3,000
Total synthesized                           ``kagu_rau``             61,000     55,200
==========================================  =======================  =========  =========

Placement adds cells that synthesis does not make. The 3,128 SRAM inputs
need about five hold buffers each (15,600 cells), and scan hold repair, the
clock tree and repeaters add about 10,000 more. The growth is therefore
about 25,600 cells, about 42% at 8 entries, and the block reaches about
86,600 placed cells at 8 entries and about 80,800 at 6. The synthesized count
stays far below the sign-off capacity of about 110,000 cells in one level.

14.2 Choice of COALESCE_ENTRIES
===============================

``COALESCE_ENTRIES`` moves the total by about 2,900 synthesized cells per
entry, and by about 3,400 placed cells once scan repair and repeaters are
added (estimate). It starts at 6. The first synthesis and placement at 6
entries give the placed count ``P6`` and the growth of the logic, and with
them the placed cells per entry ``k``. The entry count is then set to the
value E from 1 to 8 for which ``P6 + k (E - 6)`` comes nearest 80,000 placed
cells. A value above 8 is not taken, because the spine cannot hold more
entries.

14.3 Timing
===========

The core clock period is 888.9 ps with 27 ps of setup uncertainty and 5% OCV.
The longest planned path runs from the tag macro output through the way
compare to the H register of the farthest bank. Its budget is shown below
(estimates). The macro figure rests on a typical-only view and is derated by
10%.

====================================  ==========
Part of the path                      ps
====================================  ==========
Tag macro clock to output, +10%       240
Way compare and bank select           130
Route to the farthest bank, 290 um    300
Setup at the H register               30
Path total                            700
Uncertainty and 5% OCV                62
Period                                889
Margin                                127
====================================  ==========

The forwarding loop (compare, select and masked modify, M to M) is about
470 ps and the coalescer loop (address match and merge) under 500 ps at 16
entries. Both stay single-cycle without fast cells.

The port budgets are counted from the mean clock arrival at the registers,
and the reverse signal of each link takes the budget of its edge. With the
port registers within 20 um of their pins, every port path keeps 200 ps or
more, as listed below.

======================  ===========  ==========  ======================
Ports                   Clock        Delay (ps)  Left for the path (ps)
======================  ===========  ==========  ======================
``req_`` in             ``clk``      400         462
``rsp_``, ``evt_`` out  ``clk``      355         507
``fill_`` in            ``clk``      445         417
``miss_``, ``wb_`` out  ``clk``      445         417
``axil_`` in and out    ``csr_clk``  710         1,018
======================  ===========  ==========  ======================

Inputs are driven by BUFx2_ASAP7_75t_R and outputs carry 4 fF.

-----------------------
15 Protocol models
-----------------------

The miss handling is the part of the block whose ordering and replay rules
must be right before the RTL exists, so it is model-checked in Murphi at the
smallest size at which requests collide. Two models are used. The message
model holds the miss, fill and writeback links, the MSHRs, the buffers, the
credits and the core reset, and any message that a state does not expect is
an error. The pipeline model follows stages A to W cycle by cycle with the
tag, MSHR, replay and write-buffer tables, and has only the stalls and
bypasses stated in this document. ``make model`` runs both, outside CI.

15.1 Protocol model results
===========================

The models check the following properties:

* Ownership. One MSHR per line, one reserved way per MSHR, at most one
  valid copy of a line, and no write to a victim line after its eviction
  read.
* Data. The old word of every operation is the word after all earlier
  operations on it, and a writeback carries the last value of its line.
* Order. Operations on one word and the replays of one line keep acceptance
  order, and no miss is sent while a writeback of its line waits.
* Deadlock. Every accepted request is answered and every MSHR is freed.

No results are recorded yet.
