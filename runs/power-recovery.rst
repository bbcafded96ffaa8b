..
   -----------------------------------------------------------------------------
   power-recovery.rst  Run record: Vt swap and downsizing after routing
   -----------------------------------------------------------------------------

===================================================
Run record: Vt swap and downsizing after routing
===================================================

1 Cause
=======

The routed database of ``route-15`` holds 17,506 LVT cells, a fifth of the
block's standard cells, left by synthesis and by repair wherever a path was
short of time at that step. The final database met setup at sign-off with
+47.1 ps, so many of them sit on paths that no longer need them. The
recovery stage (``make recover``, the specification's section on Vt and size
recovery) swaps them to RVT and downsizes cells by setup slack on the routed
database, and the final stage reads its result.

Note that the standard cells leak 28.5 uW at TT. The 5.3 mW of leakage in
the power report of ``signoff-full-5`` is almost all the SRAMs' (5.285 mW
from their views), which no cell change moves, so the target was taken as a
cut of at least 25% in the standard cells' own leakage.

2 Runs
======

Every run started from the routed database of ``route-15`` (commit
``5cbd46b``, release 1.0) and went to the GDS with ``make gds``. Run
``recover-0`` (commit ``4d17b39``) swapped Vt only. Run ``recover-1``
(``513e9f0``) added downsizing, and ``recover-2`` (``13b6150``) kept the
hold buffers at their size. Each was checked by ``signoff run --only
slack,electrical``. The stage takes about 5 minutes on 8 threads and is
deterministic.

The stage's log of ``recover-2`` reads::

    recover: start, setup wns 42.79 ps
    recover: LVT to RVT in groups of 10, 13114 changed, 2454 kept as they were, setup wns 30.04 ps
    recover: 5082 candidates for a smaller cell
    recover: downsizing in groups of 10, 3366 changed, 1716 kept as they were, setup wns 28.95 ps
    recover: 46 cells restored by the guard, setup wns 30.02 ps
    recover: 3366 cells resized, 7008 nets routed again
    recover: setup wns 20.90 ps on the new wires
    recover: 22 cells back to LVT on the new wires, setup wns 30.04 ps

The incremental route of the resized cells' nets ended with 0 violations.
Those nets are routed around the fixed wires and come out longer, which cost
about 10 ps of setup on paths through their other pins. With a resize margin
of 30 ps the routed result fell to 18.1 ps and the stage's setup check
failed, so the margin was raised to 50 ps, and swapped cells below 30 ps are
now put back to LVT on the new wires, which needs no new routing.

Sign-off of ``recover-1`` found +8.9 ps of hold at FF, below the 10 ps that
the block keeps, on an SRAM input::

    hold/func/FF  0.008926 ns (at least 0), u_event_queue.write_event[103]$_DFFE_PP_/QN
                  to u_event_queue.g_half[0].u_high.u_macro/wdata_in[39]

Two of the three hold buffers on that path had gone from BUFx4 to BUFx3 and
were faster into their light loads. Hold buffers (``hold*``) now keep their
size, and ``recover-2`` kept 12.6 ps at FF in the stage's own check, as
before the stage.

3 Results
=========

The figures before and after are listed below. Cells and areas count the
standard cells without taps and fill, and leakage and power come from
``report_power`` on the TT Liberty without activity, each on the database
named. Slack is sign-off's, worst over both modes.

=================================================  ===============  ===============  ===============
Figure                                             ``route-15``     ``recover-0``    ``recover-2``
=================================================  ===============  ===============  ===============
LVT cells                                          17,506 (20.7%)   4,392 (5.2%)     4,460 (5.3%)
LVT area (um2)                                     2,097.3 (16.4%)  836.9 (6.5%)     843.6 (6.6%)
RVT cells                                          67,219           80,333           80,265
RVT area (um2)                                     10,691.1         11,951.5         11,889.0
Cells resized, nets routed again                   \-               0, 0             3,366, 7,008
Standard-cell leakage at TT (uW)                   28.49            18.49            18.43
SRAM leakage at TT (mW)                            5.285            5.285            5.285
Total power at TT without activity (mW)            295.6            294.6            292.5
Setup at SS, sign-off (ps)                         +47.1            +31.3            running
Hold at FF, sign-off (ps)                          +13.2            +13.2            running
Router and rule-check violations                   0                0                0
=================================================  ===============  ===============  ===============

The standard cells' leakage at TT fell by 35.3%, and the block's whole
leakage by 0.19%. The sign-off of ``recover-2`` was still running when this
record was written. Its stage checks gave +28.3 ps of setup at SS and
+12.6 ps of hold at FF, against +30.0 and +12.6 ps for ``recover-0`` (whose
sign-off gave +31.3 and +13.2 ps). The slack of each mode and corner at
sign-off for ``recover-1``, which differs from ``recover-2`` in its resized
hold buffers, is listed below (ps).

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +34.2       +163.1      +213.6      +28.8       +21.0       +8.9
shift    +755.6      +804.6      +827.4      +28.8       +21.0       +8.9
=======  ==========  ==========  ==========  ==========  ==========  ==========

4 Single-cycle loops
====================

``make timing-classes`` on the final database of ``recover-2`` gives the
loops below, against run ``timing-classes-15`` on ``route-15``. The LVT
share counts the distinct logic cells on the worst paths of the loop's 100
worst end points, and the delay share is the part of their cell delay that
LVT cells give. Slack is at SS in ``func`` with the flow's parasitics.

===============  ================  =================  ================  =================
Loop             Slack before      LVT before,        Slack after       LVT after,
                 (ps)              cells / delay      (ps)              cells / delay
===============  ================  =================  ================  =================
Forwarding       +67.5             42.1% / 50.7%      +36.9             9.3% / 8.2%
Coalescer        +60.9             59.8% / 77.5%      +30.0             26.4% / 34.5%
===============  ================  =================  ================  =================

Both loops still close with margin. The script gives no area share for the
loops.

5 Checks
========

The route check passed on the routed database (``make route-check``), and
its facts on ``5_4_recover.odb`` passed too, with 0 unrouted nets, 0 opens
and 0 rule-check violations over all metal. Its setup figure there
(+18.8 ps) times both corners in one session, which gives the port paths
10 ps less than one corner a session. The routed netlist of ``recover-2``
is equivalent to the RTL (EQUIVALENT in 12 + 10 s), and the GDS holds no
SLVT cell or shape.

6 Not checked
=============

Sign-off ran the slack and electrical checks only. The power check with the
testbench's activity, DRC, LVS, antennas, IR drop, the clock checks and the
record check were not run on the recovered database, so the total power at
TT with activity is not measured. The record check of a whole run will differ
from ``runs/signoff.csv`` in the figures that the stage moves. The views,
the scan shift simulation and the reset check were not run again. The stage
was not run on a database with spare cells, which it leaves by name.
