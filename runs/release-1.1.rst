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

=======================  ========  ==================================================================
Run                      Commit    What it is
=======================  ========  ==================================================================
``route-int-1``          6802250   the four changes together, from placement to the recovery stage
``route-int-2``          11ba56e   setup repaired to 40 ps after the tree and 35 ps after routing,
                                   and the recovery stage's fixes; placement of ``route-int-1``
``timing-classes-i2``    11ba56e   ``make timing-classes`` on the final database of ``route-int-2``
``record-1.1``           11ba56e   ``signoff run --only size,bench,placement,slack,power,routing,ir
                                   --record`` on the final database of ``route-int-2``
``signoff-release-2``    05538be   ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
                                   (section 3)
``timing-classes-r2``    05538be   ``make timing-classes`` on the final database of the release run
``signoff-release-3``    ec57e7f   ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, with
                                   the record of ``record-1.1b`` (section 3)
``recovery-1.1``         05538be   ``make recovery-report`` on the same database, with the release
                                   run's power check
=======================  ========  ==================================================================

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

3 Release run
=============

The release run ``signoff-release-2`` is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``05538be``, with an
empty build folder and home, so it rebuilt the block from the RTL. Its
layout is not that of ``route-int-2``. The build folder of the integration
runs had kept the floorplan of release 1.0's build (its stamps matched the
committed files), while the clean build made the floorplan anew and got a
netlist that differs from it in a few hundred cells (for example one HB2
cell fewer, and INVx1 where the old floorplan held INVxp67). Placement and
every later stage then differ. The figures of release 1.1 are those of the
release run's own layout, and ``route-int-2`` is kept as the run on which
the flow was settled. The record check compares the release run with
``runs/signoff.csv`` of ``record-1.1``, within 2%.

The run gave the lines below. Every check passed but the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.1755e+06, recorded as 1.2274e+06 (within 2.45e+04)
    SIGNOFF FAIL kagu_rau (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs next passed, but for
one case of ``make cases-database``: the case of the timing classes had an
empty folder, which a clean checkout does not hold, and the runner failed
it as ``no folder``. Its recipe now stands in that folder, and the case
passed on the release build's database.

The record's figures had come from ``route-int-2``, so the release build's
4.2% shorter wiring fell outside the record's 2%. The partial run
``record-1.1b`` (``signoff run --only size,bench,placement,slack,power,routing
--record`` on the release build's final database) wrote them anew. The
release run has to be repeated on a commit that holds them, and release
1.1 is not signed off until it passes.

The release run ``signoff-release-3`` is the same command on a clean
checkout of commit ``ec57e7f``, which holds the record of ``record-1.1b``
and differs from ``05538be`` in records, documents and the case folder
only. Its build wrote the same final DEF as ``signoff-release-2`` (equal
SHA-256), and it gave::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=61097 core_area_um2=58949 cell_area_um2=12379 wire_length_um=1.1755e+06
             power_mw=226.66 period_ns=0.88889 setup_slack_ns=0.021062 hold_slack_ns=0.008867 ...
    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cases: 15 passed, 0 failed
    make signoff: every step passed

Release 1.1 is signed off by this run. Since the layout is the same, the
figures below, named by ``signoff-release-2``, are those of release 1.1.

On its own layout the recovery stage kept 30.0 ps of setup at SS and
12.2 ps of hold at FF in its checks, and sign-off found +21.1 ps and
+8.9 ps. The stage times its changes on parasitics extracted in its own
session, and sign-off times the SRAM output paths of ``u_tag`` into the
pseudo-LRU registers 9 ps worse, so the stage swapped those paths down to a
margin that sign-off does not see.

4 Before and after
==================

Release 1.0 is run ``route-15`` with ``signoff-full-5`` and ``power-1.0``
(``baseline-1.0.rst``). Release 1.1 is the layout of ``signoff-release-2``
with its own sign-off figures, and ``route-int-2`` with ``record-1.1`` is
given beside it. Cells, power and Vt come from ``make recovery-report`` on
each final database (``recovery-1.1.csv`` for release 1.1, written by the
script). Power at TT is the sign-off power check's on the testbench
workload, and at SS the report's own session with the same activity. Macro
power includes the specification's estimate of 115.2 mW. Hold buffers by
class come from ``make timing-classes`` on each final database.

======================================  ==================  ==================  ==================
Figure                                  Release 1.0         ``route-int-2``     Release 1.1
======================================  ==================  ==================  ==================
Placed cells (taps and fill apart)      85,115              78,882              79,071
Logic, synthesized and added            45,478              45,398              45,656
Registers and clock gates               17,649              17,649              17,649
Clock tree buffers                      1,088               1,162               1,133
Hold buffers                            9,196               2,837               2,228
Other repair and port buffers           10,069              9,892               10,474
Scan-enable tree, tie cells             1,635               1,636               1,623
Spare cells                             0                   308                 308
Hold buffers, scan shift                5,894               13                  28
Hold buffers, port inputs               1,666               1,955               1,345
Hold buffers, SRAM inputs               816                 362                 304
Hold buffers, reg-to-reg                820                 507                 550
Hold buffers, port outputs              0                   0                   1
Standard-cell area (um2)                12,805.4            12,401.5            12,379.4
LVT cells, share of cell area           17,506, 16.4%       4,556, 7.8%         4,464, 8.3%
Standard-cell leakage at TT (uW)        32.4                21.6                22.1
Standard-cell leakage at SS (uW)        354.0               252.2               254.9
Standard-cell power at TT (mW)          34.18               34.13               33.32
Standard-cell power at SS (mW)          27.53               27.37               26.70
Total power at TT (mW, estimate)        227.52              227.47              226.66
Total power at SS (mW, estimate)        220.86              220.69              220.02
Worst setup, func SS (ps)               +47.1               +34.1               +21.1
Worst setup, shift SS (ps)              \-                  +757.5              +708.0
Worst hold, func and shift FF (ps)      +13.2               +9.3                +8.9
Worst hold, func and shift TT (ps)      \-                  +16.7               +21.1
Worst hold, func and shift SS (ps)      \-                  +30.9               +34.5
Static drop VDD, VSS                    1.43%, 1.35%        1.44%, 1.35%        1.42%, 1.35%
Global route, edges over the reserve    7                   196                 53
Router violations                       0                   0                   0
clk insertion at SS, mean (ps)          328.0               372.9               343.2
clk skew at the registers, SS / FF      27.3 / 23.3         68.0 / 52.5         42.3 / 29.7
csr_clk skew at the registers, SS / FF  2.2 / 1.7           2.4 / 2.6           3.6 / 2.4
Forwarding loop, slack and LVT cells    +67.5, 42.1%        +31.4, 7.2%         +33.2, 5.2%
Coalescer loop, slack and LVT cells     +60.9, 59.8%        +30.1, 26.1%        +30.1, 11.4%
======================================  ==================  ==================  ==================

The slack of release 1.0 per mode and corner other than the worst was not
kept, so those cells stay empty. The tree figures come from ``make
implementation-report`` on each final database, and the loops' slack from
``make timing-classes`` on the flow's parasitics.

Leakage of the standard cells fell by 32%, and total power at TT by
0.86 mW, because almost all of the block's 5.3 mW of leakage is the SRAM
views' own.

5 Misses and open points
========================

The aims of the recovery work and release 1.1's figures are listed below.

==============================================  ===================  ====
Aim                                             Release 1.1          Met
==============================================  ===================  ====
At most 600 hold buffers on scan-shift hops     28                   yes
At most 3,000 hold buffers, each class reduced  2,228, every class   yes
Standard-cell leakage at TT 25% below 1.0       -32%                 yes
Total power at TT no higher than 1.0            226.66 mW            yes
Worst setup at sign-off at least +25 ps         +21.1 ps             no
Worst hold at sign-off at least +10 ps          +8.9 ps              no
Both single-cycle loops close                   +33.2, +30.1 ps      yes
==============================================  ===================  ====

Setup misses by 3.9 ps on the ``u_tag`` SRAM output paths, which sign-off
times 9 ps worse than the recovery stage's own session (section 3). Hold
misses by 1.1 ps on a ``fill_data`` input at FF, which the flow's hold
repair, at a margin of 10 ps on parasitics extracted in its session, took
to be met. On ``route-int-2`` the same two figures were +34.1 and +9.3 ps.
Two attempts were made at each: the recovery stage's margins and guards
(``power-recovery.rst`` and section 2), and the setup repair margins of the
flow. What would be tried next is a stage that times its changes on
parasitics read back from SPEF, as sign-off reads them, with a setup margin
that covers the macro paths, and a hold margin of 13 ps in the flow's
repairs. Both need a new layout and were not run, so each aim has two
attempts, not three. Sign-off's path report of ``signoff-release-3`` shows
a part of the setup cause: on the worst path the launching SRAM
``u_tag.g_way[3]`` is clocked at 318.6 ps and the capturing LRU register at
291.4 ps at SS, since the SRAMs' clock is kept late for their input hold.

Global routing overflows 53 gcell edges by one track, all with free
tracks, and detailed routing clears them.

6 Not run
=========

``record-1.1`` ran only the checks whose figures the record holds, and the
drop. The whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout was not run apart from the release run, because one whole run
takes about two hours on this machine.
