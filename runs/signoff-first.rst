================================================
Run record: first whole sign-off and final route
================================================

1 Runs
======

Run ``route-10`` built the routed, filled GDS of the two-entry design from the
RTL of commit ``57caa13`` with the clock, routing and repair scripts that were
committed in ``0d7db70`` as they then stood. Runs ``route-11`` to
``route-13`` followed with the keep-out row change below, the views and the
check scripts, and ``route-13`` matches the committed scripts. Run
``signoff-full-1`` is the whole sign-off command on the database and GDS of
``route-10``, and was not repeated on ``route-13``.

The flow's own figures by stage of ``route-13`` are given below. WNS and TNS
are at SS, hold at FF.

===========  ========  ========  =========  =================================  =====  =======
Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow                           DRC    Cells
===========  ========  ========  =========  =================================  =====  =======
place        0         0         \-         \-                                 \-     82,593
cts          +31.6     0         +10.0      \-                                 \-     86,824
grt          -21.1     -49.8     +0.2       53 edges over reserve, 0 short     \-     92,730
route        +14.7     0         +10.2      \-                                 0      92,760
final        +14.6     0         +10.15     \-                                 0      92,760
===========  ========  ========  =========  =================================  =====  =======

Cells exclude 9,541 taps, the 41 macros and the fill and decap cells. The die
is 295.056 x 210.600 um (62,139 um2) with 68.1% of the core in use, and
9,380 hold buffers were added against the 15,600 estimated.

2 What decided the route
========================

The first global routes overflowed on 11,290 edges because the four tag
macros in one column walled off M2 to M4 on the west side. Splitting them
(ways 0 and 1 low, 2 and 3 high) opened the spine, and the overflow fell to
about 60 edges over the reserve, with none short of tracks. The 786 router
markers of the first detailed routes came from the register-file pins at a
0.144 um pitch in a 12.7 um channel (widened to 17 um), from M5 tracks over
the macros' pin columns (columns aligned as on the bank macros), from macro
backs 40 to 54 nm apart (now at least 96 nm) and from rails ending 38 nm
from the keep-out's M4 blockage (rows now stop 0.5 um short). A repair on the
routed database then brought setup and hold back above zero.

The bank clock-gate enables, which missed by 205 ps in a trial tree, now
meet with +95.8 ps: the enable comes from a register, and timing is repaired
against the built tree, whose gate clocks arrive about 210 ps early.

3 Sign-off
==========

The run was started with four cores and had not ended when this record was
written: the DRC deck had judged 32 of its windows, and gatesim, clocks, sdc,
constrained, exceptions, macros, goals, faults and record had not reported.
The early check of the same constraints on the placed design passed (sdc,
constrained and exceptions), and the first partial run (``signoff-route-1``)
passed macros. The verdicts that were read are given below.

=====================================================  =========================================
Checks                                                 Verdict
=====================================================  =========================================
lock, design, bench, coverage, size, placement, grid   PASS
lvs, equiv, rtl, routing                               PASS
slack (36 items), corners, parasitics, electrical      PASS
power                                                  PASS, 227 mW (estimate)
ir                                                     FAIL, VDD 3.54%, VSS 3.35%
structure, crossings                                   FAIL, then PASS in ``signoff-logic-2``
antenna, frozen, rebuilt                               N/A
=====================================================  =========================================

The static drop missed the 3% limit on both rails: VDD 3.54% at
(52.6, 9.5) um in the south-west corner, and VSS 3.35% at an event-queue
register file over the keep-out. Structure and crossings failed on reserved
port bits and on the synchronous CSR transfer. The configuration now lists
the reserved bits under ``[[allow]]`` and ``clk`` and ``csr_clk`` as related
clocks, and run ``signoff-logic-2`` passed both checks on the same database.
