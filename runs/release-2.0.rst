..
   -----------------------------------------------------------------------------
   release-2.0.rst  Run record: the 2.0 base layout at both grades
   -----------------------------------------------------------------------------

=============================================
Run record: the 2.0 base layout at two grades
=============================================

Release 2.0 is a new base layout with the function of release 1.2 in the
RTL (commit ``69efeb8``), closed at the 1.2 GHz grade and timed on the same
database at 1.125 GHz. It keeps the outline, pins, macro places, keep-out,
power grid, 16 scan chains and 28 spare groups of release 1.1. This record
gives the paths of release 1.2 at 833.3 ps that decided the layout work,
the three attempts at the new base, the closure by class and stage, and the
figures of 2.0 against 1.2.

1 Runs
======

The runs are listed below. Flow runs use 8 threads, sign-off runs 4 or 6
jobs.

=======================  ========  ==================================================================
Run                      Commit    What it is
=======================  ========  ==================================================================
``func-20``              69efeb8   ``signoff run --only lock,design,bench,coverage`` on the RTL of 2.0:
                                   4 passed, 1.0 atomics per cycle, hit latency 6 cycles
``mutants-20``           69efeb8   ``signoff run --only mutants -j 3``: PASS, the same four survivors
                                   as before (``runs/mutants.rst``), no new one
``class-r12-1200``       1889cf2+  ``signoff run signoff/kagu_rau_1200.toml --only slack,sdc`` on the
                                   rebuilt release 1.2 database (section 2)
``classes-r12-1200``,    1889cf2+  ``scripts/timing_classes`` on the 1.2 netlist with the parasitics
``classes-r12-1125``               of ``class-r12-1200``, at each grade
``base-a``               594e817+  the new base, each SRAM feed buffer at its macros' centroid
``base-c``               594e817+  the feed buffer 3 um from its gate toward the macros
``base-d1``              a24f89a   leaf trim, recovery on ``5_route.sdc``: recovery check failed
                                   (11.3 ps against its 25 ps gate), then passed with the fix
``base-d2``, ``-d3``     a24f89a+  detoured port nets routed again in the recovery stage (hold fell to
                                   5.7 ps, check failed), then in the route stage ahead of the repair
``base-d4``              4508de7   the pins of release 1.2 fixed: recovery starts at -4.4 ps
``base-d5``              007f71a   budgets read afresh in the routed repair: recovery starts at -4.2
                                   ps and fails on its new wires (-57.6 ps)
``base-d6``              8736217   the request ready register's clock behind two delay buffers: the
                                   database of release 2.0
``record-d6b-1125``,     8736217   ``--record`` runs with ``--only`` six checks (section 5)
``record-d6b-1200``                on ``base-d6``, one for each configuration
``views-d6``             8736217   ``make views view-check sram-clock-gates abstract-check`` on
                                   ``base-d6``
``skew-d6``              8736217   ``clk`` register arrivals at SS on the final database of
                                   ``base-d6`` with the flow's parasitics
``stages-d6``            8736217   ``make timing-stages`` on ``base-d6`` with the parasitics of
                                   ``record-2.0-1125``
``signoff-release-5``    4e02867   ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
``ci-2.0``               8736217   ``.ci/run`` on a clean checkout with an empty home
=======================  ========  ==================================================================

The run folders of ``base-a``, ``base-c``, ``func-20`` and ``mutants-20`` were
not kept; their figures were read from the reports when they ran. The runs
``class-r12-1200`` and ``classes-r12-1200`` were made twice, on two builds of
release 1.2, with the same figures.

2 Release 1.2 at 833.3 ps
=========================

Run ``class-r12-1200`` is ``signoff run signoff/kagu_rau_1200.toml --only
slack,sdc`` on the final database of release 1.2, rebuilt from commit
``1889cf2`` (``make gds``, then its ECO stage, the final 1.1 DEF SHA-256
``e462a1c1...``), with the 1.2 GHz configuration and constraints of 2.0
copied in. Sign-off's own extraction gives::

    fail setup/func/SS: -0.03448 ns (at least 0), u_tag.g_way[3].u_tag.u_macro/rd_out[26]
         to u_tag.lru[29][2]$_DFFE_PP_/D; 1471 of 38273 endpoints miss, by 18.61 ns in all

Hold passed. Run ``classes-r12-1200`` is ``scripts/timing_classes --grade
1200`` on the same netlist with the parasitics of ``class-r12-1200``. The
worst path of each class at SS is listed below, in ps.

==================  ======  ==================================================================
Class               Slack   Worst path
==================  ======  ==================================================================
``req_`` in         +0.2    ``req_data[19]`` to ``u_ingress.a_request[19]``
``rsp_`` in         +12.6   ``rsp_ready`` to ``u_response.output_entry[79]``
``evt_`` in         +4.8    ``evt_ready`` to ``u_event_queue.skid_event[80]``
``fill_`` in        +30.0   ``fill_data[448]`` to ``u_miss.fill_entry_data[448]``
Other inputs        +134.8  ``miss_credit`` (``wb_`` +162.3, ``axil_`` +465.6, scan +334.1)
Outputs             +55.1   ``u_miss.wb_entry_data[10]`` to ``wb_data[10]``
SRAM inputs         -13.7   ``u_ingress.a_request[19]`` to the replay buffer's ``ce_in``
SRAM outputs        -34.5   ``u_tag`` way 3 to ``u_tag.lru[29][2]`` (645 end points in the worst 1,000)
Forwarding loop     +0.6    ``g_bank[0].u_bank.r_read_way[1]`` to ``m_new[63]``
Coalescer loop      -19.0   ``g_bank[1].u_coalescer.entry_aged`` to ``u_event_queue.write_event[16]``
clk to csr_clk      +208.8  ``u_csr.req_seen`` to ``u_axil.state[0]``
csr_clk to clk      -8.7    ``u_axil.req_addr[2]`` to ``u_csr.window_limit[16]``
Scan shift          +354.6  (SI inputs)
Other reg-to-reg    -26.6   ``u_miss.park_valid`` to ``u_miss.entry_tail[7][2]`` (325 end points)
==================  ======  ==================================================================

Four classes fall short: the SRAM outputs into the pseudo-LRU registers,
whose capture clock is 27 ps early against the tag macro's, other
reg-to-reg paths in ``u_miss``, the coalescer loop into the event queue,
and three CSR paths from ``csr_clk``; the SRAM inputs of the replay buffer
miss by 13.7 ps. The forwarding loop keeps only 0.6 ps. The loops' cells
were 5.9% (forwarding) and 11.8% (coalescer) LVT. Each short class is a
placement or clock cause (the LRU registers 200 um east of the tag column,
the early tag clock, long SRAM feeds) or sizing left to the recovery stage,
so no RTL change was made.

3 The new base
==============

The changes of the new base against release 1.1 are these:

- Synthesis and layout close at the 1.2 GHz ``func`` constraints.
- The 768 pseudo-LRU registers stand in a region east of the tag column,
  between its lower and upper macros (x 33.6 to 66.1 um, y 88.7 to 120.3
  um), as the port registers stand by their pins.
- Each gated SRAM group (a data bank, the event queue) gets one feed buffer
  on its gate's output, 3 um from the gate toward its macros, and a leaf
  buffer per macro. The tag and replay-buffer macros, which are never
  gated, tap above the gates. Delay buffers on a feed keep the group's
  clock at most 10 ps ahead of the registers behind the same gate (DR-16).
- Register leaves whose registers arrive more than 12 ps before the mean
  get one buffer ahead of them.
- Hold is repaired to 13 ps before and after routing (10 ps in 1.1).
- Input port nets that the router detoured by more than twice their box
  and 20 um are routed again before the routed repair.
- The recovery stage reads the constraints afresh. It had read
  ``5_route.sdc``, whose port budgets come from the global route's clock
  estimate, about 30 ps later than the routed tree: it then kept 21.1 ps in
  its own timing while the check session found 11.3 ps after it (run
  ``base-d1``, whose recovery check failed).

Three attempts were made at the clock, each a full flow run. Their routed
figures are listed below, at 1.2 GHz, from the flow's reports; the skew is
the spread of the ``clk`` register arrivals at SS.

===========  ==============================================  ============  ==========  ==============================
Run          Clock, pins and routing                         Setup SS,     ``clk``     Note
                                                             hold FF (ps)  skew (ps)
===========  ==============================================  ============  ==========  ==============================
``base-a``   feed buffers at each group's macro centroid     +20.5, +10.9  124.3       bank 0 feed wire of 140 um
``base-c``   feed buffers 3 um from the gate                 +17.8, +13.2  52.2        recovery stopped on its guard
``base-d1``  and early leaves delayed by a buffer            +21.2, +13.1  54.0        pins placed by the placer
``base-d6``  and the pins of 1.2, budgets read afresh        +37.0, +13.2  64.5        the database of 2.0
             after routing, the request ready register
             late
===========  ==============================================  ============  ==========  ==============================

The figures of the last two rows are the flow's own, with both corners in
one session. The check sessions of the recovery stage, one corner each,
read +28.8 ps at SS and +13.1 ps at FF on the recovered database of
``base-d6``, and the route check +29.2 ps and +13.2 ps at 1.2 GHz (+59.8 ps
at 1.125 GHz) on its routed database. The skew of ``base-d6`` is 56.3 ps
without the request ready register, whose clock comes 46.8 ps after the
mean on purpose; the latest other registers are those of bank 6 (389.9 ps
against a mean of 351.4 ps), the earliest the event queue's (333.6 ps).

Fixing the pins of release 1.2 (``base-d4``) cost the request input path
the room that the placer's own pins had given it: the request bits arrive
over the whole west edge, and the recovery stage started at -4.4 ps on the
path from ``req_data[24]`` to ``u_ingress.req_ready``, whose register was
clocked 60 ps before the port budgets' reference register. Reading the
budgets afresh in the routed repair (``base-d5``) did not change that path
(-4.2 ps). Two delay buffers on that register's clock (``base-d6``) moved
it to +29.2 ps; the register launches only the ready output and the
admission logic. No RTL change was needed.

4 Closure by class and stage
============================

Run ``stages-d6`` is ``make timing-stages
TIMING_SPEF_DIR=build/signoff/record-d6b-1125/parasitics`` on ``base-d6``.
It times the placed and clock-tree databases on parasitics estimated from
placement (ideal clocks at placement), the final database on the flow's
SPEF, and the final netlist on sign-off's SPEF, each grade in its own
sessions, and gives the worst slack of each class in ps::

    Setup at SS, func, worst slack by class (ps)
    Class                  place 1200      tree 1200     route 1200  sign-off 1200     place 1125      tree 1125     route 1125  sign-off 1125
    req_ in                     -13.3           -3.6          +29.1          +30.1          +17.2          +27.0          +59.7          +60.7
    rsp_ in                     +21.8          +38.0          +31.7          +37.0          +52.3          +68.6          +62.2          +67.6
    evt_ in                     +41.5          +38.3          +29.8          +31.4          +72.1          +68.9          +60.4          +62.0
    fill_ in                   +105.6          +57.7          +30.2          +33.5         +133.3          +85.4          +58.0          +61.3
    wb_ in                     +225.8         +142.1          +71.5          +76.5         +253.6         +169.9          +99.3         +104.2
    miss_ in                   +254.3         +160.3          +65.8          +70.1         +282.1         +188.0          +93.6          +97.8
    axil_ in                   +551.3         +500.4         +498.7         +497.6         +618.0         +567.2         +565.4         +564.3
    scan_ in                   +406.1         +195.8         +171.4         +183.4         +450.3         +240.0         +215.7         +227.7
    reset in                   +472.3         +521.6         +501.4         +519.0         +527.9         +577.2         +557.0         +574.6
    req_ out                   +263.2         +200.2         +208.7         +214.1         +296.5         +233.6         +242.1         +247.4
    rsp_ out                   +127.4          +94.9          +85.8          +97.2         +160.8         +128.2         +119.2         +130.6
    evt_ out                    +42.6          +54.8          +71.2          +73.3          +76.0          +88.1         +104.5         +106.7
    fill_ out                  +196.7         +174.9         +194.3         +202.3         +224.4         +202.6         +222.1         +230.1
    wb_ out                     +91.0          +57.2          +73.0          +73.0         +118.7          +85.0         +100.8         +100.7
    miss_ out                  +120.2         +107.7         +122.2         +128.5         +147.9         +135.5         +150.0         +156.2
    axil_ out                  +700.3         +712.4         +710.2         +717.9         +767.0         +779.1         +776.9         +784.6
    scan_ out                  +294.8          +95.9         +120.8         +105.8         +339.0         +140.1         +165.1         +150.0
    SRAM inputs                 +87.7          +53.9          +29.2          +35.9         +143.3         +109.5          +84.7          +91.4
    SRAM outputs                +37.3          +39.0          +30.7          +29.5          +92.9          +94.5          +86.2          +85.1
    forwarding loop             +65.6          +79.7          +29.1          +34.7         +121.2         +135.3          +84.7          +90.2
    coalescer loop              +24.5          +41.1          +28.6          +36.2          +80.1          +96.6          +84.2          +91.8
    clk to csr_clk             +236.8         +202.3         +120.4         +125.2         +292.3         +257.9         +176.0         +180.7
    csr_clk to clk             +134.9         +109.0          +36.6          +54.1         +190.5         +164.5          +92.2         +109.6
    scan shift                 +287.6         +399.5         +326.6         +341.4         +343.2         +455.1         +382.1         +396.9
    other reg-to-reg            +11.9          +43.1          +28.8          +26.4          +67.4          +98.7          +84.3          +81.9

    Hold at FF, func, worst slack by class (ps)
    Class                  place 1200      tree 1200     route 1200  sign-off 1200     place 1125      tree 1125     route 1125  sign-off 1125
    req_ in                     +28.8           +8.6          +19.5          +16.3          +28.8           +8.6          +19.5          +16.3
    rsp_ in                     +56.1          +26.8          +32.9          +31.3          +56.1          +26.8          +32.9          +31.3
    evt_ in                     +59.4          +40.0          +33.2          +31.6          +59.4          +40.0          +33.2          +31.6
    fill_ in                    +19.6           +9.7          +29.6          +28.3          +19.6           +9.7          +29.6          +28.3
    wb_ in                      +40.0          +21.9          +53.0          +49.9          +40.0          +21.9          +53.0          +49.9
    miss_ in                    +31.6          +12.0          +54.0          +50.9          +31.6          +12.0          +54.0          +50.9
    axil_ in                    +26.6          +13.6          +13.4          +12.4          +26.6          +13.6          +13.4          +12.4
    scan_ in                    +13.6           +9.2          +14.9          +14.0          +13.6           +9.2          +14.9          +14.0
    req_ out                    +80.1          +85.5         +113.3         +111.3          +80.1          +85.5         +113.3         +111.3
    rsp_ out                    +62.2          +46.3          +67.0          +65.0          +62.2          +46.3          +67.0          +65.0
    evt_ out                    +68.0          +52.5          +70.6          +69.5          +68.0          +52.5          +70.6          +69.5
    fill_ out                   +68.4          +48.2          +81.0          +78.2          +68.4          +48.2          +81.0          +78.2
    wb_ out                     +57.0          +34.6          +61.4          +60.7          +57.0          +34.6          +61.4          +60.7
    miss_ out                   +62.2          +43.7          +73.6          +73.1          +62.2          +43.7          +73.6          +73.1
    axil_ out                   +60.2          +66.4          +66.9          +65.3          +60.2          +66.4          +66.9          +65.3
    scan_ out                   +49.1          +54.4          +57.9          +56.5          +49.1          +54.4          +57.9          +56.5
    SRAM inputs                  -1.0           +0.2          +14.6          +12.1           -1.0           +0.2          +14.6          +12.1
    SRAM outputs               +203.2         +175.3         +175.7         +176.4         +203.2         +175.3         +175.7         +176.4
    forwarding loop             +30.3          +16.4          +24.0          +23.0          +30.3          +16.4          +24.0          +23.0
    coalescer loop              +27.9           +5.8          +18.3          +17.3          +27.9           +5.8          +18.3          +17.3
    clk to csr_clk              +52.0          +32.3          +35.7          +36.9          +52.0          +32.3          +35.7          +36.9
    csr_clk to clk              +35.5          +21.6          +42.0          +38.2          +35.5          +21.6          +42.0          +38.2
    scan shift                  +13.4           +9.3          +13.1          +12.7          +13.4           +9.3          +13.1          +12.7
    other reg-to-reg            +33.3          +12.7          +17.5          +15.9          +33.3          +12.7          +17.5          +15.9

Every class meets both grades at sign-off. The worst at 1.2 GHz is other
reg-to-reg (+26.4 ps, ``u_response.m_bank[1]`` to ``output_entry``), the
figure of ``record-d6b-1200``. The request inputs, -13.3 ps after placement,
gain 33 ps from the late clock of their capture register. The tables' own
timer picks its port budgets' reference register afresh, so the port classes
at 1.125 GHz read up to 6.7 ps below sign-off's (+60.7 ps against +67.4 ps
for the request inputs).

On sign-off's parasitics at 1.2 GHz the forwarding loop keeps +34.7 ps and
the coalescer loop +36.2 ps, both above the 10 ps repair margin, with 16.5%
and 32.7% of their cells in LVT on the worst 100 end points (1.125 GHz
figures of the same netlist). The SRAM inputs keep +35.9 ps, more than the
lead of any macro clock: the clock tree stage left each gated group's
clocks between 22.1 ps after and 5.3 ps before the registers behind the
same gate (DR-16).

The final netlist has 4,363 hold buffers, over the aim of 3,000: 2,971 on
port inputs (most of them ``fill_data``), 1,063 reg-to-reg, 286 on SRAM
inputs and 43 on scan hops. Release 1.2 had 2,228. The hold margin of 13 ps
in every repair and the later clocks of the deep bank trees raise them; no
further attempt was made at this aim.

5 Sign-off
==========

Runs ``record-d6b-1125`` and ``record-d6b-1200`` are ``signoff run --only
size,bench,placement,slack,power,routing --record`` on the final database of
``base-d6``, one configuration each, with sign-off's own extraction. Each
passed its six checks and wrote its figures to ``runs/signoff.csv``::

    kagu_rau       setup_slack_ns=0.067387 hold_slack_ns=0.012062 power_mw=228.7  wire_length_um=1.3279e+06
    kagu_rau_1200  setup_slack_ns=0.026351 hold_slack_ns=0.012062 power_mw=243.39 wire_length_um=1.3279e+06

The worst setup and hold slack of each mode and corner is listed below, in
ps. Hold and ``shift`` do not depend on the grade.

=========  ======  ======================  ======================  ==============================
Mode       Corner  Setup at 1.125 GHz      Setup at 1.2 GHz        Hold (both grades)
=========  ======  ======================  ======================  ==============================
``func``   SS      +67.4                   +26.4                   +37.8
``func``   TT      +182.9                  +152.3                  +21.4
``func``   FF      +235.2                  +201.6                  +12.1 (event queue data)
``shift``  SS      +519.0                  +519.0                  +37.8
``shift``  FF      +670.8                  +670.8                  +12.1
=========  ======  ======================  ======================  ==============================

The worst setup path at 1.125 GHz runs from ``req_data[0]`` to
``u_ingress.a_request[0]``, at 1.2 GHz from ``u_response.m_bank[1]`` to
``u_response.output_entry[53]``.

The whole sign-off of both configurations is the release run
``signoff-release-5`` (section 5.1).

5.1 Release run
---------------

The release run ``signoff-release-5`` is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of ``4e02867`` with an empty
build folder and home. It built the base from the RTL to the same final DEF
as ``base-d6`` (SHA-256 ``ecab1506...``) and ran both configurations side
by side with the own checks. Every own check passed: feed points, the route
check at both grades (0 pending), the spare check, equivalence of the routed
and the recovered netlist, scan shift (16 chains, 17,628 flops), the reset
check, the SRAM clock gates, the abstract check, the implementation report,
the view check at both grades and the 18 database cases.

Sign-off failed one item at both grades::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
                 req_data[107], req_data[137], req_data[159], req_data[86]

The routed repair, which now times the request paths on the routed tree,
rebuilt the logic behind these four inputs and took their port buffers into
it. The flow puts a buffer back on such a port after the clock tree stage
only. The fix is the same step after the routed repair; it was not run
again, and the item is listed in ``tb/pending``. Release 2.0 is therefore
not signed off.

The other checks read when this record was written passed at both grades:
lock, design, size, structure, placement, bench, grid, coverage, crossings,
equiv, lvs, parasitics, slack, corners, rtl, macros, routing, power, ir,
gatesim, drc (126 of 630 windows, no marker beyond the stock rules) and
mutants. The static drop was 1.68% (VDD) and 1.35% (VSS) at 1.125 GHz, and
1.79% and 1.44% at 1.2 GHz, from the release run's IR reports. The checks
clocks, sdc, constrained, exceptions, goals and record had not ended when
this record was written; their verdicts are not known here.

6 Release 2.0 against release 1.2
=================================

The figures of release 1.2 come from its release run ``signoff-release-4``
(``runs/eco-1.rst``) and from ``classes-r12-1125``; those of 2.0 from the
runs named.

============================================  ==================  ==================  ==================
Figure                                        1.2 at 1.125 GHz    2.0 at 1.125 GHz    2.0 at 1.2 GHz
============================================  ==================  ==================  ==================
Worst setup, sign-off (func SS)               +21.1 ps            +67.4 ps            +26.4 ps
Worst hold, sign-off (func FF)                +9.7 ps             +12.1 ps            +12.1 ps
Setup at TT, FF (func)                        \-                  +182.9, +235.2 ps   +152.3, +201.6 ps
``clk`` skew at the registers, SS             42.3 ps             64.5 ps             the same tree
Total power at TT, workload (estimate)        226.66 mW           228.70 mW           243.39 mW
Macro power at TT (estimate)                  \-                  193.35 mW           205.75 mW
Hold buffers                                  2,228               4,363                the same
LVT cells, share of standard-cell area        4,464, 8.3%         6,655, 10.15%       the same
Wire length                                   1,176,813 um        1,327,885 um        the same
Placed cells (spares included, taps apart)    79,071              83,126              the same
IR drop VDD, VSS                              1.42%, 1.35%        1.68%, 1.35%                 1.79%, 1.44%     
============================================  ==================  ==================  ==================

The wiring grew by 12.8%: the pseudo-LRU region and the fixed pins of 1.2
pull the request and tag logic apart, and the tree adds 16 delay buffers on
the SRAM feeds. Total power rose by 2.0 mW at 1.125 GHz, within the 3% aim,
because the gated SRAM clocks stay behind their gates (DR-15).

7 What failed or was not checked
================================

- The ``clk`` skew aim of 30 ps at SS is missed after three attempts
  (section 3): 64.5 ps on the database of 2.0, 56.3 ps without the request
  ready register. The deep gated bank trees of banks 6 and 7 end late, and
  the tree builder does not balance gated against free branches.
- The records leave out the ``constrained`` and ``exceptions`` figures of
  ``kagu_rau_1200``: their audit ran for over 40 minutes in ``record-d6-1200``
  and was stopped, so ``runs/signoff.csv`` holds no ``timed_endpoints``,
  ``exceptions`` or ``max_delays_ns`` for that configuration, and those of
  ``kagu_rau`` are still release 1.1's.
- The flow's own timing with both corners loaded read +1.3 ps at SS on
  ``base-d4`` where the single-corner sessions read -4.4 ps, and +37.0 ps
  on ``base-d6`` where they read +29.2 ps; only the single-corner figures
  are used to judge a layout.
- ``base-a`` and ``base-c`` were run before the pins were fixed, so their
  clock figures are of another pin placement.
- The run folders of ``base-a``, ``base-c``, ``func-20`` and ``mutants-20``
  were not kept.
