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

![Routed kagu_rau](doc/images/kagu_rau.png)

The picture is the routed database of run `route-10`, drawn by `flow/picture.tcl` at 600 pixels.

**Status: not signed off.** The block is routed at full size with scan,
clock gates and a clean router check. A whole sign-off run on it
(`signoff-full-1`) passed timing, routing, LVS, equivalence and the testbench,
and failed the static IR drop; its DRC and gate-level checks had not reported
when this was written (`runs/signoff-first.rst`). The open items stand in
`signoff/pending` with their figures. The RTL is not yet frozen.

## Targets

Each measured figure names the run that gave it (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` (SS 0.63 V 100 C) | 1.125 GHz, 27 ps setup uncertainty, 5% OCV | setup met in every mode and corner | `signoff-full-1` |
| CSR clock `csr_clk` | 562.5 MHz, 50 ps | met | `signoff-full-1` |
| Hold (SS and FF) | 8 ps uncertainty | met; +10.15 ps worst in the flow at FF | `signoff-full-1`, `route-13` |
| Port budgets | request 400 ps, fill 445 ps in; response and event 355 ps, writeback and miss 445 ps out; AXI4-Lite 710 ps | met (slack and sdc checks) | `signoff-full-1` |
| Static IR drop | 3% per rail | VDD 3.54%, VSS 3.35% (estimate: macro power from the specification) | `signoff-full-1` |
| SLVT instances | 0 in every netlist, no SLVT implant in the GDS | 0 cells in the synthesized and final netlists, 0 SLVT shapes in the GDS | `route-13` |
| Hit latency | at most 7 cycles | 6 cycles | `signoff-full-1` (bench) |
| Throughput, cache-resident random workload | at least 0.95 atomics per cycle | 1.000 | `signoff-full-1` (bench) |
| Placed cells | about 80,000 (estimate) | 92,760 at two coalescing entries, plus 9,541 taps | `route-13` |
| SRAM macros | 41 | 41 | all runs |

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each stage. `make -C model` needs the Debian
package `rumur`. The kit is ASAP7 from `$FLOW_HOME/platforms`; a set-up step
copies it to `build/platform` without any SLVT cell.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow at full size, the early sign-off check on the placed design, the floorplan and scan check, and equivalence of the last netlist with the RTL |
| `make place` | synthesis, floorplan, grid and placement in `build/flow` |
| `make route gds views` | clock trees, routing, the GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make route-check` | the routed database against unrouted nets, router markers and slack not listed in `signoff/pending` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make -C model` | the two protocol models (outside CI) |

`.ci/run` installs what CI needs and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro and clock-gate models for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock, routing and scan scripts |
| `scripts/` | platform set-up without SLVT and the floorplan check |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | the locked limits, the sign-off configuration and open items |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
