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
`kagu_rau` is implemented flat in ASAP7 without SLVT, with 41 SRAM macros.
One layout is signed off at two speed grades: 1.125 GHz (configuration
`kagu_rau`) and 1.2 GHz (`kagu_rau_1200`).

![Floorplan of kagu_rau, release 2.1](doc/images/kagu_rau_floorplan.png)

The picture is the final database of release 2.1 (run `base-e5`), drawn by
`make floorplan-picture` with the wiring hidden. It shows the eight data
banks of four ways, the tag, event-queue and replay-buffer macros, the
monitor keep-out, the placed cells and the pins of each interface.

**Status: release 2.1 is signed off at both grades.** Its release run
`signoff-release-8` (`make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of `b1979ba`) gave SIGNOFF PASS for `kagu_rau` (1.125 GHz) and
`kagu_rau_1200` (1.2 GHz), with every own check passing, in 2 h 29 min.
Release 2.1 carries the RTL change that keeps a window error in the
acceptance order of its line (Kagu-RAU Interface, section 7, commit
`b1fac37`) on a new layout of the held outline (`base-e5`,
`runs/window-errors.rst`). Its record runs gave SIGNOFF PASS for `kagu_rau`
(`record-e5-1125`, the whole sign-off) and passed every check run for
`kagu_rau_1200` (`record-e5-1200`, with `--only` on the six checks that give
its figures). CI (`ci-3.1`, `.ci/run` on a clean checkout with an empty
home) passes. The project's own aim for the `clk` skew at 1.125 GHz is
missed after three attempts; the hold-buffer aim, missed on release 2.0, is
met. Figures that rest on the typical-only SRAM views or the specification's
macro power are estimates.

## Targets

Each measured figure names the run that gave it (`runs/README.rst`). The
table gives the figures of release 2.1 at both grades.

| Target | Limit | 1.125 GHz (`kagu_rau`) | 1.2 GHz (`kagu_rau_1200`) | Run |
|---|---|---|---|---|
| Core clock `clk` (SS 0.63 V 100 C) | 888.9 ps or 833.3 ps, 27 ps setup uncertainty, 5% OCV | +66.6 ps worst setup slack | +33.0 ps | `record-e5-1125`, `record-e5-1200` |
| Hold (SS and FF) | 8 ps uncertainty | +10.1 ps worst hold slack | +10.1 ps | the same |
| Power at TT, workload (estimate) | none | 227.23 mW | 241.82 mW | the same |
| Port budgets | 400 to 710 ps at 1.125 GHz, scaled by 0.9375 at 1.2 GHz | met in the slack check | met | the same |
| Outline | at most 61,100 um2 (292.356 x 208.980 um) | 61,096.6 um2 | the same layout | the same |
| SLVT instances | 0 in every netlist, no SLVT implant in the GDS | 0 cells, 0 shapes | the same | `views-e5` (Vt report) |
| Hit latency | at most 7 cycles | 6 cycles | 6 cycles | the same (bench) |
| Throughput, cache-resident random workload | at least 0.95 atomics per cycle | 1.000 | 1.000 | the same (bench) |
| Placed cells | about 80,000 (estimate); `COALESCE_ENTRIES` = 1 | 78,532, 308 spares among them, plus 9,489 taps | the same | `impl-e5` (implementation report) |
| SRAM macros | 41 | 41 | 41 | all runs |
| Scan | full scan, 16 chains | 16 chains of 17,628 flops | the same | `record-e5-1125` (scan shift) |
| Routing | no unrouted net, no router marker | 0, 0 | 0, 0 | `record-e5-1125`, `route-check-e5b` |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC of each grade and mode | 13 of 13 view-check items, models within 1.74 ps of flat timing | 13 of 13, within 1.74 ps | `views-e5` |

## Aims at 1.125 GHz

The project set itself the following aims for the 1.125 GHz grade of the new
base layout. They are measured by its own scripts and by sign-off, and are
not sign-off limits.

| Aim | Measured | Met |
|---|---|---|
| Worst setup at least +25 ps at sign-off of `kagu_rau` | +66.6 ps | yes |
| Worst hold at least +10 ps at sign-off of `kagu_rau` | +10.1 ps | yes |
| `clk` skew at the registers at most 30 ps at SS | 42.1 ps (26.3 ps at FF; `impl-e5`), after three attempts | no |
| Total power at TT at 1.125 GHz at most 233.5 mW (1.1: 226.66 mW + 3%) | 227.23 mW; 241.82 mW at 1.2 GHz | yes |
| At most 3,000 hold buffers | 1,842 (960 on port inputs; `classes-e5`) | yes |
| Both loops with at least 10 ps of repair margin | forwarding loop +44.5 ps, coalescer loop +38.6 ps at 1.2 GHz, sign-off parasitics (`classes-e5-1200`) | yes |

The skew aim was missed in three attempts (`runs/release-2.0.rst`,
section 3): SRAM feed buffers at the macros' centroid (124 ps), at the
gates (52 ps) and with early leaves delayed (54 ps). With the request ready
register behind one delay buffer, the spread is 43.5 ps at SS on the
database of 2.0 and 42.1 ps on that of 2.1: the gated bank trees end late,
and the tree builder does not balance gated against free branches. The
hold-buffer aim was missed on release 2.0 (3,229, after three attempts,
`runs/release-2.0.rst`, section 3.1). On release 2.1 synthesis times the
ports against the registers' edge, fewer input paths come out short, and
the layout has 1,842 (`runs/window-errors.rst`, section 3.3).

## Releases

Each release is built from its commit by `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout, and each release run was made under the lock of its
time: releases 1.0 to 1.2 under the limits and testbench of release 1.0,
release 2.0 under the lock that adds the 1.2 GHz limits and the testbench of
release 1.2, and release 2.1 under the lock whose testbench keeps window
errors in the order of their line.

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | `b8ef5ba` | `signoff-release-1`, SIGNOFF PASS | first signed-off layout at 1.125 GHz, views and datasheet |
| 1.1 | `ec57e7f` | `signoff-release-3`, SIGNOFF PASS | area, hold-buffer and leakage recovery from the frozen RTL, spare cells |
| 1.2 | `1889cf2` | `signoff-release-4`, SIGNOFF PASS for `kagu_rau` and `kagu_rau_eco1` | metal-only ECO on the 1.1 layout: ID 0x4B520002 and STATUS.FABRIC_ERROR |
| 2.0 | `961a9e0` | `signoff-release-7`, SIGNOFF PASS for `kagu_rau` and `kagu_rau_1200` | new base layout with the function of 1.2 in the RTL, signed off at 1.125 and 1.2 GHz |
| 2.1 | `b1979ba` | `signoff-release-8`, SIGNOFF PASS for `kagu_rau` and `kagu_rau_1200` | window errors in the order of their line; new layout of the same outline and pins |

Release 2.1 is the RTL change that keeps window errors in the order of
their line, on a new layout of the same outline and pins
(`runs/window-errors.rst`).

The first two release runs of 2.0 did not pass: `signoff-release-5` found
four inputs without a port buffer, and `signoff-release-6` the request ready
register outside sign-off's port skew at 1.2 GHz and a gap in the records
(`runs/release-2.0.rst`, section 5.1).

Each release hands the NIC top the views of `make views` (GDS, abstract,
Liberty at SS and FF, netlist, SPEF at SS, TT and FF, the `func` constraints
of each grade and the `shift` constraints, Vt report), described with the
spare cells in Kagu-RAU Integration (`doc/integration.rst`). The comparisons
of each release with the one before and the run records are in `runs/`
(`runs/release-2.0.rst` for release 2.0, `runs/window-errors.rst` for
release 2.1).

## Open items

The following are known and stay open:

- The `clk` skew aim of 30 ps at SS is missed (42.1 ps, above), after
  three attempts. Sign-off passes at both grades with it. Listed in
  `tb/pending` as `aims:kagu_rau:clk_skew`.
- The SRAM macros have typical timing views only, used at SS and FF with a
  10% derate, so every path through a macro is an estimate. Sign-off adds
  the specification's macro power to the views' own, so power and IR drop
  are estimates on the pessimistic side.
- Sign-off's DRC judges a sample of the die's 630 windows in each run; the
  rest are not judged by the deck. The router's own check found no
  violation over the whole design.
- Four mutants survive (`runs/mutants.rst`), each argued, not proved,
  equivalent at the ports; the RTL changes of 2.0 and 2.1 added none
  (`mutants-20`, `record-e5-1125`).
- Scan capture and ATPG were not run; the shift simulation proves the
  chains only.
- The reset check drives register reads but no request, fill or credit
  traffic across a reset, and does not read register contents after it.
- The timing-class report and the view check time `shift` with the timer
  that passes no edge through a clock gate whose test enable is held at 1;
  sign-off times `shift` in full.
- Flow timing with both corners in one session differs from single-corner
  timing by up to 20 ps on the port paths, because the port budgets follow
  the tree and each session picks its own reference register. The recovery
  check, the route check and sign-off time one corner a session.
- The route check reads the routed database ahead of the recovery stage,
  which spends setup slack on power, on the flow's extraction. On release
  2.1 it reads setup +68.5 ps at 1.125 GHz and +38.0 ps at 1.2 GHz and hold
  +13.1 ps (`route-check-e5b`), where sign-off reads +66.6, +33.0 and
  +10.1 ps (`record-e5-1125`, `record-e5-1200`). How the 2 to 5 ps of setup
  and 3 ps of hold divide between the recovery stage, sign-off's extraction
  and sign-off's timer was not measured.
- Sign-off's hold slack of +10.1 ps meets the project's aim of +10 ps by
  0.1 ps.

## RTL freeze

The RTL was frozen at commit `632adee`, with `COALESCE_ENTRIES` at 1, for
releases 1.0 to 1.2. The freeze was lifted once, for the change of release
1.2 (ID 0x4B520002 and the sticky STATUS.FABRIC_ERROR flag), because the
function of release 1.2 must be in the RTL of a new base layout rather than
in an ECO on it. The RTL was frozen again at commit `69efeb8`. The freeze
was lifted a second time because the locked testbench failed: a window error
left ahead of an earlier request of its line that waited for a fill
(`bench-27-before`). The RTL is frozen again at commit `b1fac37`; the
layout of release 2.1 closed without a further RTL change, by a
synthesis-only constraint file (`constraints/kagu_rau_synth.sdc`). A later
change of the RTL needs a reason from a report, a review or a failing test.
The metal-only ECO of release 1.2 and its scripts run at commit `1889cf2`;
the RTL of 2.0 carries its function, so no ECO script is in the tree, and
release 2.1 is a new layout, not an ECO.
Coverage runs in CI.

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. `make -C model` needs the Debian
package `rumur`. The kit is ASAP7 from `$FLOW_HOME/platforms`; a set-up step
copies it to `build/platform` without any SLVT cell. Synthesis and layout
close at the 1.2 GHz grade (`flow/grade.mk`).

| Command | Result |
|---|---|
| `make ci` | the test command: the bad-input cases that need no build; lock, design, bench, coverage and mutants of `kagu_rau`; lock and design of `kagu_rau_1200`; the flow through detailed routing; the early check of both configurations on the placed design; the floorplan and scan check; the route check at both grades against `tb/pending`; the spare check; equivalence of the routed netlist with the RTL |
| `make signoff` | the GDS and views from a clean checkout, then the whole `signoff` runs of `kagu_rau` and `kagu_rau_1200` side by side while the own checks run (feed points, route check, spare check, equivalence, scan shift, reset check, SRAM clock gates, Vt and implementation reports, view check at both grades, bad-input cases on the database); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` gives the release run |
| `make place`, `make route gds` | synthesis to placement; clock trees, routing, the recovery stage, the final database and the GDS, in `build/flow` |
| `make views`, `make view-check` | the hand-off views in `build/views`, and their check against the routed DEF and flat timing at both grades |
| `make timing-classes`, `make timing-stages` | the worst path of each timing class and the hold buffers by cause (`TIMING_GRADE`, `TIMING_SPEF_DIR`); the worst slack by class at both grades after placement, the clock tree, routing and sign-off |
| `make sram-clock-gates` | the clock gate above every SRAM clock pin in the synthesized and the final netlist, and the loads of every gate output |
| `make abstract-check ABSTRACT_REFERENCE=LEF` | the abstract's outline, pins and obstructions against an earlier release's |
| `make route-check`, `make check-spares`, `make equivalence` | the routed database against `tb/pending` at both grades; the spare cells tied and unloaded; equivalence of the routed netlist with the RTL |
| `make scan-shift`, `make reset-check` | a pattern through every chain of the final netlist; the final netlist and RTL through both resets |
| `make implementation-report`, `make recovery-report` | Vt report, utilization, insertion delay and skew of both trees at each corner; cells by kind, Vt mix and power, in `build/report` |
| `make floorplan-picture`, `make congestion-map` | the labelled floorplan; the overflowing gcell edges of the last global route |
| `make cases`, `make cases-database` | each own check on its bad inputs in `tests/cases/` |
| `make -C model` | the two protocol models (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro and clock-gate models for simulation |
| `tb/` | the self-checking top-level testbench, locked by the specification, and `tb/pending`, the list of open items |
| `tests/` | the bad inputs of the project's own checks and their runner |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC by mode; `func` holds both grades; `synth` is read by synthesis alone, after `func` |
| `flow/` | flow settings and scripts by stage |
| `scripts/` | the project's own checks and reports |
| `tools/` | tool-specific scripts, make include and log excerpts |
| `signoff/` | the locked limits and the configurations of both grades |
| `doc/` | specification, interface, integration datasheet and design review |
| `runs/` | the table of runs and a record of each run that decided something |
