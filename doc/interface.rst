==================
Kagu-RAU Interface
==================

Kagu-RAU (level ``kagu_rau``) is a remote masked-atomic unit. It executes
fetch-and-AND, fetch-and-OR, fetch-and-XOR under a 64-bit mask and
test-and-set on 64-bit words of a 46-bit byte address space. The words are
held in a 64 KB write-back line cache (256 sets, 4 ways, 64-byte lines). The
block returns the old word of every request, reports newly set bits as
events, and moves lines to and from the host fabric over credit links. This
document specifies what is seen at the ports and registers of release 2.1,
which is offered in two speed grades with the same function (section 2).

-------
1 Ports
-------

The ports of ``kagu_rau`` are listed below in the order of the module
header. Directions are seen from the block. A clock of "-" marks a clock,
an asynchronous reset or a scan port.

==================  ===  =====  =======  =================================================================================================================
Port                Dir  Width  Clock    Meaning
==================  ===  =====  =======  =================================================================================================================
``clk``             in   1      -        Core clock, 1.125 GHz or 1.2 GHz by speed grade (section 2)
``csr_clk``         in   1      -        Register clock, ``clk`` divided by two, rising edges aligned
``rst_n``           in   1      -        Core reset, active low, asynchronous at the port
``csr_rst_n``       in   1      -        Register reset, active low, asynchronous at the port. It is the register port's ARESETn and resets its master too
``req_valid``       in   1      clk      Request valid
``req_data``        in   256    clk      Request (section 3.1)
``req_ready``       out  1      clk      Block can take a request at this edge (section 5.1)
``rsp_valid``       out  1      clk      Response valid
``rsp_data``        out  128    clk      Response (section 3.2)
``rsp_ready``       in   1      clk      Receiver takes the response
``evt_valid``       out  1      clk      Event valid
``evt_data``        out  128    clk      Event (section 3.3)
``evt_ready``       in   1      clk      Receiver takes the event
``miss_valid``      out  1      clk      Line read to the fabric, one cycle per transfer
``miss_addr``       out  40     clk      Line address of the read
``miss_id``         out  4      clk      Miss entry (MSHR) that waits for the line
``miss_credit``     in   1      clk      Returns one miss credit per cycle high
``fill_valid``      in   1      clk      Line from the fabric, one cycle per transfer
``fill_id``         in   4      clk      Miss entry that the fill answers
``fill_data``       in   512    clk      Line data, word b in bits [64b+63:64b]
``fill_credit``     out  1      clk      Returns one fill credit per cycle high
``wb_valid``        out  1      clk      Line written back to the fabric, one cycle per transfer
``wb_addr``         out  40     clk      Line address of the writeback
``wb_data``         out  512    clk      Line data, word b in bits [64b+63:64b]
``wb_credit``       in   1      clk      Returns one writeback credit per cycle high
``axil_awvalid``    in   1      csr_clk  Write address valid
``axil_awready``    out  1      csr_clk  Write address ready
``axil_awaddr``     in   12     csr_clk  Write byte address
``axil_wvalid``     in   1      csr_clk  Write data valid
``axil_wready``     out  1      csr_clk  Write data ready
``axil_wdata``      in   32     csr_clk  Write data
``axil_wstrb``      in   4      csr_clk  Write byte strobes
``axil_bvalid``     out  1      csr_clk  Write response valid
``axil_bready``     in   1      csr_clk  Write response ready
``axil_bresp``      out  2      csr_clk  Write response (0 OKAY, 2 SLVERR)
``axil_arvalid``    in   1      csr_clk  Read address valid
``axil_arready``    out  1      csr_clk  Read address ready
``axil_araddr``     in   12     csr_clk  Read byte address
``axil_rvalid``     out  1      csr_clk  Read data valid
``axil_rready``     in   1      csr_clk  Read data ready
``axil_rdata``      out  32     csr_clk  Read data
``axil_rresp``      out  2      csr_clk  Read response (0 OKAY, 2 SLVERR)
``scan_en``         in   1      -        Scan enable, 0 in functional operation
``scan_in``         in   16     -        Scan chain inputs
``scan_out``        out  16     -        Scan chain outputs, 0 in the RTL (chains are stitched in layout)
==================  ===  =====  =======  =================================================================================================================

Every output is driven from a flip-flop. The AXI4-Lite port has no AWPROT
or ARPROT. In functional operation ``scan_en`` is held at 0 and
``scan_in`` is ignored.

--------
2 Clocks
--------

The block is built once and signed off at two speed grades, whose clocks
are listed below. ``csr_clk`` is made outside the block by dividing ``clk``
by two, so that every rising edge of ``csr_clk`` coincides with a rising
edge of ``clk``. The two clocks are synchronous.

=========  ======================  ==============  ==========================
Grade      Sign-off configuration  ``clk`` period  ``csr_clk``
=========  ======================  ==============  ==========================
1.125 GHz  ``kagu_rau``            888.889 ps      562.5 MHz (1,777.778 ps)
1.2 GHz    ``kagu_rau_1200``       833.333 ps      600 MHz (1,666.667 ps)
=========  ======================  ==============  ==========================

Function, latency and throughput in cycles, register map and reset rules are
the same in both grades. In the scan shift mode both clock ports carry the
same 100 MHz scan clock in either grade and ``scan_en`` is 1.

The port budgets of the functional mode are listed below for each grade.
Each is the input or output delay that the top may spend outside the block,
counted from the mean clock arrival at the block's registers, with a minimum
delay of 0. The 1.2 GHz budgets keep the share of the period that the
1.125 GHz budgets have (x 0.9375).

===================================================  ===========  ===============  =============
Ports                                                Clock        1.125 GHz (ps)   1.2 GHz (ps)
===================================================  ===========  ===============  =============
``req_valid``, ``req_data``, ``rsp_ready``,          ``clk``      400              375
``evt_ready`` in
``req_ready``, ``rsp_*``, ``evt_*`` out              ``clk``      355              332.8
``fill_valid``, ``fill_id``, ``fill_data``,          ``clk``      445              417.2
``wb_credit``, ``miss_credit`` in
``fill_credit``, ``wb_*``, ``miss_*`` out            ``clk``      445              417.2
``axil_*`` in and out                                ``csr_clk``  710              665.6
``scan_in[14:0]``, ``scan_out[14:0]``                ``clk``      178              166.7
``scan_in[15]``, ``scan_out[15]``                    ``csr_clk``  356              333.3
===================================================  ===========  ===============  =============

In the shift mode, which is common to both grades, the functional ``clk``
ports take 445 ps, the AXI4-Lite ports 710 ps and the scan ports 2.0 ns.

All link timing in this document counts rising edges of ``clk``. The
register port counts rising edges of ``csr_clk``.

---------
3 Formats
---------

3.1 Request
===========

A request is one 256-bit word on ``req_data``. Its fields are listed below.
The word address is the byte address with its three low bits removed
(byte address [45:3]).

=========  ===========  ==================================================================
Bits       Field        Meaning
=========  ===========  ==================================================================
1:0        opcode       0 AND, 1 OR, 2 XOR, 3 TAS
17:2       identifier   Returned unchanged in the response. Identifiers need not be unique
60:18      word         Word address (43 bits)
63:61      reserved     Ignored
127:64     operand      Operand ``op``
191:128    mask         Mask ``m``
255:192    reserved     Ignored
=========  ===========  ==================================================================

The word address is divided as follows. Bank and set select where the word
is held, and the line address names the 64-byte line on the miss and
writeback links.

============  ================  ============================
Field         Word address      Width
============  ================  ============================
bank          [2:0]             3 (word of the line)
set           [10:3]            8
tag           [42:11]           32
line address  [42:3]            40
============  ================  ============================

3.2 Response
============

A response is one 128-bit word on ``rsp_data``, with the fields below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
63:0       old          Word before the operation, 0 for a window error
79:64      identifier   Identifier of the request
81:80      status       0 OKAY, 1 WINDOW_ERROR (values 2 and 3 are never sent)
127:82     zero         0
=========  ===========  =====================================================

3.3 Event
=========

An event is one 128-bit word on ``evt_data``, with the fields below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
63:0       bits         Newly set bits of the word, never 0
106:64     word         Word address (43 bits)
127:107    zero         0
=========  ===========  =====================================================

------------
4 Operations
------------

Each request inside the address window reads the addressed word (``old``),
writes ``new`` in its place and returns ``old``. The newly set bits of the
operation are ``new & ~old``. The table below gives ``new`` and the newly
set bits, with ``op`` the operand and ``m`` the mask.

======  ====  ==================================  ======================
Opcode  Name  New word                            Newly set bits
======  ====  ==================================  ======================
0       AND   ``(old & ~m) | (old & op & m)``     always 0
1       OR    ``(old & ~m) | ((old | op) & m)``   ``op & m & ~old``
2       XOR   ``(old & ~m) | ((old ^ op) & m)``   ``op & m & ~old``
3       TAS   ``old | m``                         ``m & ~old``
======  ====  ==================================  ======================

The operand of TAS is ignored. Every operation writes its word, so the line
becomes dirty even when ``new`` equals ``old``. An operation with nonzero
newly set bits contributes to an event (section 8). A word that is not in
the cache is read from the fabric first (section 5.2).

------------
5 Link rules
------------

5.1 Request, response and event links
=====================================

The request, response and event links are valid/ready links. A transfer
takes place at a rising edge of ``clk`` at which valid and ready are both
high. Once the sender raises valid it keeps valid high and the data stable
until the transfer. Ready may rise and fall freely and may be high before
valid. A reset is the only exception to these rules (section 12).

Every accepted request, inside the window or outside it, receives exactly
one response. Responses, events, misses and writebacks are caused only by
accepted requests.

``req_ready`` is driven from a flip-flop and is decided one cycle ahead, so
it never depends on ``req_valid`` of the same cycle. The block lowers it in
advance, as if every request taken but not yet looked up were to miss.
``req_ready`` therefore falls before all miss entries, all replay entries or
all four ways of a set are in use, and while any set has all four ways
reserved for fills, every request waits, whatever its set. It is also low
during tag clearing after a core reset, and while a request waits in the
input skid register because the block could not move it on when it was
taken. A port user can rely on the following:

* No request is lost, and requests are served in acceptance order
  (section 7).
* ``req_ready`` rises again once fills complete, provided the fabric keeps
  the rules of section 5.2 and the response and event links drain.
* On a cache-resident workload the throughput of section 9 is met.

How many misses or parked requests the block accepts before ``req_ready``
falls, and in which cycle it falls or rises, are not part of this interface.

5.2 Miss, fill and writeback links
==================================

The miss, fill and writeback links are credit links. The sender keeps a
credit count, a transfer spends one credit, and ``*_valid`` is high for
exactly the cycle of each transfer, so transfers can follow in consecutive
cycles. The receiver returns a credit by holding the credit input high for
one cycle, and a credit input high for k consecutive cycles returns k
credits. Credits start at the values below when the core reset ends.

===========  ==========  =============  =========================================
Link         Sender      Start credits  Credit returned when
===========  ==========  =============  =========================================
miss         block       4              the fabric takes the read (``miss_credit``)
fill         fabric      2              a fill buffer entry frees (``fill_credit``)
writeback    block       2              the fabric takes the line (``wb_credit``)
===========  ==========  =============  =========================================

A miss asks for one line (``miss_addr``). ``miss_id`` is the miss entry
that waits for it. At most one miss entry waits for a given line, and an
identifier is sent again only after the fill for its previous miss has been
received, so at most 16 reads are outstanding. The fabric answers each miss
with one fill that carries the same identifier, in any order and after any
delay. A writeback carries one dirty line that leaves the cache.

The links are ordered by one rule on each side:

* The block never sends a miss for a line while a writeback of that line is
  waiting in the block (not yet transferred).
* The fabric returns, for a miss, line data that includes every writeback of
  that line transferred before the miss.

A testbench that keeps memory contents as the fabric can therefore apply
each writeback at its transfer and answer each miss from memory at any
later time. The fabric must return every miss and writeback credit and
deliver every fill without waiting for any later transfer of the block. The
fabric never sends a fill without a fill credit.

5.3 Stray fills and excess credits
==================================

A fill is stray when its ``fill_id`` names a miss entry that is not waiting
for a fill. A miss entry waits for a fill from the edge at which it raises
``miss_valid`` for its miss until its fill is received, so a fill is stray
when its entry is idle, has not yet raised its miss or has already received
its fill. The fill is checked in the cycle after its transfer. A stray fill
is dropped when it reaches the head of the two-entry fill buffer and no fill
is being installed, and its fill credit is then returned on
``fill_credit``. With nothing ahead of it, ``fill_credit`` rises at the
second edge after the transfer. STRAY_FILLS counts it, STATUS.FABRIC_ERROR
is set (section 10), and the cache is not changed.

A pulse on ``miss_credit`` or ``wb_credit`` that would raise the block's
credit count above its start value is ignored, EXCESS_CREDITS counts it and
STATUS.FABRIC_ERROR is set. A pulse sampled at edge n is added at edge n+1,
after the credit spent by a transfer that rises at edge n+1, and is excess
when the count after that spend is at its start value.

----------------
6 Address window
----------------

A request is inside the window when

    WINDOW_BASE <= line address <= WINDOW_LIMIT

with 40-bit line addresses compared as unsigned numbers, both limits
included. After reset the window covers every address. A request outside
the window does not touch the cache. It is answered with status 1 and old
word 0, causes no event and no miss, and is counted in WINDOW_ERRORS. A
window with WINDOW_BASE above WINDOW_LIMIT holds no address.

A request is checked once, in the cycle after its acceptance, against the
window registers in the ``clk`` domain. A register write takes effect at one
``clk`` edge between its last AXI4-Lite handshake and its write response. A
request accepted up to the edge of that handshake is checked against the old
value, one accepted from the edge at which the write response becomes valid
against the new value, and one accepted in between against either. A window
that changes in two writes (low and high halves) holds a mixed value between
them. Changing the window does not change the cache. Lines outside the new
window stay cached and are written back when evicted.

-------------------------------
7 Ordering and shared resources
-------------------------------

This section gives the outcome wherever requests meet on one address or one
resource. Where nothing is said, the order is free. A reference model of the
data executes the requests to each word in the order in which they were
accepted, and every response must match it.

The outcomes are listed below.

=============================  ==========================================================================================================
Meeting point                  Outcome
=============================  ==========================================================================================================
One word                       Operations take effect and are answered in acceptance order. The old word of each response is exactly the word after all earlier operations on it, so old words are sequential. This holds across hits, misses, replays, forwarding inside a bank and evictions.
One line                       Responses to requests on one line leave in acceptance order. A request to a line that is being fetched parks behind the earlier ones, and the parked requests replay in acceptance order before any later request to that line.
Different lines                Responses may leave in any order. A hit overtakes an earlier request that waits for a fill, and fills may return in any order.
One set                        Up to four lines of one set can wait for fills at once (one reserved way each). While a set has all four ways reserved, every request, to any set, waits at the input with ``req_ready`` low until one of its fills completes. Lines of one set complete in the order in which their fills are installed.
Line being evicted             The victim line stays valid and hits until the fill for the new line starts to be installed. A later request to it misses and reads the line again, and that miss is sent only after the victim's writeback has been transferred.
Miss entries or replay buffer  Shortly before all 16 miss entries or all 64 replay entries are in use, every new request waits at the input, because any request could miss. Nothing is lost, and requests resume as fills complete.
One bank macro                 Operations to one bank (one word of the line) in consecutive cycles all proceed. When a bank's six-entry write buffer is claimed, the next request to that bank waits at the input for a cycle or more.
Writeback buffer full          When writeback credits are withheld and both writeback entries are held, the next fill waits in the fill buffer until a writeback credit returns. Requests go on meanwhile, and those to the waiting line park behind it. Later fills wait in the fill buffer and fill credits stop. Nothing is lost.
Fill being installed           While a fill is installed and its parked requests replay, every new request waits at the input (Kagu-RAU Specification, section 5.3).
Response queue full            With ``rsp_ready`` low, the block stops accepting requests (``req_ready`` low) once its response entries are claimed. Nothing is lost and order is kept.
Event queue full               With ``evt_ready`` low, the windows and the 256-entry event queue fill, then the block stops accepting requests. No event is lost or altered.
Window errors                  A request outside the window is answered through the same pipeline as a hit, in acceptance order with hits and with every request to its line. It needs no miss entry or way, so it never waits for a fill of its own. While an earlier request to its line waits for a fill, it waits at the input until that request has replayed.
Events of different words      Their order on the event link is free.
Events of one word             They leave in the order of the operations that caused them (section 8).
=============================  ==========================================================================================================

The input is served in order. A request that waits holds back every later
request, including later hits.

--------
8 Events
--------

An operation whose newly set bits are nonzero contributes them to an event
of its word. Events of one word are merged by OR inside a coalescing window
of the word's bank until the merged entry leaves for the event link. An
entry can leave once its age reaches EVENT_AGE cycles, and leaves when the
window is full and another word needs room or when the block has no
operation in progress. When an aged entry leaves is otherwise free, as is
the order of events of different words.

The guarantee for one word ``w`` is exact. Let ``n1, n2, ..., nK`` be the
nonzero newly set bits of the operations on ``w``, in acceptance order,
counting only operations accepted since the last core reset. Let
``E1, E2, ...`` be the events of ``w`` in the order they are transferred.
Then there are cut points ``0 = c0 < c1 < c2 < ...`` such that

    Ej = n(c(j-1)+1) | ... | n(cj)

for every event. Every operation with nonzero newly set bits belongs to
exactly one event, and every event holds at least one operation. An event
is transferred only after all of its operations were accepted. When the
block is idle (STATUS.IDLE = 1) the events of ``w`` cover all K operations.

A checker may therefore assert the following for every word:

* Every event has nonzero bits and names a word on which an earlier
  accepted operation newly set bits.
* The bits of an event are a subset of the union of ``ni`` over the
  operations that were accepted before it and belong to no earlier event of
  that word. No event carries a bit that no such operation newly set.
* When the block is idle, the union of the events of the word equals the
  union of its ``ni``.
* Each transition of a bit from 0 to 1 (as seen by successive operations)
  is reported by exactly one event. A bit that is set, cleared and set
  again has two transitions, and both fall into one event when the word's
  entry has not left in between. A bit set t times therefore appears in at
  least one and at most t events.

The exact property can be checked by keeping, for each word, the set of cut
points that agree with the events seen so far. The set starts as {0}. An
event ``E`` moves each cut point ``c`` to every ``c' > c`` for which the OR
of ``n(c+1)`` to ``n(c')`` equals ``E`` and ``c'`` does not exceed the number
of operations accepted before the event. The checker fails if the set
becomes empty, and at idle it requires K to be in the set.

Operations that are answered with a window error, AND operations and any
operation whose newly set bits are 0 cause no event. A core reset discards
the window and queue contents, so a checker starts every word afresh at a
core reset.

Events are not held back indefinitely. When ``rsp_ready`` and
``evt_ready`` are high and the fabric returns its credits, the block is idle
within 1,000 ``clk`` cycles after the latest of the last acceptance, the
last fill, the last writeback credit and the last cycle with ``rsp_ready``
or ``evt_ready`` low.

------------------------
9 Latency and throughput
------------------------

The hit latency is 6 cycles against a limit of 7. A request accepted at
edge 0 that finds the block without contention (no request waiting at the
input, no fill being installed, tag clearing finished) and whose line is
present has ``rsp_valid`` high after edge 5, so with ``rsp_ready`` high its
response is accepted at edge 6. This holds for back-to-back requests to one
word, which are forwarded inside the bank, and for window errors. A window
error accepted one cycle after a request of its line that is inside the
window, which a window write between them can cause, is answered at edge 7.
The first operation on a clean line writes the dirty bit, which delays the
next request by one cycle.

The block accepts one request per cycle, sustained, on a cache-resident
workload. Such a workload has uniformly random words on lines that are all
present and dirty, with at most four lines per set, all inside the window,
and ``rsp_ready`` and ``evt_ready`` held high. The measured rate must be at
least 0.95 requests per cycle.

------------
10 Registers
------------

The registers are 32 bits wide at 12-bit byte addresses and are listed
below. The two low address bits are ignored. Unused bits of RW registers
read 0. Writes honour ``axil_wstrb`` per byte.

=======  ===============  ======  ==========  =====================================================================
Address  Name             Access  Reset       Fields
=======  ===============  ======  ==========  =====================================================================
0x000    ID               RO      0x4B520002  Block identifier 0x4B52 in bits [31:16], version 2 in bits [15:0]
0x004    STATUS           RO      0x00000000  bit 0 INIT_DONE (tag clearing finished), bit 1 IDLE, bit 2 FABRIC_ERROR (sticky)
0x010    WINDOW_BASE_LO   RW      0x00000000  Line address [31:0] of the lowest line inside the window
0x014    WINDOW_BASE_HI   RW      0x00000000  bits [7:0] line address [39:32]
0x018    WINDOW_LIMIT_LO  RW      0xFFFFFFFF  Line address [31:0] of the highest line inside the window
0x01C    WINDOW_LIMIT_HI  RW      0x000000FF  bits [7:0] line address [39:32]
0x020    EVENT_AGE        RW      0x00000100  bits [15:0] cycles after allocation from which a window entry may leave
0x030    COUNTER_CLEAR    WO      -           Writing 1 to bit 0 (``axil_wstrb`` bit 0 set) clears every counter and STATUS.FABRIC_ERROR. Reads 0
0x040    REQUESTS         RO      0           Requests accepted on the request link
0x044    HITS             RO      0           Operations executed on a present line, replays included
0x048    MISSES           RO      0           Requests parked (new miss, or line already being fetched)
0x04C    WINDOW_ERRORS    RO      0           Responses with status 1
0x050    EVENTS           RO      0           Event transfers
0x054    WRITEBACKS       RO      0           Writeback transfers
0x058    STRAY_FILLS      RO      0           Fills dropped as stray
0x05C    EXCESS_CREDITS   RO      0           Miss and writeback credits ignored as excess
=======  ===============  ======  ==========  =====================================================================

STATUS.IDLE is 1 when tag clearing has finished and nothing is held
anywhere in the block. The input, the pipeline, the miss entries, the
parked requests, the write buffers, the fill and writeback buffers, the
response queue, the coalescing windows and the event queue are then all
empty. A read is performed at the ``clk`` edge after its handshake and shows
IDLE as the block stood two ``clk`` edges before.

STATUS.FABRIC_ERROR flags a fabric protocol error, so that a driver can
poll one bit instead of reading two counters. It is set at the ``clk`` edge
at which STRAY_FILLS or EXCESS_CREDITS counts (section 5.3), so a read that
returns a changed counter also returns the flag set. It stays set until a
COUNTER_CLEAR write clears it at the counters' clear edge. A count that
reaches STRAY_FILLS or EXCESS_CREDITS at the clear edge leaves the flag
set, as it leaves that counter at 1. The core reset (``rst_n``) clears the
flag, and a register reset (``csr_rst_n``) alone leaves it as it is, as it
leaves the counters.

The counters are 32 bits and wrap. A counter includes a transfer or
operation no later than 4 ``clk`` cycles after it happens, so counters read
once the block has been idle for 4 cycles are exact. A request happens at
its acceptance, a hit or a park at its tag lookup, which lies between
acceptance and response, and a window error at its response transfer. An
excess credit on both links in the same cycle raises EXCESS_CREDITS by two
at one edge. A counter clear acts at one ``clk`` edge between the last write
handshake and the write response. Counts that reach a counter before that
edge are cleared, and a count that reaches it at that edge is kept, so the
counter then reads 1. Because of the counting delay, a transfer made in the
last 4 cycles before the clear edge may fall on either side. When the block
is idle, and was also idle at the last clear, REQUESTS equals HITS plus
WINDOW_ERRORS, and MISSES is at least the number of miss transfers.

Writing a RO register is ignored and answered OKAY. A read of COUNTER_CLEAR
returns 0 with OKAY. An address not in the table (0x008, 0x00C, 0x024 to
0x02C, 0x034 to 0x03C and 0x060 to 0xFFC) is unmapped. A read of it returns
0 with SLVERR, and a write to it is ignored and answered SLVERR.

Release 2.0 has the register map of release 1.2, which introduced
FABRIC_ERROR. Releases 1.1 and earlier read ID as 0x4B520001 (version 1),
and their STATUS bit 2 is reserved and reads 0. Every other register is the
same in all releases.

-------------------
11 AXI4-Lite access
-------------------

The register port is an AXI4-Lite slave on ``csr_clk``. It serves one
access at a time, and its ready outputs are registered. A ready rises one
``csr_clk`` cycle after the slave sees the matching valid, so a handshake
takes place at the second edge after valid rises at the earliest.
``axil_arready`` is high for one cycle. ``axil_awready`` and ``axil_wready``
rise together once either write valid is seen, and each stays high until
its own handshake. The write address and write data may therefore arrive in
either order or together, and the write is performed once both have been
taken. A read and a write are never in progress together. When both wait,
the slave takes the kind opposite to the last access it took, and the write
after a register reset. The response becomes valid one ``csr_clk`` cycle
after the last handshake and holds until ``axil_bready`` or ``axil_rready``
takes it.

Every access that the master makes is performed at most once, and no access
is performed that the master did not make. The registers live in the ``clk``
domain. An access crosses as one toggle that the ``clk`` domain compares
with the last value it has seen, so it acts once although each ``csr_clk``
cycle spans two ``clk`` edges.

No handshake is taken while the register domain is in reset, nor after the
first ``csr_clk`` edge at which the core domain is in reset until the core
domain leaves reset (``axil_awready``, ``axil_wready`` and ``axil_arready``
are 0). A ready raised before the core reset is still high at that first
edge, so a handshake can be taken there. That access completes with SLVERR.
Resets are described in section 12.

---------
12 Resets
---------

12.1 Reset timing
=================

Each reset port passes through two flip-flops of its own domain. Number the
rising edges of that domain's clock from the first edge at which the port
is sampled low (edge 1). The domain is in reset from edge 3 while the port
stays low. After the port rises, number the edges again from the first edge
at which it is sampled high (edge 1'). The domain is still in reset at edges
1' and 2', and edge 3' is its first edge of normal operation. Each reset
must be held low for at least 8 ``csr_clk`` cycles (16 ``clk`` cycles).

The logic runs normally up to edge 2, so transfers at edges 1 and 2 are
ordinary transfers. At edge 3 the domain is reset. An output transfer seen
at edge 3 is a valid transfer for the receiver, but a request or an access
taken at edge 3 is discarded. From edge 3 until the domain leaves reset,
every valid and ready output of the domain is 0, and every transfer, fill
and credit at its inputs is ignored and not counted. Valid may fall at the
start of a reset without a transfer.

12.2 Core reset alone
=====================

A core reset (``rst_n``) alone clears the cache, the miss entries, the
coalescing windows, the queues, the configuration registers, the counters
and STATUS.FABRIC_ERROR. Everything in flight when the core domain enters
reset is discarded. No response, event, miss or writeback is sent for a
request accepted before it. Dirty lines are discarded without a writeback,
so after a core reset the value of every word is the fabric's copy, which
includes every writeback transferred before the reset.

The fabric resets its side of the links with the same port. It discards the
misses it holds, sends no fill for them and returns no credit owed before the
reset. Its fill credits restart at 2, and the block's miss and writeback
credits restart at 4 and 2.

After the reset ends the tag stage writes every set invalid, which takes 256
cycles, so the cache starts empty. ``req_ready`` stays low until this
finishes and STATUS.INIT_DONE reads 1. ``req_ready`` rises within 300
``clk`` cycles after edge 3'. A request held valid from edge 3' is accepted
at the first edge with ``req_ready`` high. Fills and credits take effect
from edge 3'. A fill at edge 3' is stray, and a credit at edge 3' is excess.

The register port keeps running. An access that has completed its
handshakes but not its response when the core reset arrives is either
performed before the core domain enters reset, and then answered normally,
or dropped, and then answered SLVERR with read data 0. Exactly one response
is given. New handshakes are refused as given in section 11, and an access
offered from edge 3' on is taken within 4 ``csr_clk`` cycles. After the
reset, every register reads its reset value until written, and no earlier
write reappears, whatever the number of accesses made before the reset.

12.3 Register reset alone
=========================

A register reset (``csr_rst_n``) alone abandons the access in progress. Its
response is never sent, and ``axil_bvalid`` and ``axil_rvalid`` fall. A
write whose two handshakes were taken before ``csr_rst_n`` fell takes effect
exactly once. A write whose last handshake falls at edges 1 to 3 of the
reset takes effect once, at the ``clk`` edge after that handshake, or not at
all. The configuration, the counters and STATUS.FABRIC_ERROR are kept, the
cache and the links run on, and no access is performed or repeated because
of the reset, whatever the number of accesses made before it. An access
offered from edge 3' on is served normally.

12.4 Both resets
================

With both resets, the block starts as after a core reset, and the register
port starts idle.
