===========================================
Release 1.2: metal-only ECO on release 1.1
===========================================

Release 1.2 gives ID the value 0x4B520002 and STATUS bit 2 the sticky
FABRIC_ERROR flag (Kagu-RAU Interface, section 10), as a metal-only ECO on
the final database of release 1.1, whose base layers the NIC top holds.
The RTL, model and testbench changes are the patches in ``eco/``; ``make
eco`` and ``make eco-final`` build the ECO as the flow variant ``eco1``
beside the 1.1 build, which stays as it was.

1 Runs
======

The runs are listed below. All ran on this machine; ``eco-1`` and
``signoff-eco-2`` from commit ``dcf8176``, ``eco-2`` and the runs on its
database from commit ``9a7c054``, and the release run ``signoff-release-4``
from a clean checkout of commit ``1889cf2``. The commits after ``dcf8176``
change the ECO, the sign-off target and the documents only, and leave the
1.1 flow as it is.

=======================  ==============================================================================
Run                      What it did
=======================  ==============================================================================
``base-1.1-rebuild``     ``make gds`` from an empty build folder: the 1.1 final DEF, SHA-256
                         ``e462a1c1...70c7b``, the same as the clean build after the floorplan stamp
                         fix (``runs/traces-1.1.rst``)
``eco-1``                ``make eco eco-final``: terms, spares, incremental route, final database and
                         GDS of the ECO
``eco-checks-1``         the own checks of the ECO: spares, views, abstract, equivalence, scan shift,
                         reset check, view check
``tb-bench-4``,          the testbench patch: bench, coverage and mutants of ``kagu_rau_eco1`` on the
``tb-bench-5``           patched RTL and bench
``signoff-eco-2``        ``signoff run signoff/kagu_rau_eco1.toml --record`` on the ECO database of
                         ``eco-1``: SIGNOFF FAIL on the slew of two nets alone (below)
``eco-2``                ``make eco eco-final`` again with the slew fix: the flag's far loads on a spare
                         buffer, the ID decoder tapped once
``eco-checks-2``         equivalence, spare check and scan shift on the database of ``eco-2``
``signoff-eco-3``        ``signoff run --only bench,size,placement,slack,electrical,frozen,routing,goals``
                         on the database of ``eco-2``
``record-eco-2``         ``signoff run --only size,bench,placement,slack,power,routing,frozen,goals
                         --record`` on the database of ``eco-2``: the record of ``kagu_rau_eco1`` in
                         ``runs/signoff.csv`` anew (hold +9.707 ps, setup +21.076 ps), 8 passed
``eco-checks-3``         reset check, view check (13 of 13) and abstract comparison on the database of
                         ``eco-2``: each passed
``net-diff-2``           ``make eco-net-diff`` on the databases of 1.1 and ``eco-2``: 82,393 nets before,
                         82,413 after, 20 added, 28 differ, 4 of them not routed by the stage
``signoff-release-4``    ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``1889cf2``
                         with an empty build folder and home: 1.1 and the ECO built from the RTL, both
                         configurations SIGNOFF PASS, every own check passed (section 4)
``arrival-trace-1``      ``make eco-arrival-trace`` (commit ``d6d115d``) on the final databases of 1.1 and
                         of the ECO (the same DEFs as ``signoff-release-4``) with the views' parasitics
                         at FF (section 6)
``arrival-trace-2``      the same with the FF parasitics of the two sign-off runs of
                         ``signoff-release-4`` (``ARRIVAL_SPEF_BASE``, ``ARRIVAL_SPEF_ECO``)
=======================  ==============================================================================

2 The change on the spares
==========================

The mapping, the terms that the change joins and why each group was taken
are in Kagu-RAU Specification, section 16, and the spares used and left in
Kagu-RAU Integration, section 9. Twenty cells of groups 21, 17, 20 and 9
are used; no cell was added, removed, moved or resized, fill and taps
included.

The read data path of 1.1 has 34 to 55 ps of setup at SS on bits 0 to 2,
and the spare groups stand over 40 um from the register block. The first
attempts put the new logic in series with the data input (worst setup
-384 ps at SS in the stage's own extraction) and then beside it on the
first-chosen spares (-135 ps), and both also loaded nets of the counters'
critical paths. The stage that stands forces only inputs with slack: an OR
input of bit 0 and the hold group of the last gate of bits 1 and 2, and it
taps each term on the copy that arrives first while its own paths keep 60
ps (30 ps for the write performed). Two faults of the stage were found by
its own checks before the sign-off run and fixed: three joined nets had
been left as new open nets (caught by the equivalence of the ECO netlist
and now by the stage, which fails on a net with no driver or no load), and
the flag had tapped the error registers' own outputs, which lie on the
counters' adders (20.7 ps at SS; the copies with slack are taken now).

The ECO stage's own extraction gave the figures below (run ``eco-1``).

==================================================  ================  ================
Figure                                              1.1               1.2
==================================================  ================  ================
Worst setup, ``func``, SS                           +30.01 ps         +29.95 ps
Worst hold, ``func``, FF                            +12.15 ps         +12.15 ps
Setup into ID bit 0, ID bit 1, STATUS bit 2, SS     +34.4, +40.7,     +32.2, +39.9,
                                                    +55.1 ps          +51.2 ps
Setup into the flag's register, SS                  (spare, tied)     +195.3 ps
Standard-cell leakage at TT                         19.802 uW         19.801 uW
Nets routed again                                   \-                44
Router violations after the incremental route       \-                0
==================================================  ================  ================

The picture ``doc/images/kagu_rau_eco1_nets.png`` (``make eco-picture`` on
the final DEF of ``eco-2``, the same file as the release build's) shows the
44 nets in yellow and the four used groups in green, over x = 0 to 115 um
and y = 60 to 190 um.

3 DRC windows
=============

Sign-off's DRC judges a draw of a fifth of the die's 630 windows (30 x 21,
9.745 x 9.951 um). At the end of the release run ``signoff-release-4``,
``make eco-windows`` placed the 126 windows that the run's ``kagu_rau_eco1``
check judged on that grid and read the wires of the 44 rerouted nets from
the ECO's final DEF: the nets cross 70 windows, and the run judged 18 of
them, with no marker beyond the stock rules in any judged window. The 18
are listed below (column, row; x and y in um; the clip's name in the run's
drc folder). The nets that the tool names are those of the final netlist:
``eco_*`` nets are the ECO's own, the others nets of 1.1 that it joins.

===========  ===============  ===============  =========  =============================================================================
Window       x                y                Clip       Rerouted nets in it
===========  ===============  ===============  =========  =============================================================================
6, 7         58.47 - 68.22    69.66 - 79.61    window89   ``eco_flag_far``, ``net21606``
6, 8         58.47 - 68.22    79.61 - 89.56    window59   ``eco_flag_far``, ``net21606``
6, 9         58.47 - 68.22    89.56 - 99.51    window5    ``eco_flag_far``, ``net22243``
7, 9         68.22 - 77.96    89.56 - 99.51    window36   ``net21606``
6, 10        58.47 - 68.22    99.51 - 109.47   window0    ``eco_flag_far``, ``net22243``
8, 10        77.96 - 87.71    99.51 - 109.47   window41   ``net22243``
5, 11        48.73 - 58.47    109.47 - 119.42  window6    ``net22243``
6, 11        58.47 - 68.22    109.47 - 119.42  window1    ``eco_flag_far``, ``net22243``
7, 11        68.22 - 77.96    109.47 - 119.42  window37   ``_016605_``, ``_017420_``, ``net10390``, ``net11752`` and 2 more
6, 12        58.47 - 68.22    119.42 - 129.37  window54   ``eco_flag_far``, ``net10390``
5, 13        48.73 - 58.47    129.37 - 139.32  window84   ``_032644_``, ``net10390``, ``net22243``, ``net6875``
8, 13        77.96 - 87.71    129.37 - 139.32  window111  ``_043161_``
9, 13        87.71 - 97.45    129.37 - 139.32  window42   ``_043161_``
10, 14       97.45 - 107.20   139.32 - 149.27  window40   ``_042708_``, ``eco_id_force0``, ``eco_id_word``
5, 15        48.73 - 58.47    149.27 - 159.22  window77   ``net1815``, ``net22243``
10, 15       97.45 - 107.20   149.27 - 159.22  window46   ``_042708_``, ``eco_id_word``
5, 16        48.73 - 58.47    159.22 - 169.17  window71   ``_000034_``, ``eco_calm_copy``, ``eco_status_hold``, ``net15987`` and 2 more
10, 17       97.45 - 107.20   169.17 - 179.13  window33   ``_043159_``, ``_043160_``, ``net42144``
===========  ===============  ===============  =========  =============================================================================

The other 52 crossed windows were not judged by the deck, the windows of
the four used groups among them (7,10 of group 9; 10,16 of group 21; 1,16
of group 20; 10,13 of group 17). The router's own check after the incremental
route found no violation on the whole design (run ``eco-2``). The deck
counts 101,633 markers in the 14 stock rules on the ECO, 19 more than on
1.1 (101,614); the base run judged the same 126 grid places (``make
eco-windows`` on its drc folder gives the same 18), and the stock rules are
not judged.
The layout of ``eco-1``, judged by ``signoff-eco-2``, crossed 69 windows,
18 of them judged.

Six further draws judged the ECO's GDS of the release run. Runs
``drc-eco-s301`` to ``drc-eco-s306`` are ``signoff run
signoff/kagu_rau_eco1.toml --only drc --seed N -j 2`` with N = 301 to 306,
each with its own ``--out``, side by side in the release build of
``signoff-release-4`` (the clean checkout of ``1889cf2``); each took 57 to
62 minutes and passed, with no marker beyond the stock rules. ``make
eco-windows ECO_DRC_DRAWS=...`` with their folders and
``scripts/drc_windows`` on the seven runs, with the placement of windows
mended as told below, gave::

    kagu_rau_eco1                pass         126   126            0        101633
    drc-eco-s301                 pass         126    72            0        103686
    drc-eco-s302                 pass         126    45            0        102139
    drc-eco-s303                 pass         126    32            0         99921
    drc-eco-s304                 pass         126    23            0        100579
    drc-eco-s305                 pass         126    15            0        102904
    drc-eco-s306                 pass         126    15            0         99984
    328 distinct windows of 630 judged in all
    eco_windows: the 7 runs judged 328 distinct windows, 38 of the 70 crossed
    eco_windows: the 20 used spares lie in 4 windows, 3 of them judged

The seven draws judged 38 of the 70 windows that the rerouted nets cross,
and the windows of groups 9, 17 and 21; that of group 20 (1,16) was not
judged. Later draws added ever fewer windows (15 new in each of the last
two), so the command's draw favours some windows over others, and more
draws were not made. The 32 crossed windows that no draw judged are 7,8;
3,12; 7,12; 1 to 4 and 7,13; 1 to 4, 7 and 8,14; 1, 7, 8 and 9,15; 1 to 4,
7 and 8,16; 1 to 4, 6, 7 and 8,17; and 8,18: most lie in columns 1 to 4,
rows 12 to 17 (x = 9.7 to 48.7 um, y = 119.4 to 179.1 um), where the
flag's and STATUS nets run to the register block. They were not checked
by the deck; the router's check found no violation there.

Placing the windows of these draws showed a fault of ``scripts/drc_windows``
(which ``eco_windows`` shares): it took a window's place from the widest
layer extent that fits one window, and in two clips (``window119`` of
``drc-eco-s302``, ``window115`` of ``drc-eco-s305``) one layer's shapes
reached 8 um below the window, which put the window one row too low and,
in the first, on the place of another (the script failed, as it must on
two windows at one place). The script now places a window by the layer
extents that end on a window edge plus the clip margin, and keeps the old
rule only where no extent ends there. On the 882 clips of the seven runs
and the 126 of the release run's ``kagu_rau`` check it places every clip
as before except those two, so the 18 of 70 above stand. The draws of
release 1.0 (``runs/closure.rst``, section 3) were counted with the old
rule and their folders are no longer kept, so their 333 windows were not
counted again.

4 Sign-off
==========

The whole run ``signoff-eco-2`` on the database of ``eco-1`` gave::

    FAIL  electrical   slew/func/SS, slew/shift/SS: 6 pins over; worst spare_20_nor2/B 0.3743 ns (at most 0.32)
    PASS  frozen       base_layers, clock_tree, pins, pin_order, outline, ports, layer/M8, M9, V7, V8: 0 changes
    PASS  goals        9 of 9 items passed (cells_added, _removed, _moved, _resized 0; setup 0.021079 ns, hold 0.008066 ns)
    PASS  equiv        17637 of 17637 registers' next states proved equal to the synthesised netlist
    PASS  drc          3 of 3 items passed (126 windows, 0 markers beyond the stock rules)
    figures: ... wire_length_um=1.1768e+06 power_mw=226.66 setup_slack_ns=0.021079 hold_slack_ns=0.008066 ...
    SIGNOFF FAIL kagu_rau_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna,
    rebuilt, levels, faults, record

Every other check passed, the bench, coverage, mutants, the gate-level
runs of both netlists, the RTL check of the ECO netlist against the
patched RTL, the crossings, the timing audits (exceptions, constrained,
clocks, sdc), LVS, IR drop and power among them. The record was written,
not compared, since the configuration had none. Sign-off's frozen check
counts 60 nets whose wires differ from 1.1's, against the 44 that the
stage routed again; on that layout the difference was not traced net by
net. On the layout of ``eco-2`` sign-off counts 48 (``signoff-eco-3``), and
``make eco-net-diff`` (``scripts/def_net_diff``, run ``net-diff-2``), which
compares the NETS sections of the two final DEFs net by net, finds the 44
nets of the stage (20 new, 24 with new pins and wires) and four more,
``_000166_``, ``_032793_``, ``_042632_`` and ``net15669``, whose pins are
unchanged and whose wires the detailed router moved at x = 56 to 58 um,
y = 128 to 145 um, where wires of five of the ECO's nets (``net10390``,
``net6875``, ``net22243``, ``net1815``, ``_032644_``) run past them.

The slew fault lies on two nets of the ECO: the flag register's ``QN``
(an SDFHx1 driving the STATUS group at x = 12 um and the next flop of scan
chain 6 at the far end of a 150 um net) at 368 to 374 ps, and the ID
decoder's output (an OR4x1 of 1.1) with two new loads at 321 to 322 ps,
against the 320 ps limit at SS. Run ``eco-2`` puts the flag's far loads on
the flag group's spare buffer and takes the decoded ID word for bit 1 from
the bit 0 group's inverter, so that the decoder drives one new load. The
stage's own extraction then gives +25.8 ps of setup into ID bit 1 (the
extra hop) and +25.80 ps worst setup at SS, with hold at FF unchanged at
+12.15 ps.

The partial run ``signoff-eco-3`` on the database of ``eco-2`` passed
every check that it ran (bench, size, placement, slack, electrical,
frozen, routing and goals; the worst slew at SS is now 289.8 ps on a
cell of 1.1), and the equivalence, spare check and scan shift passed on
that database (``eco-checks-2``).

The release run ``signoff-release-4`` is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``1889cf2``, with an
empty build folder and home. It built 1.1 from the RTL (final DEF SHA-256
``e462a1c1...70c7b``, the same file as release 1.1's) and the ECO on it
(final DEF ``d76b2a5c...``, the same file as that of ``eco-2``), ran the two
configurations side by side, and gave::

    PASS  frozen       10 of 10 items passed (base_layers, clock_tree, pins, pin_order, outline, ports, layer/M8, M9, V7, V8: 0 changes)
    PASS  goals        9 of 9 items passed
            note: nets_rerouted = 48, with no bound
    PASS  record       18 of 18 items passed, 0 s
    figures: ... wire_length_um=1.1768e+06 power_mw=226.66 setup_slack_ns=0.021076 hold_slack_ns=0.009707 ...
    SIGNOFF PASS kagu_rau_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_spares: the 20 spares in use are connected, and every other spare is tied off and unloaded
    (equivalence of the ECO netlist with the patched RTL: passed; the checker's line is in tools/logs/signoff-release-4-equivalence.txt)
    scan_shift: PASS: 16 chains, 17628 flops
    reset_check: PASS: scenarios both, core, csr
    check_views: 13 passed, 0 failed
    eco-abstract-check: the abstract of 1.2 equals that of 1.1
    eco_windows: 44 nets cross 70 of the 30 x 21 windows (9.745 x 9.951 um); the run judged 126, 18 of them crossed
    make signoff: every step passed

The lock passed in both configurations, and every own check of 1.1 passed
as in release 1.1 (feed points, route check, spare check, both
equivalences, scan shift of 17,627 flops, reset check, Vt and
implementation reports, view check, 18 database cases). The ECO's Vt
report of the final netlist and GDS found no SLVT cell and no SLVT shape
(``build/views_eco1/vt.rst``). The worst slew at SS is 289.8 ps, on a cell
of 1.1. The ECO's view check found its models within 2.48 ps of flat
timing at SS and 2.09 ps at FF.

5 Before and after
==================

Release 1.1 against 1.2 is listed below, both from the release run
``signoff-release-4`` (its ``kagu_rau`` run on the rebuilt 1.1 database,
the same final DEF as release 1.1, whose slack, wire length and power
equal, to the digits recorded, 1.1's record in ``runs/signoff.csv``, and
its ``kagu_rau_eco1`` run on the ECO). Rows marked "stage" come from the
ECO stage's own extraction (run ``eco-2``).

===============================================  ====================  ====================
Figure                                           1.1                   1.2
===============================================  ====================  ====================
Worst setup, ``func`` SS, TT, FF (ps)            +21.06, +164.9,       +21.08, +165.2,
                                                 +233.1                +234.0
Worst hold, ``func`` SS, TT, FF (ps)             +34.50, +21.07,       +34.50, +21.07,
                                                 +8.87                 +9.71
Worst setup, ``shift`` SS, TT, FF (ps)           +708.0, +771.6,       +707.9, +771.6,
                                                 +804.9                +804.9
Worst hold, ``shift`` SS, TT, FF (ps)            +34.50, +21.07,       +34.50, +21.07,
                                                 +8.87                 +9.71
Setup into the CSR read data bits 0, 1, 2 at SS  +51.6, +65.5, +92.0   +49.4, +60.7, +82.8
(worst over every register read, ps)
Hold into the same bits at FF (ps)               +45.3, +49.4, +43.3   +45.3, +71.0, +78.8
Setup into ID bits 0 and 1, STATUS bit 2, SS     +34.4, +40.7, +55.1   +32.0, +25.8, +50.8
(stage)
Setup and hold of the flag's register (ps)       (spare, tied)         +213.3 at SS, +49.9 at FF
Worst slew at SS (limit 320 ps)                  289.8 ps              289.8 ps
Wire length                                      1,175,524 um          1,176,813 um
Total power at TT, workload (estimate)           226.66 mW             226.66 mW
Static IR drop, VDD and VSS                      1.42%, 1.35%          1.42%, 1.35%
DRC windows judged, markers beyond stock         126, 0                126, 0
Cells added, removed, moved, resized             \-                    0, 0, 0, 0
Nets rerouted                                    \-                    44 by the stage; 48 changed in
                                                                       sign-off's count
===============================================  ====================  ====================

The goals of the ECO hold: setup and hold within 5 ps of 1.1's or better
(+21.08 ps against +21.06 ps, +9.71 ps against +8.87 ps), and no cell
added, removed, moved or resized. The read data bits' worst paths are
those of the read multiplexer over every register; the ECO's terms join
it, which costs bits 1 and 2 at most 9.2 ps of setup at SS.

6 Hold at the fill_data input
=============================

The worst hold at FF is the same path in both sign-off runs of
``signoff-release-4``, from ``fill_data[36]`` through its input buffer and
one hold buffer to ``u_miss.fill_entry_data[548]``, and gains 0.84 ps on the
ECO (+8.867 to +9.707 ps). Sign-off's path reports show where: the
capture clock (201.1 ps at the register), the hold time and the data
path from the input (50.7 ps) are the same in both, and only the clock
edge that the input delay counts from moved, from 173.0 to 173.8 ps. The
port budgets count from the mean clock arrival at the registers, through a
reference register whose arrival stands for the mean (``-reference_pin``),
and the effective constraints of the two runs name another register:
``g_bank[6].u_bank.victim_word[46]`` for 1.1 and
``u_ingress.t_request[130]`` for the ECO, at FF; at SS the reference also
changed (``u_miss.wb_entry_line[59]`` to
``g_bank[3].u_bank.entry_data[3][14]``).

``make eco-arrival-trace`` lists every register's clock arrival on both
databases in a timer session of one corner, with the same constraints, and
compares them. With the views' parasitics (``arrival-trace-1``) and with
sign-off's (``arrival-trace-2``) it finds:

- No clock cell, pin or wire of the tree changed (the frozen check, and
  ``make eco-net-diff``), but 4,925 nets (4,976 with sign-off's parasitics)
  besides the 44 rerouted ones have another total capacitance, 91 of them
  clock nets (``clknet_leaf_22__020325_`` 5.73 to 6.74 fF with the views'
  parasitics, the most). Of those nets 4,873 (4,915) have a wire less
  than 2 um in x and y from a rerouted net's wire, 4,919 (4,961) one less
  than 4 um and all (4,967) one less than 7 um, so the change is the
  coupling to the new wires and the extraction's view of their
  neighbourhood; the 9 nets of sign-off's parasitics that lie farther
  were not traced.
- The clock arrival of 5,579 registers (2,942) moved by 0.001 ps or more,
  at most 0.42 ps (0.57 ps), in ``u_event_queue`` and ``u_ingress`` on the
  west side, where the new wires run. The mean arrival of ``clk`` moved by
  +0.0038 ps (+0.0017 ps); that of ``csr_clk`` by less than 0.001 ps.
- The reference that the constraints resolve is the register whose mid
  arrival (the mean of its earliest and latest) lies nearest the mean.
  The 22 to 27 registers whose mid arrivals lie within 0.005 ps of the
  mean have early arrivals 1.30 ps (views' parasitics) and 1.80 ps
  (sign-off's) apart, since the early and late derates split cell and
  wire delay differently. The tiny shift of the
  mean therefore picked another register, whose early arrival lies 0.48
  ps earlier (views' parasitics) or 0.51 ps later (sign-off's) than the
  old one's. In sign-off's own run the new reference is 0.8 ps later,
  which is the whole hold gain of the path. The timer session here resolves
  other reference registers than sign-off's run does, so sign-off's choice
  itself was not reproduced; the mechanism is the same in all three.

The 0.84 ps is therefore no change of the block's paths: it is the port
budgets' reference moving with a mean that the coupling of the new wires
shifted by thousandths of a picosecond. Any port path's slack at sign-off
can move so, in either direction and by up to that spread (about 1.3 to
1.8 ps here), with a change anywhere on the die; the worst hold of 1.2 is
read with that in mind. The excerpt of ``arrival-trace-2``, with sign-off's
parasitics::

    clk: mean arrival 186.5613 -> 186.5630 ps (+0.0017)
      reference before: u_miss.fill_entry_data[841]$_DFF_P_/CLK
      reference after: u_tag.lru[220][1]$_DFFE_PP_/CLK
      reference early arrival +0.5099 ps, late arrival -0.5068 ps (another register)
      before: 22 registers with a mid arrival within 0.005 ps of the mean, early arrivals 172.2384 to 174.0361 ps (1.7977 apart)
    registers whose arrival moved by 0.001 ps or more: 2942
      u_event_queue.read_half$_DFFE_PP_/CLK: early +0.5146, late +0.5672 ps
    nets: 20 new, 0 gone, 5000 with another total capacitance, 91 of them clock nets
    nets whose capacitance changed, the 44 rerouted apart: 4976; 4915 with a wire less than 2 um in x and y from a rerouted net's wire, 61 without (such as _011018_, _011373_, _011747_, _011773_)
    nets whose capacitance changed, the 44 rerouted apart: 4976; 4967 with a wire less than 7 um in x and y from a rerouted net's wire, 9 without (such as _011018_, _011747_, _025471_, _043873_)

7 Not done
==========

The whole sign-off run was made on the layout of ``eco-2`` only as part of
the release run; the earlier whole run ``signoff-eco-2`` was on the layout
of ``eco-1``. The 60 changed nets that ``signoff-eco-2`` counted on that
layout were not traced net by net. The DRC deck judged 18 of the 70
windows that the rerouted nets cross in the release run, and 38 of them
over seven draws; 32 were not judged, the window of spare group 20 among
them (section 3). Scan capture and ATPG
were not run on the ECO, as on 1.1.
