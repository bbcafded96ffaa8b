..
   -----------------------------------------------------------------------------
   closure.rst  Run record: east pin region, DRC draws and the outline goal
   -----------------------------------------------------------------------------

============================================================
Run record: east pin region, DRC draws and the outline goal
============================================================

1 Congestion of route-14
========================

Global routing of ``route-14`` left 126 gcell edges over the reserve (the
router's final report lists them as 104 entries), with 0 edges short of
tracks, before detailed routing cleared them with 0 markers.
``scripts/congestion_map`` (``make congestion-map``) draws every entry of the
router's final congestion report over the macros, the placed cells and the
pins. The map of ``route-14`` is ``images/congestion-route-14.png``.

Every overflowing edge lay on the west or south side of the east port-register
region, at x = 270 um from y = 86 to 125 um and along y = 86 um from x = 270
um to the edge. Its summary by 20 um bin was::

      x (um)   y (um) direction   edges
         280       80 Vertical       25
         260      100 Horizontal     24
         260       80 Horizontal     19
         260       80 Vertical       16
    east   pins  1118, from   86.41 to  208.14 um along the edge

The 1,118 fill, writeback and miss pins were allowed from y = 86 um up, a
figure from the first plan, in which the replay buffer reached the spine.
The replay buffer is 46.8 um tall and its top stands at y = 49 um. The pin
placer packed the pins into 45 um of the edge beside the spine (183 pins in
each 10 um from y = 90 to 120 um, about half of the M4 and M6 tracks), and the
port registers, held within 20 um of the edge, piled against the region's
corner. Their wires crossed the region's boundary within those 45 um.

2 Fix
=====

The east pins and the east register region now start 2 um above the replay
buffer's placed top (``flow/pins.tcl``, ``flow/port_registers.tcl``), at
y = 51 um. A first attempt (run ``grt-15a``), three tracks between pins
with the old range, moved the pins to the north end of the edge and raised
the overflow to 333 edges, with -20.9 ps of setup slack at global route, so
it was dropped. Run ``route-15`` (commit ``5cbd46b``) is the
flow from the same netlist with the fix. Its map is
``images/congestion-route-15.png``. The figures of the two runs are listed
below, from the flow's own reports (WNS and TNS at SS, hold at FF).

==========================================  ===============  ===============
Figure                                      ``route-14``     ``route-15``
==========================================  ===============  ===============
East pins along the edge (um)               86.4 to 208.1    51.0 to 207.5
Global route, edges over the reserve        126              7
Global route, wire length (um)              1,527,426        1,449,594
Global route, WNS / TNS / hold (ps)         -17.4 / -31 /    +13.8 / 0 /
                                            -25.1            +10.2
Detailed route markers                      0                0
Final WNS / hold (ps)                       +10.7 / +10.1    +42.8 / +12.3
Placed cells (without taps and fill)        85,947           85,115
Sign-off setup / hold (ps)                  +22.0 / +8.0     +47.1 / +13.2
==========================================  ===============  ===============

The sign-off figures of ``route-15`` are from run ``timing-r15``,
``signoff run --only slack,electrical`` on its database, which passed 36 of
36 slack items and 13 of 13 electrical items.

The 7 edges left are one track over each, with free tracks on every edge.
They lie in the spine at x = 201 um, from y = 83 to 125 um, beside the
channel of bank 7 and below bank 2, where the east-west traffic of the spine
crosses the column of those channels. They are not at a pin or region
boundary, and detailed routing clears them, so they were left.

3 DRC draws
===========

Sign-off's DRC judges 126 of the die's 630 windows of about 10 um in one
run. Runs ``drc-seed201`` to ``drc-seed205`` are ``signoff run --only drc
--seed N -j 2`` with N = 201 to 205, each with its own ``--out``, side by
side on the GDS of ``route-15``. Each took 78 to 84 min while other runs
shared the machine. ``scripts/drc_windows`` places each run's windows on
the die's grid from their clipped layouts and counts the windows that no
earlier run in its list judged::

    run                          verdict  windows   new beyond stock stock markers
    drc-seed201                  pass         126   126            0        102657
    drc-seed202                  pass         126    69            0        107341
    drc-seed203                  pass         126    57            0         99575
    drc-seed204                  pass         126    28            0        102355
    drc-seed205                  pass         126    36            0        101943
    316 distinct windows of 630 judged in all

With the default draw of ``signoff-full-5`` (section 4) first in the list,
the six draws judged 333 distinct windows::

    kagu_rau                     pass         126   126            0        100848
    drc-seed201                  pass         126    78            0        102657
    ...
    333 distinct windows of 630 judged in all

No marker lies outside the 15 rules that stock blocks break, in any draw, so
nothing was left to fix. The draws overlap more than independent uniform
draws would (about 424 distinct windows expected), so the command's draw is
not uniform over the die. The windows that no draw judged were not checked.
``drc_windows`` fails on a run whose DRC check failed or found markers
beyond the stock rules, and on two windows that fall on one place of the
grid; both were seen on a doctored copy of ``drc-seed204``.

4 Sign-off with the outline goal
================================

Run ``signoff-full-5`` is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``d85525c``, in a folder beside the project's, with
an empty home folder. A first call at the same checkout with
``SIGNOFF_FLAGS="--record --release"`` built the block from the RTL to the
GDS and the views in 21 min and passed every own check, but the sign-off
command refused the pair of flags (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The second call,
with ``--record`` alone, reused that build, since no input had changed, and
took 1 h 38 min with a peak of 9.1 GB. Its layout equals that of
``route-15`` (the same final DEF, byte for byte). The verdict line was::

    SIGNOFF PASS kagu_rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with the new limits, and the goals check passed all
three goals::

    die_area_um2                61097 (at most 61100)
    bench_atomics_per_cycle     1 (at least 0.95)
    bench_max_hit_latency_cycles  6 (at most 7)

The main figures against ``signoff-full-4`` (``route-14``) are listed below.

=================================================  ================  ================
Figure                                             signoff-full-4    signoff-full-5
=================================================  ================  ================
Worst setup slack over modes and corners (ps)      +22.0             +47.1
Worst hold slack over modes and corners (ps)       +8.0              +13.2
Placed cells (without taps and fill)               85,947            85,115
Standard-cell area (um2)                           12,954            12,805
Wire length (um)                                   1,320,601         1,244,391
Power at TT (mW, estimate)                         227.7             227.5
Static drop, VDD / VSS                             1.52% / 1.35%     1.43% / 1.35%
DRC markers beyond the stock rules                 0                 0
``clk`` skew at the registers, SS / FF (ps)        45.5 / 41.0       27.3 / 23.3
Mutants caught, all / control                      27/30, 19/20      27/30, 19/20
=================================================  ================  ================

The four mutant survivors are those of ``mutants-2`` (``mutants.rst``).
Every own check of ``make signoff`` passed after the sign-off command:
feed points, route check (0 pending), equivalence of the routed netlist
(EQUIVALENT in 9 + 5 s), scan shift (16 chains, 17,627 flops, 0 wrong or
unknown bits), the reset check (both resets, each alone, netlist and RTL),
the Vt and implementation reports (0 SLVT cells, 0 SLVT shapes), and the
view check (13 of 13 items; the models within 1.52 ps of flat timing at SS
and 1.47 ps at FF). ``runs/signoff.csv`` now holds this run's figures.

5 Release run
=============

Run ``signoff-release-1`` is ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``b8ef5ba``, the
release commit, which adds the figures of ``signoff-full-5`` to
``runs/signoff.csv``. It ran in a folder beside the project's, with an
empty ``build/`` and an empty home folder, synthesized the frozen RTL, built
the layout to the GDS and the views, ran the whole sign-off command with the
release bars and then the project's own checks. The call took 1 h 25 min
with a peak of 9.1 GB. Its final DEF equals that of ``route-15`` byte for
byte. The verdict line was::

    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock, goals and record checks passed (record: 18 of 18 figures within
2% of ``runs/signoff.csv``), and nothing was open. Every own check passed
after it (``make signoff: every step passed``): feed points, route check
(0 pending), equivalence (EQUIVALENT in 8 + 4 s), scan shift (16 chains,
17,627 flops), the reset check in all three scenarios on the netlist and the
RTL, the Vt and implementation reports (0 SLVT cells and shapes), and the
view check (13 of 13 items, the models within 1.52 ps of flat timing at SS
and 1.47 ps at FF).

6 Not checked
=============

The SRAM views are typical only and the macro power is the specification's
estimate added to the views' own, so slack through the macros, power and
drop are estimates. The DRC deck judged 333 of the 630 windows over six
draws with no marker beyond the stock rules, and the rest were not judged.
The four mutant survivors are argued, not proved, equivalent. Scan capture
and ATPG were not run.
