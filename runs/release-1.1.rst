..
   -----------------------------------------------------------------------------
   release-1.1.rst  Run record: release 1.1 against release 1.0
   -----------------------------------------------------------------------------

===============================================
Run record: release 1.1 against release 1.0
===============================================

1 Runs
======

Release 1.1 is built from the frozen RTL of release 1.0 (``632adee``,
``COALESCE_ENTRIES`` = 1) with the same outline, pins, keep-out, limits and
testbench. Four changes were made to the flow: scan chains stitched again
after the clock tree in tree order (``scan-order.rst``), SRAM clock taps one
tree level earlier (``clock-hold.rst``), 28 spare groups after global
placement (``spares.rst``), and a Vt and size recovery stage on the routed
database (``power-recovery.rst``). Each was first run on its own from the
release 1.0 database. The runs of the integrated flow are listed below.

=================  ========  ==================================================================
Run                Commit    What it is
=================  ========  ==================================================================
``route-int-1``    6802250   the four changes together, from placement to the recovery stage
``route-int-2``    11ba56e   setup repaired to 40 ps after the tree and 35 ps after routing,
                             and the recovery stage's fixes; placement of ``route-int-1``
``timing-classes``           ``make timing-classes`` on the final database of ``route-int-2``
``record-1.1``     11ba56e   ``signoff run --only size,bench,placement,slack,power,routing,ir
                             --record`` on the final database of ``route-int-2``
=================  ========  ==================================================================

The flow of ``route-int-2`` differs from that commit only in two comments
(``flow/config_route.mk``, ``tools/routed_repair.tcl``).

2 Integration
=============

``route-int-1`` kept +15.9 ps of setup after routing, from +30.6 ps after
the tree, with the worst paths on ``evt_ready`` into the event queue and on
``req_ready``. The repairs aimed at 10 ps, so nothing pushed the paths that
global routing had slowed. The recovery stage then stopped on its own setup
check, because the new route of its resized cells took 1.2 ps from a path
that started below its 30 ps margin::

    recover: start, setup wns 15.44 ps
    Error: recover.tcl, 409 recover: setup 14.2 ps below 15.4 ps on the new wires, with no swapped cell below it

With the setup repair aimed at 40 ps after the tree and 35 ps on the routed
wires, ``route-int-2`` kept +38.0, +25.3 and +37.5 ps after the tree, global
routing and detailed routing, and the stage swapped 13,643 LVT cells to RVT.
Its first hold check then failed at FF::

    recover_check: hold 1.50 ps at FF, below the margin of 10 ps

The path runs from ``scan_in[6]`` through two hold buffers and an input
buffer into the first flop of chain 6. The stage had taken the input buffer
from BUFx4 to BUFx3, which is faster into its light load. The routed
database holds 7.86 ps on the same path at FF with its parasitics read back
from SPEF, so the check's 10 ps could not be met by the stage in any case.
Buffers and inverters now keep their size, as do cells on scan hops and
cells under 40 ps of hold at SS, and the check holds the recovered database
to 10 ps or to the routed database's own hold where that is less. The stage
then resized 333 cells and swapped 13,643, and kept 30.0 ps of setup at SS
and 8.25 ps of hold at FF, against 41.2 and 7.86 ps before it.

3 Before and after
==================

Release 1.0 is run ``route-15`` with ``signoff-full-5`` and ``power-1.0``
(``baseline-1.0.rst``), and release 1.1 is ``route-int-2`` with
``record-1.1``. Cells, power and Vt come from ``make recovery-report`` on
each final database. Power at TT is the sign-off power check's on the
testbench workload, and at SS the report's own session with the same
activity. Macro power includes the specification's estimate of 115.2 mW.

======================================  ==================  ==================
Figure                                  Release 1.0         Release 1.1
======================================  ==================  ==================
Placed cells (taps and fill apart)      85,115              78,882
Logic, synthesized and added            45,478              45,398
Registers and clock gates               17,649              17,649
Clock tree buffers                      1,088               1,162
Hold buffers                            9,196               2,837
Other repair and port buffers           10,069              9,892
Scan-enable tree, tie cells             1,635               1,636
Spare cells                             0                   308
Hold buffers, scan shift                5,894               13
Hold buffers, port inputs               1,666               1,955
Hold buffers, SRAM inputs               816                 362
Hold buffers, reg-to-reg                820                 507
Standard-cell area (um2)                12,805.4            12,401.5
LVT cells, share of cell area           17,506, 16.4%       4,556, 7.8%
Standard-cell leakage at TT (uW)        32.4                21.6
Standard-cell leakage at SS (uW)        354.0               252.2
Standard-cell power at TT (mW)          34.18               34.13
Standard-cell power at SS (mW)          27.53               27.37
Total power at TT (mW, estimate)        227.52              227.47
Total power at SS (mW, estimate)        220.86              220.69
Worst setup, func SS (ps)               +47.1               +34.1
Worst setup, shift SS (ps)              \-                  +757.5
Worst hold, func and shift FF (ps)      +13.2               +9.3
Worst hold, func and shift TT (ps)      \-                  +16.7
Worst hold, func and shift SS (ps)      \-                  +30.9
Static drop VDD, VSS                    1.43%, 1.35%        1.44%, 1.35%
Signal wire length (um)                 1,244,391           1,227,433
Global route, edges over the reserve    7                   196
Router violations                       0                   0
clk insertion at SS, mean (ps)          328.0               372.9
clk skew at the registers, SS / FF      27.3 / 23.3         68.0 / 52.5
csr_clk skew at the registers, SS / FF  2.2 / 1.7           2.4 / 2.6
======================================  ==================  ==================

The slack of release 1.0 per mode and corner other than the worst was not
kept, so those cells stay empty. The tree figures come from ``make
implementation-report`` on each final database.

Leakage of the standard cells fell by a third, and total power at TT by
0.05 mW, because almost all of the block's 5.3 mW of leakage is the SRAM
views' own. The forwarding loop closes at +31.4 ps with 7.2% of its cells in
LVT (42.1% before), and the coalescer loop at +30.1 ps with 26.1% (59.8%
before).

4 Misses and open points
========================

Worst hold at FF is +9.3 ps, 0.7 ps short of the 10 ps aimed for. The flow
repairs hold to 10 ps on parasitics extracted in the session, which see the
``scan_in[6]`` path at 17.2 ps, while the same parasitics read back from
SPEF, as sign-off reads them, give 7.9 ps. Raising the flow's hold margin by
a few picoseconds, or starting chains on flops near the mean arrival, would
be tried next. Both need a new layout and were not run.

The port-input hold class grew to 1,955 buffers, 1,689 of them on ``fill_``.
Skew at the registers grew to 68 ps at SS, most likely from the setup repair
after the tree, which moves register clocks for slack once it aims at 40 ps.
Neither was traced. Global routing overflows 196 gcell edges by one track,
all with free tracks, and detailed routing clears them.

5 Not run
=========

``record-1.1`` ran only the checks whose figures the record holds, and the
drop. The whole sign-off of release 1.1 is the release run below.
