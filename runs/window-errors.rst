..
   -----------------------------------------------------------------------------
   window-errors.rst  Run record: window errors in the order of their line
   -----------------------------------------------------------------------------

====================================================
Run record: window errors in the order of their line
====================================================

A request outside the window entered T without the checks of a cache
request and was answered in pipeline order, so it could leave ahead of an
earlier request of its line that was parked for a fill. This breaks the
row "One line" of Kagu-RAU Interface, section 7. The testbench of the lock
numbers every request of a line, window errors included, and has a directed
case in the ``misses`` test. The RTL change (commit ``b1fac37``) holds a
window error at A while a busy MSHR or a new request in T holds its line.
This record gives the bench runs on the change, the layout runs that closed
it, and its sign-off at both grades (release 2.1).

1 Runs
======

The runs are listed below. Flow runs use 8 threads, sign-off runs 4 or 6
jobs.

=====================  ========  ==================================================================
Run                    Commit    What it is
=====================  ========  ==================================================================
``bench-27-before``    76d16f3+  ``signoff run --only lock,design,bench`` on the RTL of release 2.0
                                 with the testbench of the lock: bench FAIL, 12 of 16 items
``bench-27a``          b1fac37   the same on the changed RTL: 16 of 16 items pass
``function-27``        b1fac37   ``signoff run -j 4 --only lock,design,bench,coverage,mutants``:
                                 5 passed, 1.000 atomics per cycle, hit latency 6 cycles
``base-e1``            b1fac37   ``make gds``: recovery check failed (hold 8.71 ps at FF)
``base-e2``            7770e73   ``make gds`` with hold-buffer drivers kept at their size: GDS,
                                 outline 293.004 x 209.520 um, over the outline limit
``base-e3``            744ea22   ``make gds`` with the outline held: recovery stage stopped
                                 (setup -26.5 ps at SS on its new wires)
``route-check-e3``     744ea22   ``make route-check`` on the routed database of ``base-e3``
``ci-3.0``             e8d20b7   ``.ci/run`` on a clean checkout with an empty home: passed in 36
                                 min, its route check equal to ``route-check-e3``, two rows pending
``base-e4``            53f5e8d+  ``make gds`` with the MSHR set and peer registers and ``req_ready``
                                 in placement regions by the request pins: detailed placement
                                 stopped (DPL-0036)
``syn-27``             53f5e8d+  seven synthesis trials in a scratch folder, each reporting the path
                                 from ``req_data[23]`` to ``req_ready`` (section 3.2)
``base-e5``            c670972   ``make gds`` with synthesis timing the ports against the registers'
                                 edge: GDS
``route-check-e5``     c670972   ``make route-check`` on ``base-e5``: passed at both grades
``base-e6``            c670972+  ``make gds`` as ``base-e5`` with an equivalent form of
                                 ``req_ready``'s logic in the RTL (not committed): GDS
``classes-e5``         c670972   ``make timing-classes TIMING_GRADE=1125`` on ``base-e5``
``record-e5-1125``     c670972   ``make signoff SIGNOFF_FLAGS=--record``: the whole sign-off of
                                 ``kagu_rau`` with ``--record``, the views (``views-e5``), the
                                 implementation report (``impl-e5``) and the own checks
``record-e5-1200``     1654c9e   ``signoff run signoff/kagu_rau_1200.toml --record --only
                                 size,bench,placement,slack,power,routing`` on ``base-e5``
``classes-e5-1200``    b1979ba   ``make timing-classes TIMING_GRADE=1200`` on ``base-e5`` with the
                                 parasitics of ``record-e5-1200`` (``TIMING_SPEF_DIR``)
``classes-e5-1200f``   b1979ba   ``make timing-classes TIMING_GRADE=1200`` on ``base-e5`` with the
                                 flow's parasitics
``ci-3.1``             b1979ba   ``.ci/run`` on a clean checkout with an empty home: passed in 35
                                 min, its route check equal to ``route-check-e5``, nothing pending
``signoff-release-8``  b1979ba   ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout:
                                 SIGNOFF PASS at both grades
``views-d8r``          961a9e0   ``make views`` on a clean checkout of release 2.0's commit: the
                                 views of release 2.0 built again, for the abstract compare
``facts-e5``           120ecc6   ``scripts/pin_summary``, ``scripts/check_spares --table`` and
                                 ``make abstract-check ABSTRACT_REFERENCE=`` (the abstract of
                                 ``views-d8r``) on the final database and views of ``base-e5``
``route-check-e5b``    283af57   ``make route-check`` on ``base-e5``, one session a corner:
                                 passed at both grades
``ci-3.2``             ca7e856   ``.ci/run`` on a clean checkout with an empty home: passed, its
                                 route check equal to ``route-check-e5``
``ci-3.3``             dd51f7a   ``.ci/run`` on a clean checkout with an empty home: passed in 28
                                 min, its route check equal to ``route-check-e5b``, 7 cases
=====================  ========  ==================================================================

The record runs ``record-e2-1125`` and ``record-e2-1200`` were started on
the GDS of ``base-e2`` and stopped when its outline was found over the
limit. They gave no verdict.

2 Bench
=======

On the RTL of release 2.0, ``bench-27-before`` failed ``misses`` and
``mix`` seeds 1 to 3::

    fail run/test=misses: BENCH FAIL cycle 10515 test misses: identifier 74ba
        line 4fed60579c answered out of order (request 1, next 0)
    fail run/test=mix,seed=1: BENCH FAIL cycle 4579 test mix: identifier f450
        line 9d2b8c17c9 answered out of order (request 4, next 3)

With the change, ``bench-27a`` and ``function-27`` pass every bench item,
coverage and the mutant run (2 of 2 items), with a throughput of 1.000
atomics per cycle and a hit latency of 6 cycles.

3 Layout
========

The three runs are listed below, with the flow's own figures at 1.2 GHz
unless named otherwise.

===========  ==========================================  ====================  =========================================
Run          Change                                      Outline (um)          Result
===========  ==========================================  ====================  =========================================
``base-e1``  none (flow of release 2.0)                  293.004 x 209.520     setup +29.83, hold +8.71 at FF after the
                                                                               recovery stage, below its 10 ps check
``base-e2``  drivers of hold buffers keep their size     293.004 x 209.520     setup +29.74, hold +12.88, GDS built
``base-e3``  outline held at release 1.2's               292.356 x 208.980     route check -18.2 (1.125 GHz), -48.8
                                                                               (1.2 GHz) at ``u_ingress.req_ready``
===========  ==========================================  ====================  =========================================

In ``base-e1`` the recovery stage shrank an AO32x2 ahead of a hold buffer on
``fill_data[259]``. Its net was routed again shorter (8.6 to 2.2 fF) and
hold at FF fell from 15.5 to 8.7 ps. Cells that drive a hold buffer now
keep their size (commit ``7770e73``).

The outline was derived from the synthesized area at 62% utilization. The
compare of the change adds some 400 um2 of cells, so ``base-e1`` and
``base-e2`` came out at 61,390 um2, over the limit of 61,100 um2 and off
the outline that the NIC top holds. The feed-point check found the change
on ``base-e2``. The die is now held at 292.356 x 208.980 um (commit
``744ea22``), at 62.2% utilization.

On ``base-e3`` one end point misses setup, the request ready register
from the request inputs. The route check reads::

    FAIL     kagu_rau:slack:setup/func/SS              -18.20 ps
    FAIL     kagu_rau_1200:slack:setup/func/SS         -48.75 ps

Every other end point keeps +36.6 ps at 1.125 GHz. The path runs from
``req_data[23]`` through five inverters of its fanout tree, the set compare
of the input rule and ``input_room`` to ``u_ingress.req_ready``, which is
the same logic as in release 2.0, where this class kept +33.2 ps at 1.2 GHz.
The register's clock arrives 18 ps after the mean of the ``clk`` registers
on the routed tree (382.0 against 364.0 ps at SS), behind its one delay
buffer. The recovery stage stops on this path, so ``base-e3`` has no final
database, GDS or views.

3.1 Where the path ran
----------------------

On the routed database of ``base-e3`` at 1.2 GHz (flow constraints, SS,
extracted parasitics) the path from ``req_data[23]`` takes 386 ps from the
pin to the register's D: 105 ps in the input buffer and four inverters of
its fanout tree, and 256 ps in ten gates of logic. The pin lies at x = 0,
y = 112 um; the set compare and the logic after it stand at x = 97, y = 165
um, beside the MSHR peer-count registers (mean x = 100, y = 161 um), and
``req_ready`` at x = 21, y = 175 um, so the path crosses the west band out
and back. Only paths from ``req_data[28:21]`` miss; those from registers
into ``req_ready`` keep at least +51 ps, the new A-line compare among them
(+57 ps from ``entry_line``).

``base-e4`` put the 128 set-field registers of the MSHRs, their 48 peer-count
registers and ``req_ready`` into placement regions in the mouth of the
corridor between the bank rows, next to the request pins. Detailed placement
stopped (DPL-0036) on ``req_ready``, one repair buffer and a spare group: the
legaliser keeps cells outside a group out of a region, so the compare logic
could not have followed the registers into it, and the port band and the
pseudo-LRU region already fill that corridor. The change was not kept.

3.2 Synthesis
-------------

The synthesized netlist already held the ten-gate path. The budgets of the
ports count from the mean clock arrival at the registers (``at_mean_arrival``),
which names no register before the tree is built, so synthesis estimated a
clock tree of its own and let every input path start that tree's delay
(about 190 ps) early. ``syn-27`` ran synthesis with the script of the flow in
a scratch folder and read its own report of the path from ``req_data[23]``
at 1.2 GHz (its wire estimate, without layout buffering, so the slacks are
only comparable among themselves):

==========================================================  =======  =====  =========
Trial                                                       Cells    Path   Slack (ps)
==========================================================  =======  =====  =========
flow as committed                                           66,993   10     -154.7
set field's input delay 100 ps later                        64,821   8      -224.5
``req_ready`` written as a choice by ``accept``             64,524   11     -175.3
the same with three kept wires                              64,836   11     -191.1
the same with the later input delay                         65,124   10     -281.0
zero clock network latency                                  64,249   8      -16.7
zero latency and the choice with kept wires                 64,741   10     +21.6
==========================================================  =======  =====  =========

Path is the number of cells after the port. A later input delay or a new
form of the RTL left the path as deep, since synthesis still gave the port
the tree's delay. With a zero network latency it times the ports against the
registers' edge, as the budgets mean. That is
``constraints/kagu_rau_synth.sdc`` (commit ``c670972``), read by synthesis
alone. The choice by ``accept`` was proved equal to the committed RTL
(Yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct``; a copy without
``port_hit`` failed it) and tried in ``base-e6``.

3.3 Closure
-----------

==================  ==========================================  ============  ============  ============
Run                 Change                                      Tree (ps)     Global route  Final
==================  ==========================================  ============  ============  ============
``base-e5``         synthesis at zero clock latency             +26.9         +37.7         +30.1
``base-e6``         the same and the choice by ``accept``       \-            \-            +30.0
==================  ==========================================  ============  ============  ============

The figures are the flow's setup slack at SS at 1.2 GHz after the tree's
repair, after global routing and after the recovery stage. ``base-e6`` gave
nothing that ``base-e5`` lacks, so the RTL keeps its form of ``b1fac37``.
The route check of ``base-e5`` reads::

    PASS     kagu_rau:slack:setup/func/SS              74.44 ps
    PASS     kagu_rau:slack:hold/func/FF               13.07 ps
    PASS     kagu_rau_1200:slack:setup/func/SS             43.88 ps
    PASS     kagu_rau_1200:slack:hold/func/FF              13.07 ps

The netlist has 64,249 cells (64,006 by sign-off's count) and the final
database 78,532 logic cells, 308 spares among them, plus 9,489 taps
(``impl-e5``). ``classes-e5`` counts 1,842 hold buffers, 960 of them on port
inputs, against 3,229 and 2,216 on the database of release 2.0
(``stages-d8``): with the ports timed against the registers' edge, fewer
input paths come out short. The ``clk`` skew at the registers is 42.1 ps at
SS and 26.3 ps at FF (``impl-e5``). On the parasitics of sign-off at 1.2 GHz
the forwarding loop keeps +44.5 ps and the coalescer loop +38.6 ps
(``classes-e5-1200``).

4 Sign-off
==========

``record-e5-1125`` is ``make signoff SIGNOFF_FLAGS=--record`` on ``base-e5``:
the views, the own checks and the whole sign-off of ``kagu_rau``. Its
sign-off log ends::

    PASS  slack        36 of 36 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 3487 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3642 s
    PASS  clocks       16 of 16 items passed, 7237 s
    PASS  constrained  19 of 19 items passed, 7237 s
    PASS  sdc          21 of 21 items passed, 7239 s
    SIGNOFF PASS kagu_rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +66.6 ps at SS, hold +10.1 ps, 227.23 mW at TT on the
workload, static drop 1.50% on VDD and 1.35% on VSS, port skew of ``clk``
21.0 ps at SS against the bound of 44.4 ps (``req_ready``, behind its one
delay buffer), 78,236 timed end points and 10 exceptions. The four mutant
survivors are those of ``runs/mutants.rst``.

The own checks of that call passed: feed points, route check at both
grades, spares, equivalence of the routed and recovered netlists with the
RTL, scan shift (16 chains, 17,628 flops), reset check, SRAM clock gates,
abstract check against ``flow/pins_release.tsv``, the implementation
report and the view check (13 of 13 at each grade, models within 1.74 ps of
flat timing; ``views-e5``). One bad-input case, ``reset-rvalid-domain``,
failed to build its bad netlist: it rewired only the gate in front of
``axil_rvalid``'s D, and the new netlist takes the CSR reset there through
a NOR2, an AND4 and an OR2. The case now walks four gates back (commit
``a71ad92``) and fails the reset check with ``scenarios core, csr`` as
before. The call's 1.2 GHz run, which waits for the first to end, was not
started: the timing audit alone took two hours in the first. A run with
``--only`` on the checks that give figures, ``constrained`` and
``exceptions`` among them, was stopped in that audit after 40 minutes and
gave no verdict. ``record-e5-1200`` took its place, with ``--only`` on the
six checks that give the other figures, all passing: setup +33.0 ps at SS,
hold +10.1 ps, 241.82 mW.

The release run ``signoff-release-8`` is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of ``b1979ba``. It built the
layout again from the RTL (its route check equal to ``route-check-e5``:
+74.44 and +43.88 ps, hold +13.07 ps) and ran both configurations whole,
side by side, with the own checks, 18 of 18 bad-input cases among them. It
ended after 2 h 29 min with::

    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kagu_rau_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: every step passed

Its record checks passed at both grades against ``runs/signoff.csv``. At
1.2 GHz it gives setup +33.0 ps, hold +10.1 ps, 241.82 mW, a static drop of
1.60% on VDD and 1.44% on VSS, 78,236 timed end points and 10 exceptions,
and the request ready register 21.0 ps from the mean against the port skew
bound of 41.7 ps.

5 Datasheet figures
===================

Kagu-RAU Integration gives each figure of release 2.1 once. The figures
come from the runs above on ``base-e5`` and from ``signoff-release-8``,
whose final DEF, netlist and views are byte-equal to those of ``base-e5``
and ``views-e5``. Two runs were added for figures that no earlier run of
release 2.1 gave:

- ``facts-e5``: ``scripts/pin_summary`` on the final DEF gives the pins of
  each interface, edge, layer and range, and the keep-out's placement
  blockage, as on release 2.0. ``scripts/check_spares`` on the placed,
  routed and final DEF and the final netlist finds 28 groups and 308 spare
  cells free at each, with 78,265 other instances in the netlist (78,224
  standard cells and 41 macros); its ``--table`` writes the groups' places
  into ``doc/spare_groups.rst``. The groups moved by up to 2.5 um from their
  places on release 2.0, since the legalizer placed them with the new
  logic. ``make abstract-check`` with the abstract of ``views-d8r`` as
  ``ABSTRACT_REFERENCE`` passed both comparisons: every signal pin as in
  ``flow/pins_release.tsv``, and the abstract byte-equal to that of release
  2.0.
- ``views-d8r``: ``make views`` on a clean checkout of ``961a9e0``, 19
  minutes on 8 threads. Its Vt report counts the 82,023 standard cells of
  release 2.0's final netlist (76,053 RVT, 5,970 LVT), as Kagu-RAU
  Integration gave for release 2.0, so the flow rebuilt that layout.

The scan hops within a leaf (16,842 of 17,612) are the stitch report in
the clock tree stage's log of ``base-e5``. The clock wire on M2 and M3 and
the search for M1 to M4 wires inside the keep-out were made on ``base-d6``
of release 2.0 without a committed script and were not made again; the
datasheet says so where it gives them.

6 Route check one corner a session
==================================

``route-check-e5`` read setup +74.44 ps at 1.125 GHz and +43.88 ps at
1.2 GHz on the routed database of ``base-e5``, 8 to 11 ps above sign-off.
Its session loaded the slow and the fast corner together. The SDC chooses
the port budgets' reference register against the mean clock arrival of
every corner loaded, so with both loaded it took a register between the two
means: at SS the input ``req_data[91]`` into ``u_ingress.a_request[88]``
counted from ``u_miss.wb_entry_data[536]``, 314.7 ps, where a slow session
alone takes ``g_bank[4].u_bank.entry_data[0][61]``, 320.6 ps, and its slack
was 5.9 ps larger (43.88 against 37.97 ps at 1.2 GHz). A fast session alone
reads the same hold, +13.07 ps.

The route check now times each corner in a session of its own (commit
``283af57``), as sign-off does. ``route-check-e5b`` on the same database
reads setup +68.53 ps at 1.125 GHz and +37.97 ps at 1.2 GHz and hold
+13.07 ps, and passed at both grades in 42 s. It still reads the database
ahead of the recovery stage, which spends setup slack on power, with the
flow's extraction, so it stays 2 to 5 ps of setup and 3 ps of hold above
sign-off (+66.6 and +33.0 ps, +10.1 ps).

7 Open
======

- The ``clk`` skew aim of 30 ps at SS is missed (42.1 ps), listed in
  ``tb/pending`` as ``aims:kagu_rau:clk_skew``.
- The timed end points, exceptions and max delays of ``kagu_rau_1200`` in
  ``runs/signoff.csv`` come from the database of release 2.0 (section 4).
- The form of ``req_ready``'s logic tried in ``base-e6`` is not in the RTL.
- The route check's remaining 2 to 5 ps of setup and 3 ps of hold above
  sign-off were not divided between the recovery stage, sign-off's
  extraction and its timer (section 6).
