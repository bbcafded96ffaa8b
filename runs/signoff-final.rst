..
   -----------------------------------------------------------------------------
   signoff-final.rst  Run record: make signoff from a clean checkout
   -----------------------------------------------------------------------------

=================================================
Run record: make signoff from a clean checkout
=================================================

1 Run
=====

Run ``signoff-full-3`` is ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``98865b7``, with an
empty ``build/`` and an empty home folder. It synthesized the frozen RTL,
built the layout to the filled GDS and the views, ran the whole sign-off
command and then the project's own checks. The whole call took 1 h 24 min
on the 15-core build machine, with a peak of 9.5 GB. The layout equals that
of ``route-14`` (same netlist, same figures).

The checkout stood outside the project's folder, so the sign-off command found
no locked copy to compare and gave lock N/A. Run ``signoff-full-4`` repeated
``make signoff SIGNOFF_JOBS=10`` on a clean checkout of commit ``71e7771``,
which adds the recorded figures, in a folder beside the project's. It rebuilt
the same layout and gave::

    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock passing (2 items) and record passing (18 figures within 2% of
``signoff.csv``). Every own check passed again. That call took 1 h 37 min,
with a peak of 11.2 GB. The sections below give the report of
``signoff-full-3``, whose figures ``signoff-full-4`` repeated exactly.

2 Sign-off
==========

The verdict line was::

    SIGNOFF PASS kagu_rau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks and their verdicts are listed below.

=============================================================  =====================================
Checks                                                         Verdict
=============================================================  =====================================
design, bench (12 runs), coverage, mutants, gatesim (24)       PASS
size, structure, crossings, equiv, rtl                         PASS
placement, macros (19), grid, routing, lvs, drc                PASS
slack (36), corners, parasitics, electrical, clocks (16)       PASS
sdc (21), constrained (19), exceptions                         PASS
power, ir, goals                                               PASS
lock, frozen, antenna, rebuilt, levels, faults                 N/A
record                                                         N/A, the figures were written
=============================================================  =====================================

Some lines of the report follow.

::

    PASS  drc          3 of 3 items passed, 1850 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1548 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 175 points of power.sources
    PASS  constrained  19 of 19 items passed, 4563 s
            note: timed by set_max_delay alone, with no port budget: csr_rst_n, rst_n
    figures: bench_atomics_per_cycle=1 bench_cycles=24346 bench_hit_latency_cycles=6 synth_cells=63906 die_area_um2=61097 core_area_um2=58949 cell_area_um2=12954 wire_length_um=1.3206e+06 power_mw=227.72 period_ns=0.88889 setup_slack_ns=0.022024 hold_slack_ns=0.008001 timed_endpoints=78232 exceptions=10 excepted_endpoints=8 max_delays_ns=0.88889

The worst setup slack is +22.0 ps and the worst hold slack +8.0 ps over
every mode and corner. Power is 227.7 mW at the typical corner on the
sustained workload (estimate, since the macro power is the specification's).
The mutant survivors are the four of ``mutants-2`` (``mutants.rst``), with
27 of 30 and 19 of 20 caught.

3 Own checks
============

Each of the project's own checks passed, as listed below.

========================  ==================================================================
Check                     Result
========================  ==================================================================
bumps-check               the committed feed points equal those of the routed die
route-check               0 unrouted nets, 0 opens, 0 router markers; setup +10.74 ps (SS),
                          hold +10.11 ps (FF) in the flow's timing; 0 pending rows
equivalence               the routed netlist EQUIVALENT to the RTL, in 8 + 9 s
scan-shift                16 chains, 17,627 flops: 0 wrong and 0 unknown bits (2,338 cycles)
reset-check               11 control outputs known at every sample, netlist and RTL
implementation-report     0 SLVT cells in the netlist and layout, 0 SLVT shapes in the GDS
========================  ==================================================================

The chains hold 1,168 or 1,169 ``clk`` flops each (chains 0 to 14) and the
95 ``csr_clk`` flops (chain 15).

The Vt mix of the final netlist is given below.

=======  =====  =========  ==========  ========
Flavour  Cells  Cells (%)  Area (um2)  Area (%)
=======  =====  =========  ==========  ========
RVT      68569      79.78    10878.94     83.98
LVT      17378      20.22     2075.49     16.02
SLVT         0       0.00        0.00      0.00
=======  =====  =========  ==========  ========

The utilization and the clock trees measured on the final database are
listed below. Insertion delay is the late arrival at the register clock pins,
and skew the latest less the earliest of those arrivals.

=========================================================  ==========================
Figure                                                     Value
=========================================================  ==========================
Standard cells / (core - macros - keep-out)                41.8%
(Standard cells + macros) / core                           67.7%
``clk`` insertion delay, SS (min / mean / max)             316.1 / 331.6 / 361.6 ps
``clk`` skew at the registers, SS / FF                     45.5 / 41.0 ps
``csr_clk`` insertion delay, SS (min / mean / max)         346.8 / 347.9 / 348.9 ps
``csr_clk`` skew at the registers, SS / FF                 2.1 / 1.8 ps
SRAM clock pins, SS (min / mean / max)                     326.2 / 353.5 / 384.5 ps
=========================================================  ==========================

4 Not checked
=============

The four SRAM types are black boxes: their timing views are typical only,
their power is the specification's estimate, and DRC and LVS see only their
LEF pins. The DRC deck ran on a fifth of the die's windows. Scan capture and
ATPG were not run; the shift simulation proves the chains only. The reset
check applies both resets together; each reset alone is left to the
testbench.
