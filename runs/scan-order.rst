..
   -----------------------------------------------------------------------------
   scan-order.rst  Run record: scan chains stitched in clock tree order
   -----------------------------------------------------------------------------

====================================================
Run record: scan chains stitched in clock tree order
====================================================

1 Cause
=======

The final database of ``route-15`` holds 9,196 hold buffers, and 5,894 of
them sit on scan shift hops (Run record: worst paths and hold buffers by
class, sections 4 and 5). The chains were stitched by location after global
placement and never again, so neighbours in a chain sit on different clock
leaves. A hop is a bare wire from ``QN`` to ``SI`` with about 41 ps of clock
to output at FF. Against some 26 ps of skew between the two leaves, the hold
time, the 8 ps hold uncertainty and the flow's 10 ps hold margin, that is
short by a few picoseconds, and the repair fills the gap with one or two
buffers. At the clock tree stage of ``route-15``, 7,940 of the 17,611 hops
joined two flops of one leaf.

2 Fix
=====

The chains are stitched again once the clock trees are built, ahead of the
repair in the clock tree stage (``flow/scan_order.tcl``, sourced by
``flow/clock_finish.tcl``). Each tree is walked depth first from its clock
port through buffers and clock gates, with the children of a net taken
nearest first, and the flops of a leaf follow each other in a
nearest-neighbour path. The ``clk`` walk is cut into 15 chains of equal
count and the ``csr_clk`` flops form chain 15. A chain starts inside its run
where that brings both ends nearer their north-edge pins, and no chain ends
on a synchronizer's first stage. The 287 buffers that placement had put on
long scan hops of the first stitch lost their loads and were removed with
their nets. The placement stitch is kept, so placement still sees scan
wires.

The clock tree log of the run reads::

    Scan chain  0:  1168 flops,  1107 of  1167 hops within a leaf
    Scan chain 12:  1169 flops,  1093 of  1168 hops within a leaf
    Scan chain 15:    95 flops,    87 of    94 hops within a leaf
    Scan order: 17627 flops on 1112 clock nets, 47467 um of scan wire
    Scan order: 287 buffers and 287 nets left without loads removed
    [INFO RSZ-0032] Inserted 1263 hold buffers.

3 Runs
======

Run ``route-scan-1`` is ``make cts`` and then ``make route gds`` on commit
``feb984a``, from the placed database of ``route-15``, so placement and the
clock trees are those of the release. Run ``timing-classes-s1`` is
``make timing-classes`` on its final database, and ``signoff-scan-1`` is
``signoff run --only structure,crossings,clocks`` on the same database.

The figures of the two runs are listed below. Hops and scan wire are
counted from flop to flop, through any buffers between them, on the clock
tree database of ``route-15`` and the final database of ``route-scan-1``.
The hold buffers are classed by ``make timing-classes``, and the timing
figures are from the flow's own report (WNS at SS, hold at FF).

==========================================  ===============  ================
Figure                                      ``route-15``     ``route-scan-1``
==========================================  ===============  ================
Hops within one leaf, of 17,611             7,940            16,749
Scan wire, flop to flop (mm)                72.7             41.4
Hold buffers on scan shift hops             5,894            17
Hold buffers on port inputs                 1,666            2,612
Hold buffers on SRAM inputs                 816              786
Hold buffers, reg-to-reg                    820              852
Hold buffers in all                         9,196            4,267
Hold buffer area (um2)                      708.0            366.1
Placed cells (without taps and fill)        85,115           80,194
Global route, edges over the reserve        7                8
Global route, wire length (um)              1,449,594        1,431,230
Detailed route markers                      0                0
Final WNS / hold (ps)                       +42.8 / +12.3    +17.8 / +9.9
==========================================  ===============  ================

The chains hold 1,168 or 1,169 flops (chains 0 to 14) and 95 (chain 15), as
before. The worst scan shift hold path is now a bare hop inside one leaf,
+10.4 ps at FF with 32.7 ps of clock to output and 24.0 ps of CRPR credit.
The scan shift class keeps 17 buffers on 12 end points.

4 Side effects
==============

The port-input class grew by 946 buffers, nearly all on ``fill_`` inputs
(2,455, from 1,499), and the ``fill_`` registers now see a median skew of
27.3 ps against the mean clock arrival, from 13.2 ps. These buffers cost
setup on the same inputs. The worst setup paths of ``timing-classes-s1``
are ``req_data[163]`` (+16.5 ps), ``u_axil.req_wdata[0]`` into
``u_csr.counter[241]`` (+18.7 ps) and ``fill_data[48]`` (+20.7 ps), where
``route-15`` had +42.8 ps on the CSR counter carry. The class moves between
runs of the same flow (2,430 buffers on ``route-14``, 1,666 on
``route-15``), and why it grew here was not traced. The route check gives
the following for the two modes::

    PASS     kagu_rau:slack:setup/func/SS              12.86 ps
    PASS     kagu_rau:slack:hold/func/FF               9.92 ps
    PASS     kagu_rau:slack:setup/shift/SS             758.21 ps
    PASS     kagu_rau:slack:hold/shift/FF              9.92 ps

5 Checks
========

The checks that ran on the final database of ``route-scan-1`` are listed
below.

=============================================  =======  =====================================================
Check                                          Verdict  Figure
=============================================  =======  =====================================================
``make scan-shift``                            PASS     16 chains, 17,627 flops, 0 wrong, 0 unknown
``make route-check``                           PASS     0 pending, every item of both modes
``make check-floorplan``                       PASS     17,627 of 17,627 flops in 16 chains (placement stitch)
``signoff-scan-1``, structure                  PASS     7 of 7 items
``signoff-scan-1``, crossings                  PASS     3 of 3 items
``signoff-scan-1``, clocks                     \-       not finished when this record was written
``make equivalence``                           PASS     routed netlist equivalent to the RTL
=============================================  =======  =====================================================

The floorplan check reads the placed DEF, which holds the placement stitch.
The same check on a DEF written right after the second stitch of a trial
session also found 17,627 flops in 16 chains on their own clocks.

6 Not checked
=============

The whole sign-off was not run, so slack with sign-off's own extraction,
the views and the record check were not judged. The growth of the
port-input class and the loss of setup margin on the ``req_`` and ``fill_``
inputs were not traced to a cause.
