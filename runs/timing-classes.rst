..
   -----------------------------------------------------------------------------
   timing-classes.rst  Run record: worst paths and hold buffers by class
   -----------------------------------------------------------------------------

=====================================================
Run record: worst paths and hold buffers by class
=====================================================

1 Run
=====

Run ``timing-classes-15`` is ``make timing-classes`` on the final database
of run ``route-15`` (commit ``5cbd46b``): the routed netlist ``6_final.v``,
the flow's parasitics ``6_final.spef`` and the committed mode constraints.
Three timer sessions ran side by side with four threads each, one mode and
corner a session so that no corner borrows another's clock latency: setup
at SS in ``func``, and hold at FF in ``func`` and in ``shift``. The call
took 6 min 38 s while other runs shared the machine. The reports,
``paths.csv``, ``hold_buffers.csv`` and ``summary.txt`` are in
``build/flow/timing_classes/``. The same script on the database of
``route-14`` (run ``timing-classes-14``) gave the earlier figures that are
quoted for comparison.

The worst setup slack is +42.8 ps at SS and the worst hold slack +14.2 ps
at FF. These are the flow's parasitics, so the figures are a few
picoseconds off sign-off's own extraction, which the sign-off run of this
database reports (``closure.rst``).

Each path is classed by its start and end point. Ports go by the prefix of
their interface, and an SRAM by its macro instance. The forwarding loop is a
path inside one bank that ends at ``m_new``, ``m_old``, ``r_forward_m`` or
``r_slot``, which covers the forward compare at H and the select and masked
modify at R. The coalescer loop is a path into a window's registers from the
bank, the window or the event queue, or a path from a window or a bank's
event register into the event queue, which covers the address match, merge,
forced departure and grant. A path that ends at a scan input is scan shift,
and any other register path that fits no class is other reg-to-reg.

2 Setup at SS
=============

The worst path of each class in ``func`` is given below, in ps. Launch is
the clock to output, or the input delay with the port's drive. Check is the
setup time, or the output delay at an output. Skew is the capture less the
launch clock latency, counted for a port from the mean arrival at the
registers. Every class met.

================  =====  ===================================================  =====  ======  =====  =====  =====  =====  ==========
Class             Slack  Worst end point                                      Depth  Launch  Cells  Wires  Check  Skew   route-14
================  =====  ===================================================  =====  ======  =====  =====  =====  =====  ==========
``req_`` in       52.6   ``u_ingress.req_ready``                              9      415.4   309.8  14.6   20.2   -49.3  29.9
``rsp_`` in       67.7   ``u_response.output_entry[33]``                      6      412.8   249.8  27.7   55.0   -48.8  45.5
``evt_`` in       56.4   ``u_event_queue.output_event[99]``                   8      432.2   242.6  28.9   52.9   -48.9  59.3
``fill_`` in      63.5   ``u_miss.fill_entry_data[402]``                      4      465.3   247.2  3.2    31.7   -50.9  19.5
``wb_`` in        145.0  ``u_miss.wb_credit_in``                              5      471.7   167.0  0.4    33.1   -44.7  64.3
``miss_`` in      161.3  ``u_miss.miss_credit_in``                            5      464.6   159.2  0.3    31.1   -45.3  63.0
``axil_`` in      541.6  ``u_axil.state[2]``                                  8      727.5   379.3  1.3    38.1   -39.9  523.3
``rsp_`` out      144.7  ``rsp_data[14]``                                     2      181.2   145.6  40.0   355.0  4.6    132.6
``evt_`` out      118.5  ``evt_data[92]``                                     3      99.8    246.6  42.8   355.0  0.9    134.4
``wb_`` out       125.4  ``wb_data[10]``                                      2      106.3   149.6  30.0   445.0  -5.5   85.3
``miss_`` out     125.8  ``miss_addr[11]``                                    2      141.2   137.8  10.9   445.0  -1.2   119.6
``axil_`` out     772.4  ``axil_rdata[4]``                                    2      86.5    155.2  4.3    710.0  0.5    781.8
SRAM inputs       63.7   bank 3 way 1 macro, ``wd_in[47]``                    10     124.8   574.6  50.2   50.0   -28.6  91.1
SRAM outputs      46.0   ``u_event_queue.output_event[99]``                   6      239.8   426.4  36.4   52.9   -94.7  82.3
Forwarding loop   67.5   ``g_bank[6].u_bank.r_slot[1]``                       9      86.3    613.9  19.4   58.4   -46.6  101.1
Coalescer loop    60.9   ``g_bank[7].u_coalescer.entry_bits[0][43]``          14     107.7   598.7  39.8   21.8   -46.3  16.5
clk to csr_clk    171.3  ``u_axil.address_done``                              14     74.1    467.9  50.7   36.9   -38.0  329.8
csr_clk to clk    93.4   ``u_csr.window_limit[16]``                           14     95.8    592.9  10.3   20.0   -49.5  120.0
Scan shift        157.0  ``g_bank[0].u_bank.entry_data[4][3]`` (SI)           6      121.2   457.1  77.0   31.6   -40.7  307.9
Other reg-to-reg  42.8   ``u_csr.counter[95]``                                20     59.0    691.4  5.9    31.5   -49.4  52.5
================  =====  ===================================================  =====  ======  =====  =====  =====  =====  ==========

The single outputs ``req_ready`` (+279.5 ps) and ``fill_credit``
(+208.0 ps), the scan ports and the resets (timed by their maximum delay
alone, +754.7 ps) are in ``summary.txt``. The SRAM output path starts at the
high half of the event queue, whose clock to output is 239.8 ps with its
10% derate, and is launched 94.7 ps after its capture register is clocked.
The SRAM input path ends at a data macro's write data from the bank's write
buffer head. Of the 1,000 worst end points (up to +102.2 ps), 342 are other
register paths, 297 ``evt_`` inputs, 162 ``fill_`` inputs and 109 belong to
the coalescer loop.

With the east pins and port registers spread above the replay buffer, the
``fill_`` inputs gained 44 ps and the coalescer loop 44 ps. The worst path
of the block is now the carry of the 128-bit event counter of ``u_csr``,
20 cells of LVT logic launched 49 ps after its capture register::

    Startpoint: u_csr.count_pulse[2]$_DFF_P_
    Endpoint: u_csr.counter[95]$_DFFE_PP_
                            325.03  325.03   clock network delay (propagated)
                                   1081.33   data arrival time
                            275.66 1164.55   clock network delay (propagated)
                             18.03 1155.58   clock reconvergence pessimism
                            -31.49 1124.09   library setup time
                                     42.75   slack (MET)

3 Single-cycle loops
====================

The two loops that must close without fast cells are listed below. The LVT
share counts the distinct logic cells (start and end registers left out) on
the worst path of each of the loop's 100 worst end points, and the delay
share is the part of their cell delay that LVT cells give.

===============  ===========  =====  =========  =========  ===========  =================
Loop             Worst (ps)   Depth  LVT cells  RVT cells  LVT share    LVT share, delay
===============  ===========  =====  =========  =========  ===========  =================
Forwarding       +67.5        9      251        345        42.1%        50.7%
Coalescer        +60.9        14     306        206        59.8%        77.5%
===============  ===========  =====  =========  =========  ===========  =================

The worst forwarding path runs from the H key of bank 6 through the forward
compare into the slot select ``r_slot``. No path from ``m_new`` back to
``m_new`` is among the forwarding loop's 100 worst end points, so the
masked modify itself has more than +67.5 ps (it had +155.2 ps on
``route-14``). The coalescer loop leans on LVT for three quarters of its
delay.

4 Hold at FF
============

Hold in the two modes is listed below in ps, with the delay of the hold
buffers on the worst path. In ``shift`` every scan flop takes its scan input
and both clocks run at 100 MHz in phase, so the port classes differ from
``func`` by the skew against the port budgets only.

================  =====  =====  ===================================================  =========
Class             func   shift  Worst end point (``func``)                           Hold bufs
================  =====  =====  ===================================================  =========
``req_`` in       31.3   20.4   ``u_ingress.s_request[105]``                         0.0
``rsp_`` in       41.5   30.6   ``u_response.cnt_window_error``                      0.0
``evt_`` in       59.9   48.9   ``cnt_event``                                        0.0
``fill_`` in      38.9   28.0   ``u_miss.fill_entry_data[940]``                      15.3
``axil_`` in      14.2   14.2   ``u_axil.req_wstrb[0]``                              13.1
``scan_`` in      22.1   19.3   ``u_axil.axil_rdata[21]`` (SI)                       36.9
SRAM inputs       18.4   18.4   bank 3 way 1 macro, ``wd_in[31]``                    0.0
SRAM outputs      180.0  180.0  ``u_ingress.p_request[49]``                          0.0
Forwarding loop   20.5   20.5   ``g_bank[5].u_bank.m_new[7]``                        0.0
Coalescer loop    20.2   20.2   ``g_bank[1].u_coalescer.entry_bits[0][48]``          0.0
clk to csr_clk    35.5   35.5   ``u_axil.axil_rdata[16]``                            0.0
csr_clk to clk    43.0   43.0   ``u_csr.ack_error``                                  0.0
Scan shift        14.2   14.2   ``u_miss.fill_entry_data[517]`` (SI)                 0.0
Other reg-to-reg  33.9   33.9   ``u_miss.wb_entry_data[118]``                        18.1
================  =====  =====  ===================================================  =========

The outputs hold from +41.7 ps (``scan_out[4]``) up. The worst scan shift
path is a bare wire from ``QN`` to ``SI``: 40.7 ps of clock to output
against 26.0 ps of skew and 5.8 ps of hold time, after a CRPR credit of
13.1 ps.

5 Hold buffers
==============

The flow names its hold buffers ``hold<N>``. The final netlist holds 9,196
of them (4,103 BUFx2, 2,139 BUFx4, 1,698 HB1 and 1,253 HB2 in RVT, and three
others), 708.0 um2 in all. Each was classed by its cones: SRAM inputs where
its fan-out reaches a macro pin, scan shift where a flop output drives it
through buffers alone and it reaches scan inputs alone, port inputs where an
input port is in its fan-in, and reg-to-reg otherwise. The medians below are
over the end points that each class serves, each by its worst FF hold path
through a hold buffer, in ``func``.

============  =======  ==========  ==========  ====  ====  =========  =====  ============  ==========
Class         Buffers  Area (um2)  End points  Skew  CRPR  Hold time  Data   Buffer delay  route-14
============  =======  ==========  ==========  ====  ====  =========  =====  ============  ==========
SRAM inputs   816      66.48       514         34.7  9.5   50.0       76.2   42.1          545
Scan shift    5,894    445.08      4,473       25.9  6.9   7.7        40.7   23.9          4,588
Port inputs   1,666    137.45      1,079       13.2  0.0   5.6        43.1   37.6          2,430
Reg-to-reg    820      59.01       2,020       26.0  9.5   4.3        184.4  22.8          1,244
Total         9,196    708.02      8,086                                                   8,807
============  =======  ==========  ==========  ====  ====  =========  =====  ============  ==========

No hold buffer serves an output port. Of the port-input buffers, 1,499 sit
on ``fill_`` inputs, 77 on ``req_``, 47 on ``scan_`` and 37 on ``axil_``.
The classes come from the following:

* Scan shift is almost two thirds of the buffers. The chains are stitched
  by location with no logic between ``QN`` and ``SI``, so a shift path has
  only the clock to output (about 41 ps at FF) against a skew of 26 ps
  between neighbours on different leaves, and the CRPR credit is small
  because the neighbours part near the root. The class grew by 1,306 from
  ``route-14``. The chains are stitched again by location on each run, and
  which hops grew was not traced.
* Port inputs come from the zero minimum input delay, counted from the mean
  clock arrival, against port registers clocked later at FF. The class fell
  by 764 from ``route-14``, on ``fill_`` inputs from 2,140 to 1,499.
* SRAM inputs pay the macros' 50 ps hold time and a macro clock 35 ps later
  than its launching registers, which the hanging of the macro clock pins
  on the register tree (Kagu-RAU Specification, section 12) reduced but did
  not remove.
* Reg-to-reg buffers sit on short functional paths between registers on
  different leaves, and 116 of them also reach a scan input.

6 Limits and next steps
=======================

What limits each class, and what would be tried next for margin or area,
is listed below.

==================  ==============================================  =====================================================
Class               Limit                                           Next
==================  ==============================================  =====================================================
Other reg-to-reg    128-bit counters in ``u_csr``, 20 cells of      Split the counter carry over two cycles, or launch
                    carry, launched 49 ps late                      ``count_pulse`` from a leaf nearer the counters
SRAM outputs        event-queue macro's 240 ps clock to output,     Hang the queue macros one tree level later, or move
                    launched 95 ps after its capture register       the output registers beside the queue's channel
``req_`` in         400 ps input delay leaves 466 ps for a          Keep ``req_ready`` out of the request decode
                    9-level ready decode
Coalescer loop      14 cells from the address match through the     Register the forced request as the voluntary one is,
                    merge; 78% of its cell delay in LVT             or give the queue's write stage its own address compare
Forwarding loop     the forward compare fanning out to the slot     Register one-hot selects per 16 bits
                    select
Scan shift hold     bare ``QN`` to ``SI`` wires across leaves,      Restitch chains in clock-tree leaf order, or put a
                    5,894 buffers                                   delay cell in each chain hop between leaves
``fill_`` in hold   zero minimum input delay on 512 bits that       Take a nonzero minimum input delay from the
                    feed both fill-buffer entries                   fabric's link, to drop most of the 1,499 buffers
SRAM inputs hold    macro hold time and late macro clock            Move each macro's clock tap one level earlier
Outputs, ``axil``   over 118 ps and 540 ps of slack                 Room for smaller drivers
==================  ==============================================  =====================================================

7 Not checked
=============

The typical corner was not run, and the parasitics are the flow's, not
sign-off's own extraction. The SRAM views are typical only, derated by 10%,
so every path through a macro is an estimate. In ``shift`` the timer passes
no clock edge through a clock gate whose test enable is held at 1, so the
session holds the scan flops' ``SE`` pins at 1 in place of the ``scan_en``
port, and the gates pass the clock. Each class section of a report holds the
worst path of at most 100 end points (1,000 for the worst paths and
registers, and every end point behind a hold buffer), so a class's path
count is a sample. The loops and units are found by register name, and the
LVT share covers the worst 100 end points of each loop, not its whole
fan-in cone. No other buffer name was counted as hold repair, and which
short path each hold buffer on a setup path was inserted for was not traced.

The script fails on a missing SPEF, a timer session that stops (seen with a
truncated SPEF), a report without its completion line, an unknown line in a
path, and a path or buffer that fits no class.
