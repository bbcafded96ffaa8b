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

The picture is the final database of run `route-15`, drawn by `make
floorplan-picture` with the wiring hidden. It shows the eight data banks of
four ways, the tag, event-queue and replay-buffer macros, the monitor
keep-out and the pins of each interface.

**Status: Release 1.0, commit `b8ef5ba`.** The release run `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit rebuilt the
block from the RTL to the GDS and the views, and the sign-off command gave
`SIGNOFF PASS kagu_rau: 29 passed` with the release bars, the lock, the
outline goal and the record passing (run `signoff-release-1`,
`runs/closure.rst`). Every check of the project's own passed after it, the
view check included. The figures below come from `signoff-full-5` (commit
`d85525c`, the same layout), which the release run repeated within the
record's 2%. `tb/pending` is empty. Figures that rest on the
typical-only SRAM views or the specification's macro power are estimates.

## Release 1.0

Release 1.0 hands the following to chip integration:

| Item | Where |
|---|---|
| RTL, frozen at `632adee` with `COALESCE_ENTRIES` = 1 | `rtl/` |
| Constraints of `func` and `shift` | `constraints/`, and resolved on the final database in `build/views` |
| GDS, abstract, timing models at SS and FF, netlist, SPEF at SS, TT and FF, Vt report | `make views` into `build/views` (not committed) |
| Datasheet for the NIC top | `doc/integration.rst` |
| Specification and interface | `doc/specification.rst`, `doc/interface.rst` |
| Sign-off configuration, limits and run records | `signoff/`, `runs/` |

Closed in this release: the specification's limits with the outline goal,
the east pin region (global-route overflow from 126 edges to 7), routed
timing by class and the hold repair by cause (`runs/timing-classes.rst`),
DRC on six draws, the labelled floorplan picture, the reset check of each
reset alone, the hand-off views and their check, and the integration
datasheet. Open: nothing in `tb/pending`; the weaknesses below stay.

## Targets

Each measured figure names the run that gave it (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` (SS 0.63 V 100 C) | 1.125 GHz, 27 ps setup uncertainty, 5% OCV | +47.1 ps worst setup slack over every mode and corner | `signoff-full-5` |
| CSR clock `csr_clk` | 562.5 MHz, 50 ps | met | `signoff-full-5` |
| Hold (SS and FF) | 8 ps uncertainty | +13.2 ps worst hold slack | `signoff-full-5` |
| Port budgets | request 400 ps, fill 445 ps in; response and event 355 ps, writeback and miss 445 ps out; AXI4-Lite 710 ps | met (slack, sdc and clocks checks) | `signoff-full-5` |
| Outline | at most 61,100 um2 (292.356 x 208.980 um) | 61,096.6 um2 | `signoff-full-5` (goals) |
| Static IR drop | 3% per rail | VDD 1.43%, VSS 1.35% at 227.5 mW (estimate: macro power from the specification) | `signoff-full-5` |
| SLVT instances | 0 in every netlist, no SLVT implant in the GDS | 0 cells in the synthesized and final netlists, 0 SLVT shapes in the GDS | `signoff-full-5` (Vt report) |
| Hit latency | at most 7 cycles | 6 cycles | `signoff-full-5` (bench) |
| Throughput, cache-resident random workload | at least 0.95 atomics per cycle | 1.000 | `signoff-full-5` (bench) |
| Placed cells | about 80,000 (estimate); `COALESCE_ENTRIES` set to come nearest | 85,115 at one entry (92,760 at two), plus 9,489 taps | `route-15`, `route-13` |
| SRAM macros | 41 | 41 | all runs |
| Scan | full scan, 16 chains | 16 chains of 17,627 flops shift through at gate level | `signoff-full-5` (scan shift) |
| DRC | no class of error beyond a stock block's | 0 markers beyond the stock rules in 333 of 630 windows over six draws | `signoff-full-5`, `drc-seed201..205` |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC of both modes | 13 of 13 view-check items; models within 1.52 ps of flat timing | `signoff-full-5` (view check) |

The records of the last runs are `runs/closure.rst` (congestion, DRC draws,
sign-off), `runs/timing-classes.rst` (worst paths and hold buffers by
class) and `runs/signoff-final.rst` (the first sign-off pass).

## Weaknesses and what was not checked

The following are known and stay open:

- The SRAM macros have typical timing views only, used at SS and FF with a
  10% derate, so every path through a macro is an estimate. Sign-off adds
  the specification's macro power to the views' own, so power and IR drop
  are estimates on the pessimistic side.
- The DRC deck judged 333 of the die's 630 windows over six draws. The rest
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
- Global routing of `route-15` leaves 7 gcell edges one track over the
  reserve, in the spine, which detailed routing clears.
- Hold repair adds 9,196 buffers, 5,894 of them on bare scan-shift hops
  (`runs/timing-classes.rst` lists what would be tried next).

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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow at full size through detailed routing, the early sign-off check on the placed design, the floorplan and scan check, the route check against `tb/pending`, and equivalence of the routed netlist with the RTL |
| `make signoff` | the GDS and views from a clean checkout, the whole `signoff` run, then the project's own checks: feed points, route check, equivalence, scan shift, four-state reset, Vt and implementation reports, and the view check; it fails if any step fails. `SIGNOFF_FLAGS="--record --release"` gives the release run |
| `make place` | synthesis, floorplan, grid and placement in `build/flow` |
| `make route gds` | clock trees, global and detailed routing, the final database and the GDS |
| `make congestion-map` | the overflowing gcell edges of the last global route over macros, cells and pins, in `build/flow/congestion.png` |
| `make views` | the hand-off views in `build/views` (listed below) |
| `make view-check` | the views against the routed DEF and the block's flat timing: LEF size, pins, obstructions and keep-out; Liberty pins and each interface's slack at SS and FF within 5 ps of flat timing; each mode's constraints read without a warning and constrain every port |
| `make timing-classes` | the worst paths at SS and hold at FF by class, the two single-cycle loops and the hold buffers by cause, in `build/flow/timing_classes` |
| `make route-check` | the routed database against unrouted nets, router markers and slack not listed in `tb/pending` |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make scan-shift` | a pattern shifted through every chain of the final netlist in the four-state simulator |
| `make reset-check` | the final netlist and the RTL from unknown state through both resets, then through each reset alone with register reads running; every control output must be known, and a domain's valid and ready outputs 0 while it is in reset |
| `make floorplan-picture` | the labelled floorplan of the final database in `build/flow/floorplan.png`, drawn by OpenROAD's viewer and ImageMagick (`magick`); it fails if a macro or the keep-out is missing |
| `make implementation-report` | the Vt report of the final netlist and GDS, utilization, and insertion delay and skew of both trees at each corner, in `build/report` |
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
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock, routing and scan scripts |
| `scripts/` | platform set-up without SLVT, the floorplan, route, scan shift, reset, Vt and view checks, the reports, the timing classes, the congestion map, the DRC window count and the floorplan picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | the locked limits, the sign-off configuration and open items |
| `doc/` | specification, interface, integration datasheet and design review |
| `runs/` | the table of runs and a record of each run that decided something |
