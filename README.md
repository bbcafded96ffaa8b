<!--
  -----------------------------------------------------------------------------
  README.md  Kagu-RAU implementation repository
  -----------------------------------------------------------------------------
-->

# Kagu-RAU

Kagu-RAU is the remote masked-atomic unit of a graph-analytics NIC, one per
800G port. It executes fetch-and-AND, fetch-and-OR and fetch-and-XOR under a
64-bit mask, and test-and-set, on 64-bit words of a 46-bit address space held
in a 64 KB, 4-way write-back line cache. It returns the old word of every
request, reports newly set bits on an event link through per-bank coalescing
windows, and fills and writes back 64-byte lines over credit links. The block
`kagu_rau` is implemented flat in ASAP7 without SLVT at 1.125 GHz, with 41
SRAM macros.

![Floorplan of kagu_rau](doc/images/kagu_rau_floorplan.png)

The picture is the final database of release 1.1, built by its release runs
`signoff-release-2` and `signoff-release-3` (the same DEF), drawn by `make floorplan-picture` with the wiring
hidden. It shows the eight data banks of four ways, the tag, event-queue
and replay-buffer macros, the monitor keep-out and the pins of each
interface. Release 1.2 changes wires only, so its cells, macros, pins and
keep-out are those of the picture (frozen check of `signoff-release-4`).

**Status: release 1.2 (commit `1889cf2`) is signed off.** Its release run
`signoff-release-4`, `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit with an empty build folder and home, built release
1.1 from the RTL (the same final DEF as release 1.1, SHA-256
`e462a1c1...70c7b`), then the metal-only ECO of 1.2 on it (the same final
DEF as run `eco-2`), and gave `SIGNOFF PASS` for both configurations:
`kagu_rau` with 29 checks passing and `kagu_rau_eco1` with 30, the lock,
the record, the frozen table (base layers, clock tree, pins, pin order,
outline, ports, M8 and M9 with their vias: 0 changes) and the ECO's goals
(no cell added, removed, moved or resized; setup +21.08 ps and hold +9.71
ps against 1.1's +21.06 ps and +8.87 ps) among them. Every project check
of `make signoff` passed on both databases, the view check, the spare
check, equivalence, scan shift, the reset check and the comparison of the
1.2 abstract with 1.1's (byte-equal) included (`runs/eco-1.rst`).

Release 1.2 gives ID the value 0x4B520002 and STATUS bit 2 the sticky
FABRIC_ERROR flag, on 20 spare cells of four groups, with 44 nets routed
again by the ECO stage (48 changed in sign-off's count). The picture below
shows those nets (yellow) and the four used spare groups (green) on the
west half of the die of the release build, with the wiring of every other
net hidden, drawn by `make eco-picture` (OpenROAD's viewer and
ImageMagick) from the ECO's final DEF.

![Rerouted nets and used spare groups of release 1.2](doc/images/kagu_rau_eco1_nets.png)

Release 1.1 (commit `ec57e7f`, run `signoff-release-3`) and release 1.0
(commit `b8ef5ba`, run `signoff-release-1`) stay buildable from their
commits, and `make` still builds the 1.1 database exactly. `tb/pending`
is empty. Two aims of the recovery work of 1.1 are missed and stay open at 1.2: worst
setup +21.1 ps against +25, and worst hold +9.7 ps (1.1: +8.9 ps) against
+10 (Targets below). Figures that rest on the typical-only SRAM views or
the specification's macro power are estimates.

## Releases

Each release hands the following to chip integration:

| Item | Where |
|---|---|
| RTL, frozen at `632adee` with `COALESCE_ENTRIES` = 1 | `rtl/` |
| Constraints of `func` and `shift` | `constraints/`, and resolved on the final database in `build/views` |
| GDS, abstract, timing models at SS and FF, netlist, SPEF at SS, TT and FF, Vt report | `make views` into `build/views` for 1.1, `make eco-views` into `build/views_eco1` for 1.2 (not committed) |
| RTL, model and testbench changes of 1.2, its ECO stage and sign-off configuration | `eco/`, `flow/eco.tcl`, `signoff/kagu_rau_eco1.toml` |
| Datasheet for the NIC top, with the spare cells | `doc/integration.rst` |
| Specification and interface | `doc/specification.rst`, `doc/interface.rst` |
| Sign-off configuration, limits and run records | `signoff/`, `runs/` |

The releases are listed below. All are built from the same RTL, outline,
pins, keep-out, limits and testbench; 1.2 adds the patches of `eco/` and its
ECO on the 1.1 database.

| Release | Commit | Release run | What it closed |
|---|---|---|---|
| 1.0 | `b8ef5ba` | `signoff-release-1`, SIGNOFF PASS | first signed-off layout, outline goal, views, datasheet |
| 1.1 | `ec57e7f` | `signoff-release-3`, SIGNOFF PASS (29 passed); the same layout as `signoff-release-2` on `05538be` | area and power recovery from the frozen RTL: scan chains in clock-tree order, earlier SRAM clock taps, spare cells, Vt and size recovery after routing, bad-input cases of the own checks |
| 1.2 | `1889cf2` | `signoff-release-4`, SIGNOFF PASS for `kagu_rau` (29 passed) and `kagu_rau_eco1` (30 passed), every own check passing | metal-only ECO on the 1.1 database: ID 0x4B520002 and STATUS.FABRIC_ERROR on 20 spare cells, frozen base layers, views with the 1.1 abstract |

Release 1.1 against 1.0 is listed below (`runs/baseline-1.0.rst`,
`runs/release-1.1.rst`).

| Figure | 1.0 (`route-15`, `signoff-full-5`) | 1.1 (`signoff-release-2`) |
|---|---|---|
| Placed cells (spares included, taps and fill apart) | 85,115 | 79,071 (308 spares) |
| Hold buffers (scan shift, ports, SRAM inputs, reg-to-reg) | 9,196 (5,894, 1,666, 816, 820) | 2,228 (28, 1,345, 304, 550, and 1 on an output) |
| Standard-cell area | 12,805 um2 | 12,379 um2 |
| LVT cells, share of standard-cell area | 17,506, 16.4% | 4,464, 8.3% |
| Standard-cell leakage at TT, workload | 32.4 uW | 22.1 uW (-32%) |
| Total power at TT (estimate) | 227.5 mW | 226.7 mW |
| Worst setup, worst hold (sign-off, all modes and corners) | +47.1 ps, +13.2 ps | +21.1 ps, +8.9 ps |
| `clk` skew at the registers, SS | 27.3 ps | 42.3 ps |

Release 1.2 against 1.1 is listed below, both from the release run
`signoff-release-4` (its `kagu_rau` run on the rebuilt 1.1 database, the
same final DEF as release 1.1, whose slack, wire length and power equal, to
the digits recorded, 1.1's record in `runs/signoff.csv`), with the per-mode and
per-corner figures in `runs/eco-1.rst`.

| Figure | 1.1 | 1.2 |
|---|---|---|
| Cells added, removed, moved, resized | | 0, 0, 0, 0 (goals) |
| Spare cells used, nets rerouted | 0 of 308 | 20 of 308 in 4 groups; 44 nets by the stage, 48 changed in sign-off's count |
| Worst setup, worst hold (sign-off, all modes and corners) | +21.06 ps, +8.87 ps | +21.08 ps, +9.71 ps (goals: within 5 ps) |
| Setup into the CSR read data bits 0, 1, 2 at SS | +51.6, +65.5, +92.0 ps | +49.4, +60.7, +82.8 ps |
| The flag's register, setup at SS and hold at FF | (spare, tied) | +213.3 ps, +49.9 ps |
| Worst slew at SS | 289.8 ps against 320 | 289.8 ps |
| Wire length, power at TT, IR drop VDD/VSS | 1,175,524 um, 226.66 mW, 1.42%/1.35% | 1,176,813 um, 226.66 mW, 1.42%/1.35% |
| DRC: windows judged, markers beyond stock | 126, 0 | 126, 0; 18 of the 70 windows that the rerouted nets cross |
| Abstract (outline, pins, obstructions) | | the same file as 1.1's |

## Targets

Each measured figure names the run that gave it (`runs/README.rst`). The
figures are those of release 1.2 at commit `1889cf2`, from its release run
`signoff-release-4` (the `kagu_rau_eco1` configuration on the ECO database), unless
another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` (SS 0.63 V 100 C) | 1.125 GHz, 27 ps setup uncertainty, 5% OCV | +21.1 ps worst setup slack over every mode and corner | `signoff-release-4` |
| CSR clock `csr_clk` | 562.5 MHz, 50 ps | met | `signoff-release-4` |
| Hold (SS and FF) | 8 ps uncertainty | +9.7 ps worst hold slack (FF, a `fill_data` input) | `signoff-release-4` |
| Port budgets | request 400 ps, fill 445 ps in; response and event 355 ps, writeback and miss 445 ps out; AXI4-Lite 710 ps | met (slack, sdc and clocks checks); port registers within 18.8 ps of the mean arrival at SS, against 44.4 (1.1's tree, which the ECO leaves as it is) | `signoff-release-4`; `signoff-release-2` (implementation report) |
| Outline | at most 61,100 um2 (292.356 x 208.980 um) | 61,096.6 um2 | `signoff-release-4` (goals) |
| Static IR drop | 3% per rail | VDD 1.42%, VSS 1.35% at 226.7 mW (estimate: macro power from the specification) | `signoff-release-4` |
| SLVT instances | 0 in every netlist, no SLVT implant in the GDS | 0 cells in the final netlist, 0 SLVT shapes in the GDS | `signoff-release-4` (Vt report) |
| Hit latency | at most 7 cycles | 6 cycles | `signoff-release-4` (bench) |
| Throughput, cache-resident random workload | at least 0.95 atomics per cycle | 1.000 | `signoff-release-4` (bench) |
| Placed cells | about 80,000 (estimate); `COALESCE_ENTRIES` set to come nearest | 79,071 at one entry, 308 spares among them (20 in use, 288 left), plus 9,489 taps (85,115 in release 1.0) | `signoff-release-4` |
| SRAM macros | 41 | 41 | all runs |
| Scan | full scan, 16 chains | 16 chains of 17,628 flops shift through at gate level (the flag's spare flop on chain 6) | `signoff-release-4` (scan shift) |
| DRC | no class of error beyond a stock block's | 0 markers beyond the stock rules in the 126 of 630 windows of the default draw (release 1.0: 333 windows over six draws) | `signoff-release-4` |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC of both modes | 13 of 13 view-check items; models within 2.48 ps of flat timing; the abstract byte-equal to 1.1's | `signoff-release-4` (view check) |
| ECO goals | no cell added, removed, moved or resized; setup and hold within 5 ps of 1.1's | 0, 0, 0, 0; +21.08 ps against +21.06 ps, +9.71 ps against +8.87 ps | `signoff-release-4` (goals) |

The aims of the recovery work of release 1.1 are listed below with what
was measured on 1.1 (`signoff-release-2` and its reports). The two that
were missed stay open at 1.2, whose ECO was held to 1.1's slack, not to
the aims: setup +21.08 ps and hold +9.71 ps there (`signoff-release-4`).

| Aim | Measured | Met |
|---|---|---|
| At most 600 hold buffers on scan-shift hops | 28 (5,894 in 1.0) | yes |
| At most 3,000 hold buffers in all, each class reduced at its cause | 2,228; SRAM inputs 816 to 304, port inputs 1,666 to 1,345, reg-to-reg 820 to 550 | yes |
| Standard-cell leakage at TT at least 25% below 1.0 | 32.4 to 22.1 uW, -32% | yes |
| Total power at TT no higher than 1.0 | 226.66 mW against 227.52 mW (estimate) | yes |
| Worst setup at least +25 ps at sign-off | +21.1 ps (+34.1 ps on `route-int-2`) | no, by 3.9 ps |
| Worst hold at least +10 ps at sign-off | +8.9 ps (+9.3 ps on `route-int-2`) | no, by 1.1 ps |
| Forwarding and coalescer loops close | +33.2 ps and +30.1 ps, LVT 5.2% and 11.4% of their cells (42.1% and 59.8% in 1.0) | yes |
| Spare cells, one group per about 30 x 30 um | 28 groups of 11 cells, checked by `make check-spares` | yes |

The records of the last runs are `runs/eco-1.rst` (release 1.2),
`runs/traces-1.1.rst`, `runs/release-1.1.rst` (release 1.1 against
1.0), `runs/baseline-1.0.rst`, `runs/scan-order.rst`, `runs/clock-hold.rst`,
`runs/spares.rst`, `runs/power-recovery.rst`, and for release 1.0
`runs/closure.rst` and `runs/timing-classes.rst`.

## Weaknesses and what was not checked

The following are known and stay open:

- Sign-off's DRC judged 18 of the 70 windows that the ECO's rerouted nets
  cross in the release run `signoff-release-4`, none of the four used
  spare groups among them, and 38 of the 70 over that run and six further
  draws of other seeds (`drc-eco-s301` to `-s306`, each passing with no
  marker beyond the stock rules), three of the four groups among them.
  The other 32, most of them west of x = 49 um between y = 119 and 179 um
  and the window of spare group 20 among them, were not judged by the deck
  (`runs/eco-1.rst`, section 3); the router's own check found no
  violation over the whole design.
- The ECO's stage routed 44 nets again, and sign-off counts 48 nets whose
  wires changed on the layout of `eco-2`: the other four are neighbours
  whose wires the detailed router moved, with their pins unchanged
  (`make eco-net-diff`, `runs/eco-1.rst`). The 60 of the earlier layout of
  `eco-1` were not traced net by net.
- Worst setup at sign-off is +21.1 ps, 3.9 ps short of the 25 ps that the
  recovery work aimed for, on the `u_tag` SRAM output paths into the
  pseudo-LRU registers. The recovery stage times its swaps on parasitics
  extracted in its own session, where those paths keep 30 ps, and sign-off
  times them 9 ps worse (`runs/release-1.1.rst`). On the worst of them
  sign-off's report of `signoff-release-3` clocks the launching SRAM
  (`u_tag.g_way[3]`) at 318.6 ps and the capturing register at 291.4 ps, so
  the SRAM's later clock, which holds its inputs, costs the path 27 ps.
  Two attempts were made at this aim and at the hold aim below; a third
  (the stage timed on parasitics read back from SPEF with a larger margin
  for macro paths, and a hold margin of 13 ps in the flow's repairs) needs
  a new base layout and was not run: 1.2 keeps the base layers of 1.1, and
  its ECO moves worst setup by 0.02 ps.
- Worst hold at sign-off is +8.9 ps at FF on 1.1 and +9.7 ps on 1.2, 1.1
  ps and 0.3 ps short of the 10 ps aimed for, on the same `fill_data` input
  path in both (`fill_data[36]`). The 0.84 ps that it gains on 1.2 is no
  change of the path: the coupling of the ECO's new wires moved the mean
  clock arrival by 0.002 to 0.004 ps, and the port budgets' reference
  register, the one whose arrival lies nearest the mean, became another
  whose early arrival is 0.8 ps later (`runs/eco-1.rst`, section 6, runs
  `arrival-trace-1` and `-2`). Every port path's slack at sign-off can move
  so by up to 1.3 to 1.8 ps, the spread of early arrivals among the
  registers next to the mean, with a change anywhere on the die. The flow
  repairs hold to 10 ps on parasitics
  extracted in its session, which see such paths better than the same
  parasitics read back from SPEF, as sign-off reads them. The recovery stage
  can't add hold buffers, so it only keeps what routing left.
- The integration runs (`route-int-2`, `record-1.1`) were made on a build
  folder that kept an older floorplan, so their figures (+34.1 ps setup,
  +9.3 ps hold) are not those of release 1.1. The cause was the setup
  margin of `flow/config_route.mk`, which the floorplan's repair reads and
  its stamp did not cover; the stamp covers it now, and a clean build still
  gives the 1.1 final DEF (`runs/traces-1.1.rst`).
- Clock skew at the registers grew from 27.3 to 42.3 ps at SS, with the mean
  insertion from 328.0 to 343.2 ps. The growth comes from the SRAM leaf step
  of the clock tree stage, whose feed buffers hang on the bank 1 clock gate,
  not from the repairs; the 27 ps between the `u_tag` way 3 SRAM and its
  capturing register is the derate on two long, separate branches, and the
  path lost its slack when placement moved the LRU registers east
  (`runs/traces-1.1.rst`). A later base layout would change the SRAM feeds
  and keep the LRU registers by the tag column; 1.1 keeps its tree.
- Global routing leaves 53 gcell edges one track over the adjusted capacity,
  against 7 for release 1.0, all with free tracks, and detailed routing
  ends with no violation.
- The SRAM macros have typical timing views only, used at SS and FF with a
  10% derate, so every path through a macro is an estimate. Sign-off adds
  the specification's macro power to the views' own, so power and IR drop
  are estimates on the pessimistic side. Almost all of the 5.3 mW of leakage
  at TT is the SRAM views' own, which no cell change moves.
- The DRC deck judged 126 of the die's 630 windows of releases 1.1 and 1.2,
  in the default draw of their release runs, 328 over seven draws of 1.2,
  and 333 over six draws of release 1.0 (counted with an older placement of
  the windows that misplaced two of the 1.2 draws' 882 clips). The rest
  were not judged.
- Four mutants survive (`runs/mutants.rst`). Each is argued, not proved,
  equivalent at the ports.
- Scan capture and ATPG were not run; the shift simulation proves the chains
  only. In functional mode each `scan_out` follows the last register of its
  chain, which need not be known after reset.
- The reset check drives register reads but no request, fill or credit
  traffic across a reset, and does not read register contents after it.
- The timing-class report and the view check time `shift` with the timer
  that passes no edge through a clock gate whose test enable is held at 1:
  the timing classes hold the scan flops' `SE` pins instead, and the view
  check notes the unconstrained end points of `shift` without judging them.
  Sign-off times `shift` in full.

## RTL freeze

The RTL is frozen at commit `632adee`, with `COALESCE_ENTRIES` at 1. Its
synthesized area, macros included, is 36,523 um2 (run `syn-e1`). At 62%
utilization and a 1.4:1 aspect, inside a 2.16 um margin, this gives a die of
292.356 x 208.980 um, 61,096 um2 (run `route-14`), which the limits now hold
as a goal. A later change of the RTL
needs a reason from a report, a review or a failing test. Coverage runs in
CI from the freeze on (99.8% of lines, 99.0% of branches in
`signoff-full-2`).

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each stage. `make -C model` needs the Debian
package `rumur`. The kit is ASAP7 from `$FLOW_HOME/platforms`; a set-up step
copies it to `build/platform` without any SLVT cell.

| Command | Result |
|---|---|
| `make ci` | the test command: the bad-input cases that need no build, bench, coverage and mutants through `signoff`, lock, design and bench of the ECO configuration `kagu_rau_eco1`, the flow at full size through detailed routing, the early sign-off check on the placed design, the floorplan and scan check, the route check against `tb/pending`, the spare check, and equivalence of the routed netlist with the RTL |
| `make signoff` | the GDS and views of 1.1 and of the ECO of 1.2 from a clean checkout, then the whole `signoff` runs of `kagu_rau` and `kagu_rau_eco1` side by side (`SIGNOFF_JOBS` = 6 jobs each, logs in `build/signoff/NAME.log`, printed as each ends) while the project's own checks run: feed points, route check, spare check, equivalence of the routed and the final netlist, scan shift, four-state reset, Vt and implementation reports, the view check and the bad-input cases on the built database, then the ECO's own checks; last, the DRC windows that the ECO's rerouted nets cross, from the ECO run's drc reports; it fails if any step fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` (the ECO's run then starts after the base run), and `SIGNOFF_FLAGS=--release` gives the release run |
| `make place` | synthesis, floorplan, grid and placement in `build/flow` |
| `make route gds` | clock trees, scan chains in tree order, global and detailed routing, the recovery stage, the final database and the GDS |
| `make recover` | the Vt swap and downsizing by slack on the routed database, with its setup, hold and leakage check (`5_4_recover.odb`) |
| `make congestion-map` | the overflowing gcell edges of the last global route over macros, cells and pins, in `build/flow/congestion.png` |
| `make views` | the hand-off views in `build/views` (listed below) |
| `make view-check` | the views against the routed DEF and the block's flat timing: LEF size, pins, obstructions and keep-out; Liberty pins and each interface's slack at SS and FF within 5 ps of flat timing; each mode's constraints read without a warning and constrain every port |
| `make timing-classes` | the worst paths at SS and hold at FF by class, the two single-cycle loops and the hold buffers by cause, in `build/flow/timing_classes` |
| `make route-check` | the routed database against unrouted nets, router markers and slack not listed in `tb/pending` |
| `make equivalence` | equivalence of the routed netlist with the RTL; `make equivalence-final` proves the recovered netlist |
| `make check-spares` | every spare cell of the placed and routed DEF tied off and unloaded |
| `make cases`, `make cases-database` | each own check run on its bad inputs in `tests/cases/` and required to fail with its message; the first needs no build and runs in CI, the second makes its inputs from the built database and views (`tests/cases/README.rst`) |
| `make recovery-report` | placed cells by kind, Vt mix and power of cells and macros at TT and SS, from a sign-off power run on the same database (`RECOVERY_POWER`), in `build/report` |
| `make scan-shift` | a pattern shifted through every chain of the final netlist in the four-state simulator |
| `make reset-check` | the final netlist and the RTL from unknown state through both resets, then through each reset alone with register reads running; every control output must be known, and a domain's valid and ready outputs 0 while it is in reset |
| `make floorplan-picture` | the labelled floorplan of the final database in `build/flow/floorplan.png`, drawn by OpenROAD's viewer and ImageMagick (`magick`); it fails if a macro or the keep-out is missing |
| `make implementation-report` | the Vt report of the final netlist and GDS, utilization, and insertion delay and skew of both trees at each corner, in `build/report` |
| `make eco-sources` | the RTL, model and testbench of release 1.2: copies with the patches of `eco/` applied, in `build/eco/src` |
| `make eco eco-final` | the metal-only ECO of 1.2 on the 1.1 final database (terms by `scripts/eco_nets`, spares by `flow/eco.tcl`, incremental route, checks at each corner), then its final database and GDS as the flow variant `eco1` |
| `make eco-views`, `make eco-view-check`, `make eco-abstract-check` | the views of the ECO in `build/views_eco1`, their check, and the abstract compared with that of 1.1 |
| `make eco-check-spares`, `make eco-equivalence`, `make eco-scan-shift`, `make eco-reset-check` | the own checks on the ECO database: the spares in use counted with the logic and the rest tied, equivalence with the patched RTL, scan shift, reset check |
| `make eco-windows`, `make eco-net-diff` | the DRC windows that the ECO's rerouted nets and used spares cross and which of them a sign-off run judged (`ECO_SIGNOFF_OUT`, by default that of `make signoff`, and the drc runs of other seeds named in `ECO_DRC_DRAWS`); the nets whose pins or wires differ between the final DEFs of 1.1 and of the ECO, against those that the stage routed again |
| `make eco-arrival-trace` | every register's clock arrival on the final databases of 1.1 and of the ECO at one corner (`ARRIVAL_CORNER`, FF by default), and what moved: the mean arrival, the port budgets' reference register, the registers, and the nets whose capacitance changed by their distance from the rerouted wires, in `build/report/arrivals` |
| `make eco-picture` | the ECO's rerouted nets and used spare groups over the west half of the die in `build/flow/eco1_nets.png`, copied to `doc/images/kagu_rau_eco1_nets.png` |
| `make -C model` | the two protocol models (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Hand-off views

`make views` writes the views of the final database into `build/views`,
which is not committed. `doc/integration.rst` describes them for the NIC
top, with the checks of `make view-check` and their limits.

| File | Contents |
|---|---|
| `kagu_rau.gds` | the merged GDS with filler and decap cells (no metal fill; the SRAMs are references without layout) |
| `kagu_rau.lef` | the abstract: outline, pins, obstructions with each pin cut out by one pitch and the monitor keep-out open on M1 to M4 |
| `kagu_rau_SS.lib`, `kagu_rau_FF.lib` | timing models, each written in a session of its own from the `func` constraints without the driving cell |
| `kagu_rau.v` | the netlist of the final database |
| `kagu_rau_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics, each corner extracted in a session of its own |
| `kagu_rau_func.sdc`, `kagu_rau_shift.sdc` | the constraints of both modes, resolved on the final database |
| `vt.rst` | the Vt report of the final netlist and GDS |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro and clock-gate models for simulation |
| `tb/` | the self-checking top-level testbench, locked by the specification, and `tb/pending`, the list of open items |
| `tests/` | the bad inputs of the project's own checks and their runner |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock, routing and scan scripts |
| `scripts/` | platform set-up without SLVT, the floorplan, route, scan shift, reset, Vt and view checks, the reports, the timing classes, the congestion map, the DRC window count, the ECO's net and clock arrival comparisons and the floorplan picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | the locked limits, the sign-off configuration and open items |
| `doc/` | specification, interface, integration datasheet and design review |
| `runs/` | the table of runs and a record of each run that decided something |
