..
   -----------------------------------------------------------------------------
   signoff-second.rst  Run record: one entry, bump mesh, second whole sign-off
   -----------------------------------------------------------------------------

============================================================
Run record: one coalescing entry, bump mesh, second sign-off
============================================================

1 Runs
======

Run ``syn-e1`` synthesized the RTL of commit ``632adee``, in which
``COALESCE_ENTRIES`` is 1. Run ``route-14`` took that netlist to the filled
GDS with the scripts of commit ``2df49f5``, which hold the new supply mesh.
Runs ``ir-grid-0`` to ``ir-grid-2`` are static drop estimates of three
grids on the routed database and instance power of ``signoff-full-1``.
Run ``signoff-full-2`` is the whole sign-off command on the database and GDS
of ``route-14``, with ten cores.

2 Cell count
============

The routed count at two entries was 92,760, 1.343 times the synthesized
count, against the estimate of 80,000 placed cells. Synthesis at one entry
gave 63,947 cells, and ``route-14`` placed 85,947, so one entry is the value
that comes nearest the estimate. The testbench passes all 12 runs at one
entry with the same figures (1.000 atomics per cycle, hit latency 6).

3 Supply mesh
=============

The static drop of ``signoff-full-1`` was 3.54% on VDD and 3.35% on VSS.
Each rail then had one 1.6 um strap on M8 and on M9 every 40 um, so M7,
whose straps are 10.8 um apart, was fed every 40 um and the mesh itself
carried the current of a 40 um band. A script of the same static analysis
(OpenROAD's solver, the kit's layer resistances, the instance power of
``signoff-full-1`` and the specification's macro power, fed at the bump
pads) reproduced the sign-off figures and then compared grids. It is a
working estimate outside the repository, and sign-off alone measured the
result.

=============  =================================================  =======  =======
Run            Grid on M8 and M9                                  VDD (%)  VSS (%)
=============  =================================================  =======  =======
``ir-grid-0``  one 1.6 um strap per rail every 40 um (as built)   3.54     3.35
``ir-grid-1``  M8 every 10 um per rail, three M9 straps per bump  1.77     1.19
``ir-grid-2``  1.9 um straps of both rails every 4 um on both     1.70     1.43
=============  =================================================  =======  =======

The third grid was taken. It is regular, passes a strap of the right rail
through every bump site (VSS at 4 + 8k um, VDD at 8k um), keeps each strap
under the deck's 2 um width limit, and was estimated with the centre strap of
each pad alone as the feed. ``signoff-full-2`` then measured 1.52% on VDD and
1.35% on VSS at 228 mW. The worst VDD point is still at the south-west tag
macro, at the end of a row segment beside the macro.

4 Route
=======

The flow's own figures by stage of ``route-14`` are given below. WNS and TNS
are at SS, hold at FF.

===========  ========  ========  =========  =================================  =====  =======
Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow                           DRC    Cells
===========  ========  ========  =========  =================================  =====  =======
cts          +34.2     0         +10.0      \-                                 \-     \-
grt          -17.4     -31.1     -25.1      126 edges over reserve, 0 short    \-     \-
route        +10.8     0         +10.1      \-                                 0      \-
final        +10.7     0         +10.1      \-                                 0      85,947
===========  ========  ========  =========  =================================  =====  =======

Cells exclude 9,489 taps, the 41 macros and the fill and decap cells. The die
is 292.356 x 208.980 um (61,096 um2). The global route reads the slack
before the repair of the routed design, which brings setup and hold back
above zero. The route check of the committed scripts passed on this
database in both modes.

5 Sign-off
==========

The verdicts of ``signoff-full-2`` are given below.

=====================================================  =========================================
Checks                                                 Verdict
=====================================================  =========================================
lock, design, bench, coverage, mutants                 PASS
size, structure, crossings, equiv, rtl, gatesim        PASS
placement, macros, grid, routing, lvs, drc             PASS
slack (36 items), corners, parasitics, electrical      PASS
power                                                  PASS, 228 mW (estimate)
ir                                                     1.52% and 1.35%; failed only because the
                                                       pending rows of the old drop were still
                                                       listed, and they were then removed
antenna, frozen, rebuilt                               N/A
=====================================================  =========================================

The DRC deck ran on 126 of the die's 630 windows. Its 105,244 markers lie in
15 rules that stock blocks break too, and none lies in another rule. The
mutant survivors are the four of ``mutants-2`` (``mutants.rst``).
