=======================
Kagu-RAU Specification
=======================

Kagu-RAU is the remote masked-atomic unit of the graph-analytics NIC, one per
800G port. It executes fetch-and-AND, fetch-and-OR and fetch-and-XOR under a
64-bit mask, and test-and-set, on 64-bit words of a 46-bit address space.
The words are held in a 64 KB write-back line cache of 256 sets and 4 ways
with 64-byte lines. The block is implemented flat in ASAP7 without SLVT
cells, with 41 SRAM macros, as one level named ``kagu_rau``. Release 2.1 is
one layout signed off at two speed grades, 1.125 GHz (sign-off configuration
``kagu_rau``) and 1.2 GHz (``kagu_rau_1200``), with the function of release
1.2 (section 16) and window errors kept in the order of their line
(section 2.1).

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

==================  ==========================================================================
Module              Function
==================  ==========================================================================
``kr_ingress``      Skid, A, replay and T registers, window check, input rule and admission
``kr_tag``          Tag macros, way compare, dirty bits, pseudo-LRU, victim choice, tag clearing
``kr_bank``         Read-modify-write pipeline of one bank, write buffer and forwarding
``kr_coalescer``    Coalescing window of one bank
``kr_event_queue``  Departure arbiter and 256-entry event queue
``kr_miss``         MSHRs, replay buffer, fill and writeback buffers, fill sequence, credits
``kr_response``     Response pipeline and response queue
``kr_csr``          Configuration registers, counters and the fabric error flag (``clk`` domain)
``kr_axil``         AXI4-Lite slave (``csr_clk`` domain)
``kagu_rau``        Top level
==================  ==========================================================================

The SRAMs, the clock gates and the reset synchronizers are reached through
the wrappers ``kr_ram_256x64``, ``kr_ram_256x34``, ``kr_regfile_128x64``,
``kr_ram_64x256``, ``kr_clock_gate`` and ``kr_sync2``. The top parameter
``COALESCE_ENTRIES`` (1 to 8) sets the entries of each coalescing window. It
is 1, chosen by the rule of section 14.2.

-----------
2 Pipeline
-----------

The hit path is a fixed pipeline that never stalls after stage A. Edges are
rising edges of ``clk`` counted from the edge that accepts the request
(edge 0). The stages and their actions are listed below.

====  =====  =============================================================================================
Edge  Stage  Action
====  =====  =============================================================================================
0     A      Request captured in the A register, or in the skid register while A is held. Window check in the next cycle
1     T      Admitted from A, with the tag macros read and the MSHR table and pseudo-LRU bits sampled
2     H      Way compare (between edges 1 and 2), operation registered in its bank's H register, or parked
3     R      Data macro of the hit way samples the read, unless the word is forwarded
4     M      Old and new words registered in the bank (M register)
5     W      New word enters the bank write buffer, response enters the response queue, event registered in the bank
6     \-     Coalescer merges or allocates the event, earliest edge at which the response is accepted
====  =====  =============================================================================================

The hit latency is therefore 6 cycles against the 7-cycle limit. The spare
cycle is kept for one transport register if placement needs it. The way
compare at H and the route to the farthest bank share one cycle, which is
the longest planned path of the block (section 14.3).

2.1 Input registers
===================

The ingress holds four request registers: the skid register, A, the replay
register P and T. ``req_ready`` is a flip-flop output decided one cycle ahead
(section 3.1). A request taken while A cannot move on waits in the skid
register, and ``req_ready`` stays low while the skid register is full.
Requests leave the skid register and A in arrival order. P holds the next
replay read from the replay buffer, and a replay in P goes to T ahead of the
request in A.

The window check runs in the cycle after acceptance, against the window
registers of that cycle, and its result stays with the request. This keeps
the two 40-bit compares off the port path. A window write takes effect at
one ``clk`` edge (section 9), so requests accepted near that edge may be
checked against either value. A request outside the window passes T to W in
the response pipeline without a hit, a miss or a bank operation, and its
response leaves in order with the hits around it. It enters T only when no
earlier request of its line waits for a fill (section 3.2), so the responses
of one line keep acceptance order.

2.2 Tag port
============

The tag macros are single-port and have no write mask, so every tag write
writes the whole entry (tag, valid and dirty). The port serves, in order of
priority, the tag clearing after reset, a dirty-bit write, the fill sequence
and the lookup of the candidate entering T. The first hit on a clean line
writes its dirty bit, because every operation writes its word. The write is
decided by the way compare and performed at edge 3, and A admits nothing at
that edge. The operation right behind it has read the entry before the
write, so it skips a write that is already pending.

Tag, pseudo-LRU, MSHR and way-reservation updates made at H are visible to
the request in T in the same cycle. Two requests to one missing line
therefore never allocate two MSHRs, two misses never reserve one way, and a
dirty bit is written once.

The pseudo-LRU state is a 3-bit tree per set, held in flip-flops and updated
at H on every hit, replays included. Installing a fill leaves it unchanged. A
miss chooses its victim among the ways of its set that no MSHR has reserved,
the lowest invalid one first, and otherwise by walking the tree over the
unreserved ways.

2.3 Response queue
==================

The response queue holds 8 responses: the output register, which drives
``rsp_valid`` and ``rsp_data``, and seven entries behind it. A response goes
straight to the output register when nothing waits.

------------
3 Admission
------------

Every stall happens at the input or at A, and nothing is ever held in T to
W. The input rule decides ``req_ready``, and admission decides which request
enters T.

3.1 Input rule
==============

``req_ready`` is set for the next edge when tag clearing has finished, the
skid register will be empty, and the conditions below still hold if every
request taken but not yet looked up misses. These claims are a new request
in T, the requests in A and in the skid register, and the request taken at
this edge. The conditions are the following:

* The claims are fewer than the free MSHRs and fewer than the free replay
  entries.
* No set holds four or more busy MSHRs and claims together.
* The set of the request taken at this edge holds fewer than three, counted
  the same way.

Any request could miss, so a set whose ways are all reserved stops the input
for every set. The input also stops some requests before the MSHRs, the
replay entries or the ways of a set are used up. How many is not part of the
interface. A request that passes the input rule can still wait at A.

3.2 Admission at A
==================

The candidate for T is the replay in P when P is full, and otherwise the
request in A. It enters T at the next edge when all of its conditions hold.
The conditions are listed below.

======================================================  ======  ==================  ===================
Condition                                               Replay  New, inside window  New, outside window
======================================================  ======  ==================  ===================
No dirty-bit write at this edge                         yes     yes                 yes
A free response-queue entry                             yes     yes                 yes
No fill sequence running                                \-      yes                 yes
Tag port not held by the fill sequence                  yes     \-                  \-
Write-buffer room in its bank                           yes     yes                 \-
Event-queue room (section 3.3)                          yes     yes                 \-
A free MSHR and a free replay entry                     \-      yes                 \-
An unreserved way in its set                            \-      yes                 \-
Its line held by no busy MSHR and no new request in T   \-      \-                  yes
======================================================  ======  ==================  ===================

A response entry is claimed at admission and given back when the request
parks. The MSHR, replay-entry and way checks assume that the request misses.
They count a new request in T as a claim of its own, so two MSHRs and two
replay entries must be free when T holds one, and a way is needed beyond the
one it may reserve in the same set. Write-buffer room means that the buffered
words of the bank and the operations to that bank in T to M number five or
fewer, so one more word fits in the six entries.

A request outside the window waits while a busy MSHR or a new request in T
holds its line. An MSHR becomes idle only after the last replay of its fill has left
P, and no new request is admitted while the fill sequence runs, so the
window error enters T behind every replay of its line. The MSHR compare uses
the tag bits of A against every busy MSHR of the same set, from flip-flops
on both sides.

A replay ignores the match with its own MSHR, because its line is installed
and it always hits. It needs no MSHR, replay entry or way, which are what its
own completion frees. Replays wait for the tag port, both for a dirty-bit
write and while the fill sequence holds it, because the first replay of a
fill sets the dirty bit of the new line and the lookup of the next replay
would otherwise use the port in the same cycle (section 15.2).

3.3 Event-queue reservation
===========================

Each admitted cache operation can force one entry out of its window at
edge 6. ``reserved`` counts the cache operations from T until their event
reaches the window at edge 6, and an operation that parks gives its claim
back. A cache operation is admitted only while
``free_count >= reserved + 2``. The two extra entries cover the request being
admitted and one voluntary departure granted at the same edge, so a forced
departure always finds room.

Voluntary departures are allowed by ``allow_voluntary``, which is registered
and therefore one cycle old. It is set while
``free_count >= reserved + 4``, two entries more than admission needs, to
cover the admission and the departure of the cycle by which it lags.

These rules make every downstream resource a credit held at A. No bank,
window or queue can overflow, and the replays of a completed fill can always
enter, so the miss handling cannot hang.

--------------------------------
4 Write buffer and forwarding
--------------------------------

Each bank has H, R and M registers, a six-entry write buffer and four
``kr_ram_256x64`` macros, one per way. A word is named in the bank by its set
and way. An operation reads the macro of its way at R, its old and new words
are registered at M, and the new word enters the write buffer at W.

The write buffer is a ring that holds at most one entry per word. A word that
is already buffered is merged into its entry in place, and any other word is
appended at the tail. Only the oldest entry drains, at an edge at which all
of the following hold:

* Its macro is not the one that the operation in H targets, even when that
  operation forwards its word and skips the read.
* Its macro has no victim read, and the bank has no fill write.
* The word leaving M does not merge into it.

With A closed and the pipeline empty, a buffer empties within six cycles.

A bank never rereads its SRAM for back-to-back operations on one word. The
forward compare runs at H on registered keys against the operations in R and
M and the buffer entries, and its result is registered as select bits for R.
The old word is then taken as follows:

* One cycle apart, the operation ahead is in M during R, and its new word is
  taken straight from the M register (the M-to-M loop).
* Two cycles apart, the operation ahead leaves M at the R edge, and R reads
  the buffer entry that this word enters at that edge (section 15.2).
* Three or more cycles apart, R reads the word from its buffer entry, named
  by a registered one-hot select.
* Otherwise the macro is read at R.

Because the oldest entry never drains into the macro that the operation in H
targets, an entry cannot drain at the R edge of an operation that forwards
from it. The M-to-M loop holds only a 2:1 select and the masked modify.

With random addresses a bank receives one operation in eight cycles, so the
write-buffer condition at A costs well under 1% of throughput. A burst to
one way macro of one bank leaves the oldest entry no drain cycle, so the
buffer fills after six different words, and A then leaves gaps in which
entries drain.

------------------------------------------
5 Misses, fills and writebacks
------------------------------------------

5.1 Miss unit
=============

The miss unit has 16 MSHRs. Each holds a line address, its reserved victim
way and an ordered list of parked requests in the replay buffer (64 entries
of 256 bits, one ``kr_ram_64x256`` macro). The list links are held in
flip-flops (64 x 6 bits), so a park writes only its own buffer entry. A
request whose line is absent, or whose line matches a busy MSHR, parks at H
in the lowest free replay entry, behind the earlier requests to that line. A
new line takes the lowest idle MSHR and the victim way chosen at H. The
victim line stays valid and can still be hit until the fill sequence for the
new line starts.

MSHRs that wait to send are picked, lowest index first, into a candidate
register. The candidate is sent when a miss credit is available and no
writeback of the same line waits in the writeback buffer. The MSHRs behind it
wait meanwhile.

5.2 Fill buffer, stray fills and credits
========================================

A fill is taken into a two-entry fill buffer at the east edge. In the cycle
after its transfer it is checked against the MSHR that ``fill_id`` names,
and the result travels with it through the buffer. An MSHR waits for a fill
from the edge at which ``miss_valid`` rises for its miss until its fill is
checked, and a fill that finds its MSHR in any other state is stray. A stray
fill is counted at once. It leaves from the head of the fill buffer when no
fill sequence runs, and its entry is then freed and its credit returned, at
the second edge after its transfer when nothing is ahead of it. It does not
change the cache.

Miss and writeback credits are registered at the port, and a credit that is
excess by the rule of Kagu-RAU Interface, section 5.3, is ignored and
counted. The excess credits of both links are counted in the same cycle, so
EXCESS_CREDITS can rise by two at one edge.

The writeback buffer has two entries of a line address and 512 bits. Its
oldest entry leaves on the writeback link when a writeback credit is
available, at most one transfer every two cycles.

5.3 Fill sequence
=================

Fills are installed one at a time, in fill-buffer order, by a fixed
sequence. A sequence starts at the edge after the check (edge S) when the fill is at the head of the buffer, no other sequence runs and a writeback-buffer entry is free. A admits no
new request after edge S. The sequence then waits, with two registered
samples, until T to M are empty with no dirty-bit write or park pending, no
bank holds a buffered word of the victim's set and way (``query_match``). The victim tag is read at edge V, at least
three edges after S, and seven when a request entered T at edge S. The steps
from V are listed below.

======  ========================================  ==================================================  ====================================================
Edge    Tag port                                  Banks                                               Miss unit and replays
======  ========================================  ==================================================  ====================================================
V       Victim way reads the victim's set         \-                                                  \-
V+1     Victim entry written invalid, its tag,    Victim line read from the macros of its way         First replay read from the replay buffer
        valid and dirty bits registered           (``victim_read``)
V+2     Tag installed valid and clean             Victim words registered, fill words written into    Fill-buffer entry freed, ``fill_credit`` high for
                                                  the same macros (``fill_write``)                    one cycle. First replay in P
V+3     Lookup of the first replay                \-                                                  Victim line enters the writeback buffer if it was
                                                                                                      valid and dirty. First replay enters T
V+6     \-                                        \-                                                  Second replay enters T, one cycle late for the
                                                                                                      dirty-bit write of the first
V+8 on  \-                                        \-                                                  Later replays enter T every two cycles
======  ========================================  ==================================================  ====================================================

Replays follow one another every two cycles because a replay-buffer read is
issued only when P can take its word at the next edge. The MSHR and its
reserved way are freed, and the sequence ends, at the edge at which the last
replay enters H. A admits new requests from the next edge. From the fill's
transfer to the first new admission a sequence takes about 9 to 13 cycles
plus 2 per replay, depending on the drain, and longer while a victim word is
still buffered or both writeback entries are held.

Because T to M and the buffered words of the victim are empty before the
victim is read, no operation on the victim can write after the eviction, and
no late dirty-bit write can rewrite the new tag entry. Because no new request
is admitted after edge S and the park register is empty before the first
replay is read, no request can park on the MSHR after its list has been read, and
park writes never collide with replay reads in the single-port replay buffer.
Because a sequence starts only when a writeback entry is free, and one sequence runs at a time, a dirty victim never overwrites a line that is still
waiting for a writeback credit. While both writeback entries are held, a fill waits at the head of the fill buffer with A open, so hits go on until a writeback credit returns.

5.4 Link ordering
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

6.1 Coalescing windows
======================

Each bank registers at W the newly set bits of its operation with the word
address, when they are nonzero. The bank rebuilds the word address from the
tag, the set and its own bank number. Its coalescing window has
``COALESCE_ENTRIES`` entries, each with a word address, 64 bits and a 16-bit
age. A registered one-hot pointer names the oldest entry. At edge 6 an
arriving event is handled as follows:

* It merges by OR into the entry of its word, unless that entry is the
  oldest and is offered for a voluntary departure in the same cycle. The
  departure is then forced, and the event takes the freed entry as a new one.
* Otherwise it takes the lowest free entry.
* Otherwise (window full) the oldest entry makes a forced departure and the
  event takes its place.

Only the oldest entry leaves. It is offered for a voluntary departure
(``dep_valid``) while ``allow_voluntary`` is set and either it has aged or
``flush`` is set. A forced departure (``dep_forced``) is asked in the two
cases above, and only in the cycle of an arriving event. The age
counts cycles since allocation and saturates at 65535. An entry has aged
from EVENT_AGE cycles after its allocation, and the aged flag is registered,
so a new EVENT_AGE applies one cycle after it is written. ``flush`` is a
registered flag, set while the block holds no request (skid, A, P, T to
M), dirty-bit write, response, busy MSHR, fill, writeback or buffered word.

6.2 Departure arbiter
=====================

A forced departure comes from the window that takes the event of the cycle,
so there is at most one per cycle. It is granted in the cycle it is asked,
and no voluntary departure is granted in that cycle. Voluntary departures
are granted round-robin over the banks, one per cycle, from requests held in
registers, and forced grants leave the rotation unchanged. No event is
dropped, and the events of one word leave in the order of their operations.
What this guarantees at the event link is given in Kagu-RAU Interface,
section 8.

6.3 Event queue
===============

The event queue is a 256-entry FIFO of 107-bit events built from four
``kr_regfile_128x64`` macros (two wide, two deep). A granted event is
registered in a write stage before the macros. The read side has a read
stage, an output register that drives the event link, and two skid
registers, so that a read is issued without waiting for ``evt_ready``. An
event that leaves its window at edge G is written at G+1 and read at G+2,
and ``evt_valid`` rises at G+3. The queue takes and gives one event per cycle. ``free_count``
counts the free entries from grant to transfer, with the registers
included.

-------------
7 Memories
-------------

The 41 macros are the kit's fake SRAMs, each behind a wrapper. Their roles,
sizes and power estimates are listed below. The power figures come from
abstract models and are estimates. Those of the 1.2 GHz grade are the
1.125 GHz figures scaled by 1.2 / 1.125 and rounded up, and the IR check of
each grade uses its own (section 11).

===================  ==================  =====  =============  =========  =========  =========  =========
Role                 Macro               Count  Size (um)      mW each,   mW each,   mW total,  mW total,
                                                               1.125 GHz  1.2 GHz    1.125 GHz  1.2 GHz
===================  ==================  =====  =============  =========  =========  =========  =========
Data, bank b way w   fakeram_256x64      32     16.72 x 42.00  3.0        3.2        96.0       102.4
Tag, way w           fakeram7_256x34     4      8.93 x 42.00   1.8        1.92       7.2        7.68
Event queue          fakeregfile_128x64  4      8.36 x 33.60   2.0        2.134      8.0        8.536
Replay buffer        fakeram7_64x256     1      33.25 x 46.80  4.0        4.267      4.0        4.267
Total                                    41                                          115.2      122.9
===================  ==================  =====  =============  =========  =========  =========  =========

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
``clk``        Core clock, 1.125 GHz (888.889 ps) or 1.2 GHz (833.333 ps) by speed grade
``csr_clk``    CSR clock, divided by two from ``clk`` outside the block (562.5 or 600 MHz), rising edges aligned
``rst_n``      Core reset, active low, asynchronous at the port
``csr_rst_n``  CSR reset, active low, asynchronous at the port
=============  =====================================================================

The functional constraints of both grades are one file,
``constraints/kagu_rau_func.sdc``, which takes the grade from ``KR_GRADE``
(1125 or 1200) and sets the periods, port budgets, scan port delays and
reset bounds of that grade. The grades share the setup uncertainty (27 ps
on ``clk``, 50 ps on ``csr_clk``), the 8 ps hold uncertainty, the 5% OCV
(10% on the SRAM macros) and the ``shift`` constraints.
Synthesis alone reads ``constraints/kagu_rau_synth.sdc`` after them: a zero
clock network latency, so that it times the ports against the registers'
edge, from which the port budgets count, and not against an estimate of the
clock tree.

Each reset is synchronized into its own domain by ``kr_sync2``, two plain
flip-flops clocked by the domain clock without a reset pin, and then acts
synchronously, because the kit's scan flip-flops have no asynchronous reset.
``rst_n`` gives ``core_rst_n`` and ``csr_rst_n`` gives ``csr_rst_sync_n``.
Control registers have a synchronous reset, and datapath registers that
need none have none. The valid and credit registers at the input ports are
reset too, so that nothing received while a domain is in reset takes effect
after it. The timing seen at the ports is given in Kagu-RAU Interface,
section 12. The wire from each reset port to the first stage of its
synchronizer is bounded to one ``clk`` period, 888.9 ps at 1.125 GHz and
833.3 ps at 1.2 GHz, with no hold requirement. The ``shift`` constraints,
common to both grades, take the tighter bound of 833.3 ps.

A reset of each domain alone does the following:

* A core reset alone clears the cache (tag clearing, with ``req_ready``
  low), the miss unit, the windows, the queues, the configuration and the
  counters. Dirty lines are lost. The AXI4-Lite slave stops taking accesses
  until the core leaves reset, and an access that the reset drops completes
  with SLVERR (section 9).
* A CSR reset alone abandons the AXI4-Lite access in progress and keeps the
  configuration and counters. The core runs on.

No port accepts a transfer while the logic behind it is in reset.

The block has two modes, ``func`` and ``shift``. In ``shift`` both clock
ports carry the 100 MHz scan clock and ``scan_en`` is 1. The clock gates take
``scan_en`` as their test enable, so every flip-flop is clocked while
shifting.

The clock gates (``kr_clock_gate``) and their enables are listed below.

=========================  =====  =====================================================================================
Gated registers            Gates  Enable
=========================  =====  =====================================================================================
Bank, with its macros      8      Reset, the bank select of the request in T, an operation in H, R or M, a buffered word, a victim read or fill write
Coalescer storage          8      An event arriving at the window
Event-queue storage        1      Queue not empty, or reset
Fill-buffer lines          2      The entry loads
Writeback-buffer lines     2      The entry loads
Configuration, counters    1      Reset, a register write or a count pulse
=========================  =====  =====================================================================================

Every enable is a function of registered state only, with no combinational
path from an input port. The bank select of the request in T is registered
and stands in for the hit, which settles too late for the gate, so a bank is
also clocked for a request that misses.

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
the toggle makes a write act once. The access is performed at the ``clk``
edge after the last handshake. Registers are decoded by word, and the port
behaviour is given in Kagu-RAU Interface, section 11.

While either domain is in reset, ``kr_csr`` copies ``req_toggle`` into
``req_seen`` without performing an access and answers SLVERR with read data
0. ``kr_csr`` holds its view of the CSR reset one ``clk`` cycle longer, so
the copy also sees the reset value of ``req_toggle`` after a synchronized
CSR reset only one ``csr_clk`` cycle long. ``kr_axil`` copies ``ack_toggle``
into ``ack_seen`` whenever no access waits for its answer. A reset of one
domain alone can therefore neither make a phantom access (after an odd
number of accesses the toggles would otherwise differ) nor repeat an old
write after a core reset. Each access is either performed and answered
normally, or dropped by a core reset and answered SLVERR, or abandoned
without a response by a CSR reset.

The reset state of each domain is passed to the other as a timed signal
(``core_in_reset`` and ``csr_in_reset``). ``kr_axil`` raises no ready while
either domain is in reset. Its readies are registered, so a handshake can
still be taken at the first ``csr_clk`` edge at which it sees the core in
reset, and that access is dropped. The minimum reset width of Kagu-RAU
Interface, section 12.1, makes sure that each domain sees the other's reset.

Each unit registers its count pulses, and ``kr_csr`` registers them again,
so that the clock-gate enable comes from flip-flops. A counter clear loads
each counter with the pulse of its own cycle, so a count that arrives at the
clear edge is kept.

The FABRIC_ERROR flag of STATUS (Kagu-RAU Interface, section 10) is one
flip-flop in ``kr_csr``. It is set by the registered count pulse of
STRAY_FILLS or EXCESS_CREDITS, and a counter clear loads it with that pulse,
as it loads the counters. The core reset clears it. The flag is clocked by
``clk`` outside the gate of the configuration and counters, as the spare
flip-flop of release 1.2 was (section 16.3). It can change only at edges at
which that gate is enabled, so it would behave the same behind the gate.

--------------
10 Floorplan
--------------

The die is a rectangle, 1.4:1 wide. Its core is the area of the synthesized
cells and macros divided by 0.62, inside a margin of 2.16 um, and the outline
is derived again from each netlist. The first placement, at 6 entries, gave
a die of 305.424 x 218.160 um and a core of 64,388 um2, 62.0% full at
floorplan and 66% after placement. The netlist at 2 entries gave a die of
295.056 x 210.600 um (62,139 um2), 68.1% full after routing. The frozen
netlist at 1 entry gives a die of 292.356 x 208.980 um (61,096 um2), 67.7%
full after routing with the macros counted. Releases 1.1 and 2.0 keep this
outline with its pins, macro places, keep-out and grid, which the NIC top
holds.

The chip's process-and-voltage monitor needs a 25 x 25 um keep-out with no
cells and M1 to M4 blocked, centered at 0.35 of the width and 0.55 of the
height. On the frozen die it spans x 89.825 to 114.825 um and y 102.439 to
127.439 um. Rows that touch it are cut. About 79 um of core remain above it,
less than two stacked data macros (84 um), so the north band leaves a
macro-free column over it.

The macros follow the data flow from the request ports in the west to the
fabric ports in the east. Their regions were planned on a 291 x 208 um die.
The x positions scale with the die width, and the macros stand on the bottom
or top edge of the core. The regions are listed below.

==================  ============================  =========================================================================
Region              Position on the plan (um)     Macros
==================  ============================  =========================================================================
South band          x 33 to 231, bottom           Banks 4 to 7, one 49.5 um slot each
North band          x 33 to 82 and 116 to 265,    Bank 0 west of the keep-out column, banks 1 to 3 east of it
                    top
West strip          column ending at x 33         Tag macros of ways 0 and 1 at the bottom and of ways 2 and 3 at the
                                                  top, pins facing the tag logic
Keep-out column     from x 82.5, top              Event-queue macros, two columns of two facing a 17 um channel
South-east corner   core corner                   Replay buffer, pins facing west toward the miss unit
==================  ============================  =========================================================================

In each bank slot, ways 0 and 1 stand on the west side and ways 2 and 3 on
the east side, with the bank's channel between them. Macros take R0 or MY
only, so their M4 pins face a channel, with a halo of 2 um. Every macro's
pin column is aligned to the same track offset, so no M5 track runs over a
pin column. Stacked macros stand one row (0.54 um) apart, and the backs of
neighbouring macros at least 96 nm apart. The tag column was first one stack
of four, which walled off M2 to M4 on the west side and overflowed global
routing, so it is split with the spine between its halves. Each 64-bit
slice of the fill and writeback lines runs to its own bank.

The figure below is drawn by ``make floorplan-picture`` from the final
database of release 2.1, with the wiring hidden. Each pin is a tick in the
lane of its interface, beside the edge where it sits.

.. figure:: images/kagu_rau_floorplan.png
   :width: 100%
   :alt: Floorplan of kagu_rau with the macros, the keep-out and the pins labelled

   Floorplan of ``kagu_rau``, release 2.1 database of run ``base-e5``

The logic places freely, apart from the port registers, which are held in
20 um strips along their edge, and the pseudo-LRU registers, which release
2.0 holds beside the tag column (section 14.5). The east strip and the east
pins start 2 um above the replay buffer (y = 51 um). When they started at
the spine (y = 86 um, where the first plan had the replay buffer's top), the
1,118 east pins and their registers crowded 45 um of the edge, and global
routing overflowed on 126 gcell edges along the strip's boundary (run
``route-14``). From the replay buffer up, 7 edges overflowed, all in the
spine (run ``route-15``). Placing whole units in regions was tried and made
timing worse (worst slack -390 ps against -141 ps), so the units are not
bounded. Request, response and event pins sit on the west edge, fill,
writeback and miss pins on the east edge above the replay buffer, AXI4-Lite
pins at the west end of the north edge, and clocks, resets and scan pins
along the north edge. Signals route on M2 to M7, and M8 and M9 carry only
power. Rows stop 0.5 um short of the keep-out, so no rail via lies near its
M4 blockage.

-------------------------------
11 Power grid and IR drop
-------------------------------

The grid has M1 and M2 rails, M5, M6 and M7 straps, a macro grid of M5
straps over each SRAM, which reach its M4 pins, and a mesh on M8 and M9.
Each of the two mesh layers holds 1.9 um straps of both rails 4 um apart,
VSS centred at 4 + 8k um and VDD at 8k um from the die origin. The 2 um
width limit of the deck sets the strap width. Release 2.0 keeps this grid.
On the database of release 1.0 sign-off counted 227.5 mW at the typical
corner at 1.125 GHz (run ``signoff-full-5``, estimate): 193.3 mW on the
macros, which is the power of their Liberty views and the estimate of
115.2 mW together, and 34.2 mW in the standard cells, 3.7 W/mm2 over the
die.

The IR analysis feeds each rail at the NIC's bump sites over the block, a
40 um array per rail. VSS bumps stand at x = 20 + 40i and y = 20 + 40j, and
VDD bumps at x = 40 + 40i and y = 40 + 40j, from the die origin, so an M8
and an M9 strap of each rail run through every bump site. Each bump is taken
as five points 4 um apart along the M9 strap under the centre of its 16 um
pad, not as one point and not over every strap. The static drop must stay
within 3% of the supply at the typical corner (21 mV at 0.70 V) on each rail
from the bump to every cell, in both grades. The IR check of the 1.2 GHz
grade takes the macro power scaled by 1.2 / 1.125 (section 7). The block is
one level, so the whole limit is its own. The drops measured at 1.125 GHz up
to release 1.0 are listed below.

=======================  ==================  ===================
Grid                     VDD                 VSS
=======================  ==================  ===================
One 1.6 um strap per     3.54% (24.8 mV)     3.35% (23.5 mV)
rail every 40 um
Mesh every 8 um          1.52% (10.7 mV)     1.35% (9.5 mV)
Mesh, release 1.0        1.43% (10.0 mV)     1.35% (9.5 mV)
=======================  ==================  ===================

The rows are runs ``signoff-full-1``, ``signoff-full-2`` and
``signoff-full-5`` (figures of release 2.0: see the run records). At the
power of release 1.0 the supply current is about 325 mA. The die holds 35
bump sites of each rail (VDD sites on its top edge count only where the pad
lies inside), about 9 mA per bump.

-----------------------
12 Clock structure
-----------------------

The ``clk`` tree serves the ``clk`` flip-flops (17,532 in release 1.1) from
the north edge. Port budgets count from the mean clock arrival at the
registers. The taps of the register and SRAM clock pins are listed below.

======================  ==========================================  ==========================================
Sinks                   Tap                                         Reason
======================  ==========================================  ==========================================
Registers, port         Leaf buffers of the tree, balanced to the   Port budgets count from the mean, and
registers included      mean arrival                                sign-off holds port registers to a
                                                                    window around it
Gated SRAMs: 32 data    Own leaf buffer beside the pin, on one      Above its gate a macro would be clocked
macros behind the bank  feed buffer per gate output, placed at the  every cycle, about 63 mW more at TT
gates, 4 event-queue    mean of its SRAMs' clock pins. Buffers      (Kagu-RAU Design Review, DR-15). An
macros behind the       beside the feed delay it until the SRAMs    early macro clock takes setup slack from
queue gate              are clocked no more than 10 ps before the   the macro's input paths (DR-16)
                        mean of the registers behind the same
                        gate, at SS
Never-gated SRAMs: 4    Own leaf buffer beside the pin, fed one     The clock arrives about one buffer ahead
tag macros, the replay  level above the leaf of the nearest         of the register leaves, which covers the
buffer                  register under the same root                heavier pin and wire of the macro, helps
                                                                    its output paths and keeps its 50 ps
                                                                    hold time from being paid in hold
                                                                    buffers
======================  ==========================================  ==========================================

The SRAM clock pins are taken off before the tree is built and hung on it
afterwards. Each leaf buffer stands in the channel 2 um off the macro's pin
edge. Where the feed of a never-gated SRAM lies more than 30 um from the
pin, a second buffer beside the feed's driver drives the long wire, fed one
level higher again. Release 1.1 fed every SRAM, gated or not, one level
above the leaf of the nearest register under the same root or gate. In run
``clock-2``, with the taps of release 1.1, the macro clocks arrived a median
12 ps (FF) and 21 ps (SS) ahead of the mean, where they had arrived 9 ps and
13 ps after it. The port registers stay on their leaves, because feeding the
two fill gates one level higher raised the port-input hold buffers after
routing. The ``csr_clk`` tree is balanced to the ``clk`` tree at the
registers that cross between the domains. The clock gates are
ICGx2_ASAP7_75t_R cells with their test enable tied to ``scan_en``.

-----------
13 Scan
-----------

The design has full scan with 16 chains and no lockup latches. No chain
crosses a clock domain. Chains 0 to 14 hold the ``clk`` flip-flops and chain
15 the ``csr_clk`` flip-flops. The kit's scan flip-flop has only an inverted
output, so each stage passes its scan data on inverted. The ``scan_out``
ports are tied to 0 in the RTL and connected when the chains are stitched.

The chains are stitched twice. After global placement they are stitched by
location, in vertical strips from west to east, so that placement sees the
scan wires. Once the clock trees are built they are stitched again in the
order of the trees, ahead of the hold repair. A scan hop is a bare wire from
``QN`` to ``SI``, with about 41 ps of clock to output at FF. Between flops
on different leaves it meets some 26 ps of skew, the hold time, the 8 ps
hold uncertainty and the flow's hold margin (section 14.5), so such a hop
often needs hold buffers. Between flops of one leaf the skew is close to
zero.

The second stitch walks each tree depth first from its clock port, through
buffers and clock gates, and takes the children of a net nearest first. The
flops of one leaf follow each other in a nearest-neighbour path. The ``clk``
walk is cut into 15 runs of equal count. A run may start inside itself,
where that brings both ends nearer the ``scan_in`` and ``scan_out`` pins on
the north edge by more than the extra hop costs. No chain ends on the first
stage of a reset synchronizer. Buffers and nets that the first stitch left
without loads are removed.

The chains of the final database of release 1.1 are listed below (figures
of release 2.0: see the run records).

=========  ===========  ==============  ====================
Chains     Clock        Flip-flops      Hops within one leaf
=========  ===========  ==============  ====================
0 to 14    ``clk``      1,168 or 1,169  1,093 to 1,124
15         ``csr_clk``  95              75
=========  ===========  ==============  ====================

A load takes about 11.7 us at the 100 MHz shift clock. No SLVT cell, filler
or tap appears in any netlist, and no SLVT implant shape appears in the GDS.

-----------------------------
14 Size and timing budgets
-----------------------------

14.1 Size
=========

Trial synthesis at 1, 2 and 6 entries and the first placement at 6 entries
gave the first estimates below, taken as the synthesized count times the
growth of the first placement (1.163). The routed runs then measured the
growth to the final layout, which includes the clock trees and about 9,000
hold buffers. The run records name the runs.

=======  =================  ==========================  ======================
Entries  Synthesized cells  Placed cells, first         Placed cells, routed
                            estimate
=======  =================  ==========================  ======================
1        63,947             about 74,400                85,115
2        69,056             about 80,300                92,760
6        89,549             104,178 (first placement)   \-
=======  =================  ==========================  ======================

Each entry adds about 5,100 to 5,300 synthesized cells. Every count stays
below the sign-off capacity of about 110,000 cells in one level.

14.2 Choice of COALESCE_ENTRIES
===============================

``COALESCE_ENTRIES`` is set to the value from 1 to 8 whose placed count comes
nearest 80,000 cells. The first estimate pointed to 2 entries. The routed
count at 2 entries was 92,760, a growth of 1.343 from synthesis, so 1 entry
comes nearest and ``COALESCE_ENTRIES`` is 1. A value above 8 is not taken,
because the spine cannot hold more entries. With one entry a window holds one
word, so events to the same word merge only while that word is the newest of
its bank. The throughput target does not depend on merging, since the event
link takes one event per cycle.

14.3 Timing
===========

The core clock period is 888.9 ps at 1.125 GHz and 833.3 ps at 1.2 GHz, with
27 ps of setup uncertainty and 5% OCV in both grades. The longest planned
path runs from the tag macro output through the way compare to the H
register of the farthest bank. Its budget is shown below (estimates). The
macro figure rests on a typical-only view and is derated by 10%.

====================================  =========  =======
Part of the path                      1.125 GHz  1.2 GHz
                                      (ps)       (ps)
====================================  =========  =======
Tag macro clock to output, +10%       240        240
Way compare and bank select           130        130
Route to the farthest bank, 290 um    300        300
Setup at the H register               30         30
Path total                            700        700
Uncertainty and 5% OCV                62         62
Period                                889        833
Margin                                127        71
====================================  =========  =======

The forwarding loop is a 2:1 select and the masked modify from the M
register back to it, about 215 ps with the clock to output, because the
forward compare runs at H and is registered. The departure loop (address
match, forced departure and grant) is about 714 ps in the synthesis
estimate, because the voluntary requests come from registers. After repair,
the first placement at 6 entries had a worst setup slack of -109 ps. Timing
is closed on the final netlist, at the 1.2 GHz constraints from release 2.0
on (section 14.5).

The port budgets are counted from the mean clock arrival at the registers,
and the reverse signal of each link takes the budget of its edge. The
1.2 GHz budgets keep the share of the period that the 1.125 GHz budgets have
(x 0.9375). The scan ports take a fifth of the functional period, because
the first and last flops of each chain sit beside their pins. With the port
registers within 20 um of their pins, every port path keeps 200 ps or more
in both grades, as listed below.

========================  ===========  =========  =========  =========  =========
Ports                     Clock        Delay,     Left for   Delay,     Left for
                                       1.125 GHz  the path   1.2 GHz    the path
                                       (ps)       (ps)       (ps)       (ps)
========================  ===========  =========  =========  =========  =========
``req_`` in               ``clk``      400        462        375        431
``rsp_``, ``evt_`` out    ``clk``      355        507        332.8      474
``fill_`` in              ``clk``      445        417        417.2      389
``miss_``, ``wb_`` out    ``clk``      445        417        417.2      389
``axil_`` in and out      ``csr_clk``  710        1,018      665.6      951
``scan_`` chains 0 to 14  ``clk``      178        684        166.7      640
``scan_`` chain 15        ``csr_clk``  356        1,372      333.3      1,283
========================  ===========  =========  =========  =========  =========

In ``shift``, whose constraints are common to both grades, the functional
``clk`` ports take 445 ps, the AXI4-Lite ports 710 ps and the scan ports
2.0 ns of the 10 ns shift clock. Inputs are driven by BUFx2_ASAP7_75t_R and
outputs carry 4 fF.

14.4 Vt and size recovery
=========================

Placement and repair choose LVT wherever a path is short of time, and leave
LVT cells behind on paths that have since gained slack. A stage between the
routed database (``5_route.odb``) and the final report takes them back. It
times the routed wires, extracted with the platform's RC rules, at SS alone,
and writes ``5_4_recover.odb``, which the final stage reads in place of the
routed database. Metal fill is off, so the fill step that it replaces would
only copy the routed database.

The stage works in two passes, each in groups of 1,000, 100 and 10 cells,
highest slack first:

1. Every LVT cell outside the clock network is swapped to its RVT twin. The
   two have one footprint, so no wire changes.
2. Every cell with a smaller drive of the same function and flavour, narrower
   and outside the flow's weak cells, takes that drive. It keeps its origin,
   the placer checks it with every other cell locked, its nets are routed
   again incrementally, and fillers close the gap beside it.

A cell whose own slack falls below the pass's margin, or a group that adds a
slew, capacitance or fanout violation, goes back. Setup is then timed on the
new wires, and swapped cells below the setup margin return to LVT. The clock
tree's buffers and gates, the registers (whose clock pins load the balanced
leaves), dont_touch cells such as the scan-enable tree, and cells named
``spare_*`` are never changed. Buffers and inverters, cells on a net that
feeds a scan input, cells with less than 40 ps of hold at SS and cells whose
output slew is over 100 ps keep their size, because a smaller drive into a
light load is faster and takes hold from short paths, and about doubles the
output slew. The margins are listed below.

=====================================  ==========  =========================================================
Margin                                 ps          Reason
=====================================  ==========  =========================================================
Setup at SS, each changed cell         30          Sign-off asks for 25 and its extraction differs by a few ps
Setup at SS, each resized cell         50          Its nets, routed again, can come out 10 ps slower
Setup at SS, check of the result       25          The sign-off figure
Hold at FF, check of the result        10          The sign-off figure, or the routed database's own where less
=====================================  ==========  =========================================================

Each check runs in a session of its own, one corner at a time, on the
routed and then on the recovered database, and also counts the Vt mix and
the standard cells' leakage at TT. Only the recovered database is held to
the margins. The stage can't add hold buffers, so where the routed database
holds less than 10 ps at FF, the recovered one must keep at least that.
A failed check removes ``5_4_recover.odb``.

Setup is repaired to 40 ps after the clock tree and to 35 ps on the routed
wires, so that the stage starts above its own 30 ps margin. With 10 ps the
routed database kept 15.9 ps of setup, and the stage stopped on its own setup
check after the new route (run ``route-int-1``).

14.5 Base layout of release 2.0
===============================

Release 2.0 is a new base layout. It keeps the outline, the pins and their
order, the macros and their places, the keep-out, the power grid and the
scan architecture of release 1.1, and ``COALESCE_ENTRIES`` stays 1.
Synthesis and the layout close at the ``func`` constraints of the 1.2 GHz
grade (``KR_GRADE`` = 1200), and the 1.125 GHz constraints are timed on the
same database by the flow's checks and reports and by sign-off. The means
that differ from release 1.1 are listed below.

======================  ===============================================  ================================================
Means                   Release 2.0                                      Reason
======================  ===============================================  ================================================
Pseudo-LRU registers    The 768 registers are held in an inclusive       In release 1.1 placement drew them to x = 246
                        region just east of the tag column, in the band  to 266 um, about 200 um east of the tag column
                        between the lower and upper tag SRAMs            (35 to 67 um in 1.0), and the path from the tag
                                                                         SRAM of way 3 into them was the worst setup
                                                                         path (run ``signoff-release-3``)
Gated SRAM clocks       Behind their own gate, one feed buffer per gate  Kagu-RAU Design Review, DR-15 and DR-16
                        output, held to the registers behind the same
                        gate (section 12)
Never-gated SRAM        Tag and replay-buffer SRAMs tap their tree       Their output paths and the 50 ps macro hold
clocks                  about one buffer ahead of the register leaves    time
                        (section 12)
Hold repair margin      13 ps in the flow's repairs at both corners      The flow's repair at 10 ps left +8.9 ps at
                        (10 ps in release 1.1)                           sign-off in release 1.1 (run
                                                                         ``signoff-release-2``), since sign-off, which
                                                                         reads the parasitics back from SPEF, times the
                                                                         port paths 1 to 2 ps worse
======================  ===============================================  ================================================

At 1.125 GHz the layout is also held to the aims that release 1.1 missed:
worst setup at least +25 ps and worst hold at least +10 ps at sign-off,
``clk`` skew at the registers at most 30 ps at SS, total power at TT within
3% of the 226.66 mW of release 1.1 (run ``recovery-1.1``), and at most 3,000
hold buffers. The figures of release 2.0 at both grades are given in the run
records.

14.6 Layout of release 2.1
==========================

Release 2.1 is a new layout of the RTL that keeps window errors in the order
of their line, by the means of release 2.0 on the same outline, pins, macro
places and grid. Synthesis alone reads ``constraints/kagu_rau_synth.sdc``
(section 8), so that it times the ports against the registers' edge. With
its own estimate of the clock tree, synthesis starts each input path that
much early and builds the path from the request's set field to
``req_ready`` ten cells deep, which misses setup after routing. The figures
of release 2.1 are given in the run records and in Kagu-RAU Integration.

-----------------------
15 Protocol models
-----------------------

The miss handling is the part of the block whose ordering and replay rules
had to be right before the RTL existed, so it is model-checked in Murphi at
the smallest size at which requests collide. Two models are used. The
message model holds the miss, fill and writeback links, the MSHRs, the
buffers and the credits, and any message that a state does not expect is an
error. The pipeline model steps stages A to W one ``clk`` edge per rule with
the tag, MSHR, replay and write-buffer tables, and has only the stalls and
bypasses stated in this document. ``make -C model`` runs both on four
threads, outside CI.

15.1 Properties
===============

The models check the following properties:

* Ownership. One MSHR per line, one reserved way per MSHR, at most one
  valid copy of a line, and no write to a victim line after its eviction
  read.
* Data. The old word of every operation is the word after all earlier
  operations on it, and a writeback carries the last value of its line.
* Order. Operations on one word and the replays of one line keep acceptance
  order, and no miss is sent while a writeback of its line waits.
* Overflow. No replay, write, response, event, fill or writeback buffer
  overflows.
* Deadlock. Every accepted request is answered and every MSHR is freed.

15.2 Results
============

Both models pass. Their main sizes and runs are listed below.

========  ===================================================================  ==========  ===========  ========
Model     Main sizes                                                           States      Rules fired  Run time
========  ===================================================================  ==========  ===========  ========
Message   One set of 3 lines and 2 ways, 2 MSHRs, 2 replay entries,            2,116,861   7,682,096    27-46 s
          1 writeback entry, 4 data values
Pipeline  One set of 3 lines and 2 ways, 2 MSHRs, 2 replay entries, 2 write    23,255,823  103,341,518  227 s
          buffer and 2 response entries, 1 coalescing entry, 1-bit words
========  ===================================================================  ==========  ===========  ========

The pipeline model leaves out window errors, more than one bank, the link
credits and the resets, which the message model or the testbench cover. Each
model was also run with one of its rules removed, and each such run stopped
with a counterexample.

The models settled four points that the plan left open or had wrong. The
design answers them as listed below.

=====================================================  =====================================================
Finding                                                Design
=====================================================  =====================================================
A replay admitted right after the dirty-bit write of   No candidate is admitted at the edge of a dirty-bit
the previous replay looked up the tag port in the      write, and replays also wait while the fill sequence
cycle of that write. The replay rule of R2-1, as       holds the tag port (section 3.2).
first written, missed it.
Two operations on one word two cycles apart read a     R reads the buffer entry that the word leaving M
stale word unless the word leaving M at the R edge     enters at that edge (section 4).
is forwarded.
A request behind the last replay could park on a       The MSHR is freed at the edge at which the last
replaying MSHR unless the release is seen at once.     replay enters H, and A admits new requests only
                                                       from the next edge (section 5.3).
Whether a fill names an idle MSHR must be decided      The fill is checked once, in the cycle after its
once, when it arrives.                                 transfer, and the result travels with it
                                                       (section 5.2).
=====================================================  =====================================================

---------------
16 Release 1.2
---------------

Release 1.2 changed two registers and nothing else. ID reads 0x4B520002
in place of 0x4B520001, and STATUS bit 2 is the sticky FABRIC_ERROR flag
(Kagu-RAU Interface, section 10). The base layers of release 1.1 were
fixed, since the NIC top held its database, so the change reached the layout
as a metal-only ECO on the spare cells of section 8 of the integration
notes, signed off as ``kagu_rau_eco1`` in run ``signoff-release-4``. Its
RTL, reference model and testbench were patches applied to copies of the
1.1 sources, so that ``make`` still built the 1.1 database exactly. The ECO,
its patches and its scripts (``scripts/eco_nets``, ``flow/eco.tcl``) are
those of the release 1.2 commit ``1889cf2``.

Release 2.0 carries the change in its RTL (``kr_csr``, section 9), its
reference model and its testbench, and is a new base layout, so no spare
cell is used for it. This section records how 1.2 was made.

16.1 Terms of 1.1
=================

The ECO joined nets that carry the terms below. Synthesis gave them no
names, so ``scripts/eco_nets`` found them by function. Every net of the 1.1
final netlist was simulated on random values of the registers, the target's
own registers took every combination, and a net that matched and depended
on those registers alone was proved to carry the term over every assignment
of its support. The terms were written in ``eco/nets.txt``.

=================  ==============================================  ======
Term               Function over the registers of 1.1              Copies
=================  ==============================================  ======
read enable        access performed, or either domain in reset     5
``!word_id``       ``req_addr[11:2]`` not 0                        1
word STATUS        ``req_addr[11:2]`` equal to 1, either polarity  2
write performed    access performed with ``req_write``             11
CSR reset          the CSR reset synchronizer's output             7
delayed CSR reset  its one-cycle copy                              2
core reset         ``core_rst_n``                                  54
counters' hold     ``core_rst_n`` and no counter clear             10
stray fill         ``count_pulse[6]``                              5
excess credits     ``excess_step[0]``, ``excess_step[1]``          3, 7
=================  ==============================================  ======

Where a term had several copies, the ECO tapped the one that arrived first
once the new load was counted (about 100 ps for a load 50 um away, over the
driver's strength) while its own paths kept 60 ps of setup slack, 30 ps for
the write performed, whose early copies lay on the counters' paths. No net
that is a port was tapped.

16.2 Read path
==============

The read register's data inputs of bits 0 to 2 had 34 to 55 ps of setup
slack at SS in 1.1, and the nearest spare group was over 40 um away, so no
gate went in series with them. Each bit's last gate is an OAI whose first
group ORs the register's own QN with the load enable, and whose second
group is low when the bit is to read 1. The changes were the following:

- ID bit 0 reads 0. The OR gate ahead of the last gate (OR4, on its ``B``
  pin) took, in place of its input with the most slack, that input ORed
  with the decoded ID word. The input is already high for a write, a reset
  or an idle cycle, so the next state changes only on a read of ID.
- ID bit 1 reads 1. Both pins of the first group took
  ``AO22(QN, !enable, enable, keep)``, where ``keep`` is low on a read of
  ID (enable high, no write performed, no reset, the ID word). The group is
  then QN while the enable is low, as before, and low on a read of ID. The
  decoded ID word came from the bit 0 group, so that the weak decoder drove
  one new load only.
- STATUS bit 2 reads the flag. The change was the same, with ``keep`` low
  on a read of STATUS while the flag is set.

16.3 Flag
=========

The flag's register was the spare flip-flop of the group chosen below. Its
clock pin was already on a ``clk`` leaf, so the clock tree was unchanged,
and it updates at every edge, which equals the RTL's ``clk`` register. Its
data input is ``AO22(flag, keep, fabric, core)``. The flag holds while no
clear acts and the core is out of reset (``keep``, the counters' own hold
term), and it sets when STRAY_FILLS or EXCESS_CREDITS counts outside a core
reset. A clear with a count at the same edge leaves it set. The register
joined the ``clk`` chain hop that it lengthened least. Its ``SI`` took the
net of the hop's first flop, the hop's second flop took its ``QN`` through
the group's buffer, and its ``SE`` joined the second flop's enable net. The
same buffer drove the flag to the STATUS group, since the flip-flop's own
output, with those two far loads, broke the 320 ps slew limit at SS in run
``signoff-eco-2``. In release 2.0 the flag is an ordinary register of
``kr_csr``, stitched into the chains like any other.

16.4 Spare cells used
=====================

``flow/eco.tcl`` took each group of functions from the nearest spare group
that held all of them free, measured from the cells that the group joins.
The register block lay at x = 55 to 62 um between the macro columns, where
no group stands, so the nearest groups stood 40 to 50 um away, on the rows
at y = 105, 135 and 165 um. The mapping of the 1.2 database (run
``signoff-release-4``) is listed below.

============  =======================================  ===========================================  ===========================================
Group         Cells used                               Function                                     Joins
============  =======================================  ===========================================  ===========================================
``spare_21``  aoi22, nor2, nand2, or2, mux2, buf       ID bit 1, and no reset for the STATUS group  last gate of read bit 1
``spare_17``  inv, or2                                 ID bit 0                                     OR4 of read bit 0
``spare_20``  nor2, nand2, or2, inv, mux2              STATUS bit 2                                 last gate of read bit 2
``spare_09``  flop, inv, buf, or2, nor2, nand2, mux2   the flag, its count and next state           stray fill register, read bit 2, core reset
============  =======================================  ===========================================  ===========================================

Twenty cells of four groups were used. The other 24 groups stayed whole,
and the four used groups kept their other cells tied.
