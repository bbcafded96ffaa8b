=========================
Kagu-RAU Design Review
=========================

The plan of Kagu-RAU was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step and reported only faults that they
could show with a failing case. The plan was fixed and reviewed again, and
the second review found four more faults. Every finding was accepted and
fixed in the design, and no requirement was eased. Kagu-RAU Specification
holds the fixed design.

-----------
1 Findings
-----------

The findings are listed below. DR-1 to DR-14 come from the first review and
R2-1 to R2-4 from the second. The column "Covered by" names the testbench
run (``+test=NAME``) or the flow run that covers the case, and the protocol
model property that checks it where there is one. A counterexample found by
a model becomes a testbench case in the run named in its row. "Test passes"
means that every run of the testbench passed in sign-off run
``signoff-full-1``, and the drop figure of DR-14 comes from the same run.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| ID    | Failing case                                 | Severity | Fix                                      | Covered by               | Status         |
+=======+==============================================+==========+==========================================+==========================+================+
| DR-1  | With all 16 MSHRs busy, a 17th missing line  | high     | Every stall is at A. A request is        | misses, protocol models  | fix in design; |
|       | is held in H. The replays of the next fill   |          | admitted only with a response entry, an  | (deadlock)               | test passes    |
|       | cannot pass T behind it, and the MSHR is     |          | MSHR, a replay entry, a free way,        |                          |                |
|       | freed only by those replays, so the block    |          | write-buffer room and event-queue room   |                          |                |
|       | hangs. A full set or a full replay buffer    |          | reserved for it.                         |                          |                |
|       | does the same.                               |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-2  | An AND on the victim line waits in the write | high     | The fill sequence closes A, waits until  | victim, protocol models  | fix in design; |
|       | buffer and drains onto the newly filled      |          | T to W and the buffered words of the     | (data)                   | test passes    |
|       | line. A hit between eviction and tag install |          | victim are empty, reads and invalidates  |                          |                |
|       | returns the new line's word, and a late      |          | the victim tag, reads the victim, writes |                          |                |
|       | dirty-bit write rewrites the installed tag   |          | the fill, installs the tag, replays and  |                          |                |
|       | entry.                                       |          | reopens A.                               |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-3  | Of two back-to-back requests to one missing  | high     | MSHR allocations and way reservations    | misses, protocol models  | fix in design; |
|       | line, the second samples the MSHR table      |          | made at H are visible to the request in  | (ownership)              | test passes    |
|       | before the first has allocated, so the line  |          | T in the same cycle.                     |                          |                |
|       | gets two MSHRs and two ways. Two misses to   |          |                                          |                          |                |
|       | one set can also reserve the same way.       |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-4  | Requests to the filling line that are in A   | medium   | The fill sequence drains A to H before   | victim, protocol models  | fix in design; |
|       | or T park after the replay list has been     |          | the first replay. A reopens after the    | (deadlock)               | test passes    |
|       | read, so they never replay and their replay  |          | last replay enters T, and the MSHR is    |                          |                |
|       | entries leak. Their park writes also collide |          | freed when that replay passes H.         |                          |                |
|       | with replay reads in the single-port replay  |          |                                          |                          |                |
|       | buffer.                                      |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-5  | With rsp_ready low, operations already past  | high     | Response-queue, event-queue and          | backpressure, forwarding | fix in design; |
|       | A reach a full response queue. With          |          | write-buffer room are reserved at A. The | (one-way bursts)         | test passes    |
|       | evt_ready low and the windows full, a bank   |          | write buffer has six entries, and forced |                          |                |
|       | cannot stop operations already past its      |          | departures take the arbiter first.       |                          |                |
|       | port. Five operations in a row to one way    |          |                                          |                          |                |
|       | macro overflow a two-entry write buffer that |          |                                          |                          |                |
|       | gets no drain cycle.                         |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-6  | When two operations on one word are three    | medium   | R reads a forwarded buffer word from a   | forwarding (spacings of  | fix in design; |
|       | cycles apart, the second skips the SRAM read |          | registered slot, and the oldest entry    | 1 to 6 cycles)           | test passes    |
|       | because the word is buffered. The idle macro |          | never drains into the macro that the     |                          |                |
|       | lets the entry drain, and at M the word is   |          | operation in H targets, so it cannot     |                          |                |
|       | in neither the M register nor the buffer.    |          | drain at the R edge of an operation that |                          |                |
|       |                                              |          | forwards from it.                        |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-7  | An event merges into a window entry that     | low      | An event never merges into a leaving     | events                   | fix in design; |
|       | leaves in the same cycle, so its bits leave  |          | entry and takes a new one instead.       |                          | test passes    |
|       | with the old contents or are lost.           |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-8  | A CSR write strobe one csr_clk cycle long is | low      | Each access crosses as a toggle that the | csr                      | fix in design; |
|       | seen at two clk edges, so a counter clear    |          | clk domain compares with the last value  |                          | test passes    |
|       | loses the counts made between them.          |          | it has seen.                             |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-9  | After a core reset alone, a fill for a read  | medium   | The fabric's link logic resets with the  | resets, protocol models  | fix in design; |
|       | issued before the reset is installed by an   |          | core and discards its reads. A stray     | (messages)               | test passes    |
|       | idle or reallocated MSHR, a repeated credit  |          | fill is dropped, credited and counted,   |                          |                |
|       | lifts a counter above its start value, and   |          | an excess credit is ignored and counted, |                          |                |
|       | an AXI4-Lite access accepted as the reset    |          | and the access completes with SLVERR.    |                          |                |
|       | arrives never completes.                     |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-10 | With the event queue and a 30 um column over | high     | The event queue alone sits above the     | first floorplan and      | fix in design; |
|       | the keep-out, banks 1 to 3 got 7.9 um        |          | keep-out, the AXI4-Lite pins move to the | placement (channel       | placed at 6    |
|       | channels (74% full) and the CSR block had no |          | north-west corner, the east strip above  | density, layout picture) | entries        |
|       | row.                                         |          | the spine narrows to 26 um, and the bank |                          |                |
|       |                                              |          | channels are 16 um.                      |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-11 | The replay buffer in a 36 um east strip left | high     | The replay buffer sits in the south-east | first floorplan and      | fix in design; |
|       | 2.75 um on its pin side for 521 pins and     |          | (x 231 to 291) with a channel on its pin | placement (pin access,   | placed at 6    |
|       | about 1,300 hold buffers.                    |          | side.                                    | hold buffers)            | entries        |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-12 | The spine is about 67% full with 8 coalescer | medium   | COALESCE_ENTRIES is set from the         | first floorplan and      | fix in design; |
|       | entries per bank and cannot hold 16.         |          | measured cell counts, to 1, and never    | placement (spine         | set to 1       |
|       |                                              |          | above 8.                                 | density)                 |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-13 | The size estimate left out about 15,600 hold | medium   | The outline is derived from the          | first floorplan and      | fix in design; |
|       | buffers on the 3,128 SRAM inputs and the     |          | synthesized area, SRAM clock pins are    | placement (cell counts)  | placed at 6    |
|       | scan hold repair, so 8 entries reach about   |          | hung on the register tree after CTS, and |                          | entries        |
|       | 87,000 placed cells and the outline was too  |          | COALESCE_ENTRIES is set from the first   |                          |                |
|       | small.                                       |          | placed count.                            |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| DR-14 | One source point per bump on a 40 um array   | medium   | Each bump is modelled as its 16 um pad   | sign-off ir check        | fix in design; |
|       | at 3.3 W/mm2 gives about 3.4% drop in M9     |          | footprint on the M9 straps, an M8 and an | (signoff-full-2)         | 1.52%, passes  |
|       | alone.                                       |          | M9 strap run through every bump site,    |                          |                |
|       |                                              |          | and the budget is 1.6% above M7 and 1.4% |                          |                |
|       |                                              |          | below.                                   |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R2-1  | Replays waited at A for an MSHR, a replay    | high     | Replays are admitted on response,        | misses, protocol models  | fix in design; |
|       | entry and a free way that only their own     |          | write-buffer and event-queue room and a  | (deadlock, tag port)     | test passes    |
|       | completion frees. With four misses to one    |          | free tag port only, and ignore the match |                          |                |
|       | set holding all its ways, the first fill's   |          | with their own MSHR.                     |                          |                |
|       | replay can never be admitted and the block   |          |                                          |                          |                |
|       | hangs.                                       |          |                                          |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R2-2  | With the event queue full, a window full and | high     | One queue entry is reserved for the      | backpressure             | fix in design; |
|       | T to W empty, the check 0 >= 0 admits a      |          | request being admitted and for each      |                          | test passes    |
|       | request whose forced departure then finds no |          | earlier operation until its event        |                          |                |
|       | room. An aged departure of another bank can  |          | settles (free entries >= reserved + 2).  |                          |                |
|       | also take the last free entry ahead of a     |          | Aged and idle departures are allowed     |                          |                |
|       | forced one.                                  |          | only with room beyond the reservations.  |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R2-3  | A reset of one domain alone leaves the       | medium   | While either domain is in reset, the clk | resets (each reset alone | fix in design; |
|       | toggle different from its last seen value    |          | domain copies the request toggle into    | after odd and even       | test passes    |
|       | after an odd number of accesses, which       |          | its last seen value without an access,   | access counts)           |                |
|       | performs a phantom CSR access, or repeats an |          | and the csr_clk domain does the same     |                          |                |
|       | old write after a core reset.                |          | with the acknowledge toggle.             |                          |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R2-4  | With writeback credits delayed, a fill       | high     | The writeback buffer has two entries,    | victim (delayed          | fix in design; |
|       | sequence can overwrite a dirty line that is  |          | and a fill sequence reads its victim     | writeback credits),      | test passes    |
|       | still waiting in the writeback buffer.       |          | only when an entry is free.              | protocol models (data)   |                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+

-----------------
2 Testbench runs
-----------------

The testbench runs that cover the findings are listed below. Each is started
with ``+test=NAME``.

============  ==========================================================================================
Run           What it does
============  ==========================================================================================
workload      Sustained cache-resident random workload that measures throughput and gives the activity for power
latency       Hits in isolation and back to back on resident lines, latency of every response
misses        Cold burst of more than 16 missing lines, more than 4 missing lines in one set, more than 64 parked requests, delayed fills, back-to-back requests to one missing line, four misses filling one set (R2-1)
victim        Operations on the victim line in each cycle around a fill, pending write-buffer entries, first writes that set the dirty bit, requests arriving 0 to 4 cycles before a fill, delayed writeback credits
forwarding    Operations on one word at spacings of 1 to 6 cycles with and without other traffic to the same macro, stride-64 bursts to one bank and way
backpressure  ``rsp_ready`` and ``evt_ready`` held low for 1,000 cycles in mid-traffic, event queue and windows full
events        Events to each word in the cycle its entry is forced out or ages out, checked against every newly set bit
csr           Every register, strobes, unmapped addresses, window errors, counter clear in mid-traffic with counts checked against the model
resets        Each reset alone in mid-traffic after odd and even access counts, an access in the first cycle after each reset, a stray fill and a doubled credit
============  ==========================================================================================

-------------------------------------
3 Findings on the plan of release 2.0
-------------------------------------

The plan of the 1.2 GHz grade (Kagu-RAU Specification, section 11) was
reviewed before the layout work of release 2.0. The three findings are
listed below with the runs that cover them (``runs/release-2.0.rst``).

+-------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                      | Run and result                           |
+=======+==============================================+==========+==========================================+==========================================+
| DR-15 | SRAM clock feeds tapped above the clock      | high     | Every gated macro stays behind its own   | fixed. make sram-clock-gates on base-d8: |
|       | gates run the 40 gated macro clock pins      |          | gate, with one feed buffer per gate      | every macro clock pin behind the same    |
|       | every cycle (about 63 mW at TT), and leave   |          | output placed toward its macros. Only    | gate as in synthesis, each gated group   |
|       | the netlist's macro clocks unlike the RTL's. |          | the never-gated tag and replay-buffer    | on one feed buffer; power 227.98 mW at   |
|       |                                              |          | macros tap above a gate.                 | TT (record-d8-1125).                     |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| DR-16 | A macro clocked earlier to rescue its output | high     | SRAM inputs are a timed class, and a     | fixed. Group clocks 27.1 ps after to 1.4 |
|       | path loses setup on its input paths, which   |          | macro's clock moves earlier by no more   | ps before their registers (base-d8);     |
|       | keep about 8 ps at 833.3 ps (bank 3 way 1    |          | than its input paths' setup slack at     | SRAM inputs +37.9 ps at 1.2 GHz on sign- |
|       | write data).                                 |          | sign-off.                                | off parasitics (stages-d8).              |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| DR-17 | The coalescer loop keeps about 5 ps at       | medium   | Both loops are timed at 833.3 ps with    | fixed. 1.2 at 833.3 ps: coalescer -19.0  |
|       | 833.3 ps, less than the flow-to-sign-off gap |          | sign-off's extraction on the release 1.2 | ps, forwarding +0.6 ps                   |
|       | of 9 ps seen in release 1.1.                 |          | database before the layout work, and     | (classes-r12-1200); 2.0: +38.2 ps and    |
|       |                                              |          | carry a repair margin of at least 10 ps. | +39.5 ps (stages-d8).                    |
+-------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
