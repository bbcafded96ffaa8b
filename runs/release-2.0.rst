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
the three attempts at the new base, the changes that the first release
runs called for and the attempts at the hold-buffer aim (section 3.1), the
closure by class and stage, and the figures of 2.0 against 1.2. The
database of release 2.0 is that of run ``base-d8``.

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
                                   database of the first release run
``record-d6b-1125``,     8736217   ``--record`` runs with ``--only`` six checks on ``base-d6``, one
``record-d6b-1200``                for each configuration
``views-d6``             8736217   ``make views view-check sram-clock-gates abstract-check`` on
                                   ``base-d6``
``skew-d6``              8736217   ``clk`` register arrivals at SS on the final database of
                                   ``base-d6`` with the flow's parasitics
``stages-d6``            8736217   ``make timing-stages`` on ``base-d6`` with the parasitics of
                                   ``record-2.0-1125``
``signoff-release-5``    4e02867   ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
``ci-2.0``               8736217   ``.ci/run`` on a clean checkout with an empty home
``base-d7``              65dbbe0   a buffer put back behind each input port that the routed repair
                                   left without one (section 3.1)
``signoff-release-6``    65dbbe0   ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
                                   (section 5.1)
``hold-a``               65dbbe0+  the delay cells HB1xp67 to HB4xp67 free for hold repair
``hold-a-1200``          65dbbe0+  ``signoff run signoff/kagu_rau_1200.toml --only slack,electrical``
                                   on ``hold-a``
``hold-b``               4a0217b   and 6 ps more hold uncertainty at the event-queue macros' clock
                                   pins in the flow
``hold-b-1200``          65dbbe0+  ``--only slack`` on ``hold-b`` as built in a work copy with the
                                   changes of 4a0217b (the same final DEF, SHA-256 ``d5b9a13a...``)
``hold-c``               7552c8f+  as ``hold-b``, with HB1xp67 barred again
``record-d7b-1125``,     4a0217b   ``--record`` runs with ``--only`` eight checks on ``hold-b``
``record-d7b-1200``                (section 5)
``base-d8``              1dc672a   the request ready register behind one delay buffer: the database
                                   of release 2.0
``slack-d8-1200``        65dbbe0+  ``signoff run signoff/kagu_rau_1200.toml --only clocks,slack`` on
                                   ``base-d8`` as built in a work copy with the changes of 1dc672a
                                   (the same final DEF, SHA-256 ``c360d507...``); slack passed, the
                                   clocks check was stopped unfinished to leave the memory to the
                                   release run
``record-d8-1125``,      1dc672a   ``--record`` runs with ``--only`` six checks on ``base-d8``
``record-d8-1200``
``views-d8``             1dc672a   ``make views view-check sram-clock-gates abstract-check`` on
                                   ``base-d8``, the abstract against that of release 1.2 rebuilt
                                   from ``1889cf2`` (``make views``)
``stages-d8``            1dc672a   ``make timing-stages`` on ``base-d8`` with the parasitics of
                                   ``slack-d8-1200``
``impl-d8``              1dc672a   ``make implementation-report`` on ``base-d8``
``ci-2.1``               1dc672a   ``.ci/run`` on a clean checkout with an empty home
``ci-2.2``               f90e859   the same on the documents of release 2.0: passed in 15 minutes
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
``base-d6``  and the pins of 1.2, budgets read afresh        +37.0, +13.2  64.5        base of section 3.1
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

3.1 Port buffers, hold buffers and the request ready clock
----------------------------------------------------------

The release run ``signoff-release-5`` found four request inputs without a
buffer behind the port (section 5.1). The route stage now puts a buffer
back behind each such input after the routed repair, as the clock tree
stage does, legalises the new buffers with every other cell locked, and
routes the changed nets again (``flow/port_buffers.tcl``). On ``base-d7`` it
mended the same four inputs (``req_data[86]``, ``[107]``, ``[137]``,
``[159]``); the router's check stayed clean and the flow's slack at the
end of the stage was unchanged (+37.0 ps setup at SS, +13.2 ps hold at
FF). On ``base-d8`` it mended one input. Sign-off found no input without a
buffer on ``base-d7`` (``signoff-release-6``) and on ``base-d8``
(``signoff-release-7``).

The aim of at most 3,000 hold buffers was then tried twice more. The hold
repair fills each gap with the cell that it takes first, and the platform's
list of barred cells (every ``*xp*`` cell) also bars the delay cells
HB1xp67 to HB4xp67, so ``base-d6`` and ``base-d7`` strung BUFx2 and BUFx4
(4,363 buffers, 2,971 of them on port inputs). The runs are listed below,
with setup and hold from sign-off's slack check at 1.2 GHz.

===========  ===================================================  =============  ==============  =====================================
Run          Hold repair                                          Hold buffers   Setup, hold     Note
                                                                                 (ps)
===========  ===================================================  =============  ==============  =====================================
``base-d7``  BUFx2 and BUFx4, the delay cells barred               4,363          +27.0, +12.0    from ``signoff-release-6``
``hold-a``   the delay cells free                                 2,961          +25.9, +7.7     five event-queue macro inputs
                                                                                                 at +7.7 to +8.6 ps
``hold-b``   and 6 ps more hold uncertainty at the event-queue    3,044          +29.0, +11.7
             macros' clock pins in the flow
``hold-c``   as ``hold-b``, with HB1xp67 barred                   3,486 after    not timed       the recovery stage stopped: -143.5
                                                                  routing                        ps of setup on its new wires
``base-d8``  as ``hold-b``; the request ready register behind     3,229          +30.8, +13.2    the database of release 2.0
             one delay buffer
===========  ===================================================  =============  ==============  =====================================

With the delay cells free (``hold-a``) the count fell by a third, 2,116 of
the buffers being HB1xp67, but hold at sign-off fell to +7.7 ps on the
inputs of the event-queue macros. Their clock pins arrive 5.9 ps later on
sign-off's parasitics than on the flow's (275.5 ps against 269.6 ps at FF
for ``u_event_queue.g_half[1].u_high.u_macro``, each feed net carrying two
macro clock pins), a gap that the strings of BUFx2 had covered by
overshoot. ``hold-b`` therefore repairs hold into those macros against 14
ps of uncertainty in place of 8, in the flow's constraints only; sign-off
read +11.7 ps. Barring HB1xp67 as well (``hold-c``) made the repair close
the small gaps with BUFx2 again (1,214 of them), so the count rose, and its
recovery stage failed. The count moves by some 6% between runs that differ
elsewhere: ``base-d8``, which changes only the request ready register's
clock, has 3,229. The aim stays missed after three attempts; its best
figure with both hold aims kept is 3,044 (``hold-b``).

The release run ``signoff-release-6`` also found the request ready register
45.1 ps after the mean arrival of the port registers at SS, over sign-off's
port skew limit of 41.7 ps (5% of the period at 1.2 GHz). Its two delay
buffers had put it there, and the register drives the ``req_ready`` port.
``base-d8`` keeps one delay buffer. The worst setup at 1.2 GHz is then
+30.8 ps, on a tag macro's output (``slack-d8-1200``), and the request
inputs keep +33.2 ps on sign-off's parasitics (``stages-d8``). Sign-off's
clocks check finds the register 16.1 ps after the mean at SS, the farthest
of the 2,476 ``clk`` port registers and within the limit at both grades
(``signoff-release-7``).

4 Closure by class and stage
============================

Run ``stages-d8`` is ``make timing-stages TIMING_SPEF_DIR=...`` with the
parasitics folder of ``slack-d8-1200`` on ``base-d8``. It times the placed
and clock-tree databases on parasitics estimated from placement (ideal
clocks at placement), the final database on the flow's SPEF, and the final
netlist on sign-off's SPEF, each grade in its own sessions, and gives the
worst slack of each class in ps::

    Setup at SS, func, worst slack by class (ps)
    Class                  place 1200      tree 1200     route 1200  sign-off 1200     place 1125      tree 1125     route 1125  sign-off 1125
    req_ in                     -10.4           -3.3          +30.2          +33.2          +20.1          +27.3          +60.7          +63.8
    rsp_ in                     +11.8          +48.4          +31.9          +33.9          +42.3          +78.9          +62.5          +64.5
    evt_ in                     +42.8          +44.5          +33.0          +37.0          +73.4          +75.1          +63.5          +67.6
    fill_ in                    +47.9          +49.7          +30.8          +36.0          +75.6          +77.5          +58.5          +63.8
    wb_ in                     +240.9         +151.8          +92.4         +101.7         +268.6         +179.5         +120.1         +129.4
    miss_ in                   +213.0         +163.4          +97.2         +105.6         +240.8         +191.2         +124.9         +133.4
    axil_ in                   +547.7         +521.1         +501.3         +504.9         +614.4         +587.8         +568.0         +571.6
    scan_ in                   +388.6         +223.1         +230.8         +242.1         +432.9         +267.3         +275.0         +286.3
    reset in                   +403.9         +429.1         +472.0         +482.7         +459.4         +484.6         +527.6         +538.3
    req_ out                   +261.9         +189.2         +206.0         +213.1         +295.3         +222.6         +239.4         +246.5
    rsp_ out                   +107.2          +89.4          +92.6          +98.2         +140.6         +122.7         +126.0         +131.6
    evt_ out                    +72.6          +45.8          +73.3          +75.0         +106.0          +79.2         +106.6         +108.3
    fill_ out                  +144.2         +132.1         +134.5         +139.4         +172.0         +159.8         +162.3         +167.1
    wb_ out                     +79.3          +38.7          +67.8          +69.7         +107.1          +66.5          +95.6          +97.5
    miss_ out                  +114.3         +102.2          +94.5         +102.6         +142.1         +130.0         +122.3         +130.3
    axil_ out                  +704.0         +695.4         +700.3         +706.4         +770.7         +762.1         +767.0         +773.1
    scan_ out                  +192.0         +211.1         +211.8         +226.1         +236.3         +255.4         +256.0         +270.3
    SRAM inputs                 +33.8          +50.4          +31.4          +37.9          +89.3         +106.0          +86.9          +93.4
    SRAM outputs                +37.6          +44.8          +30.7          +30.9          +93.2         +100.3          +86.3          +86.4
    forwarding loop             +44.6          +67.7          +31.8          +39.5         +100.2         +123.2          +87.3          +95.0
    coalescer loop              +29.6          +44.0          +29.9          +38.2          +85.2          +99.5          +85.5          +93.8
    clk to csr_clk             +289.7         +230.4         +164.6         +167.6         +345.2         +286.0         +220.1         +223.1
    csr_clk to clk             +121.7         +114.6          +41.0          +55.9         +177.2         +170.2          +96.5         +111.4
    scan shift                 +251.2         +319.1         +324.8         +335.0         +306.8         +374.6         +380.4         +390.6
    other reg-to-reg             +5.1          +40.4          +30.2          +34.4          +60.6          +96.0          +85.8          +89.9

    Hold at FF, func, worst slack by class (ps)
    Class                  place 1200      tree 1200     route 1200  sign-off 1200     place 1125      tree 1125     route 1125  sign-off 1125
    req_ in                     +26.0           +3.2          +27.1          +25.1          +26.0           +3.2          +27.1          +25.1
    rsp_ in                    +107.5          +20.1          +40.0          +37.0         +107.5          +20.1          +40.0          +37.0
    evt_ in                     +62.0          +19.9          +34.1          +29.5          +62.0          +19.9          +34.1          +29.5
    fill_ in                    +21.1           +5.0          +28.3          +26.2          +21.1           +5.0          +28.3          +26.2
    wb_ in                      +38.2          +19.6          +45.0          +41.2          +38.2          +19.6          +45.0          +41.2
    miss_ in                    +50.6          +16.3          +44.8          +41.7          +50.6          +16.3          +44.8          +41.7
    axil_ in                    +28.5          +12.4          +13.8          +13.2          +28.5          +12.4          +13.8          +13.2
    scan_ in                    +11.8           +6.8          +21.1          +20.0          +11.8           +6.8          +21.1          +20.0
    req_ out                    +76.7          +83.9         +101.6          +99.2          +76.7          +83.9         +101.6          +99.2
    rsp_ out                    +61.8          +50.4          +60.2          +58.9          +61.8          +50.4          +60.2          +58.9
    evt_ out                    +74.8          +56.7          +68.0          +66.9          +74.8          +56.7          +68.0          +66.9
    fill_ out                   +91.2          +68.4          +94.2          +92.0          +91.2          +68.4          +94.2          +92.0
    wb_ out                     +64.0          +48.4          +67.3          +66.8          +64.0          +48.4          +67.3          +66.8
    miss_ out                   +77.8          +53.0          +74.1          +72.7          +77.8          +53.0          +74.1          +72.7
    axil_ out                   +63.9          +64.5          +68.3          +67.4          +63.9          +64.5          +68.3          +67.4
    scan_ out                   +49.1          +62.4          +58.2          +57.3          +49.1          +62.4          +58.2          +57.3
    SRAM inputs                  -1.5          +17.3          +17.0          +15.8           -1.5          +17.3          +17.0          +15.8
    SRAM outputs               +203.0         +171.3         +170.6         +170.7         +203.0         +171.3         +170.6         +170.7
    forwarding loop             +29.4          +19.4          +21.3          +20.5          +29.4          +19.4          +21.3          +20.5
    coalescer loop              +28.7           +9.3          +16.8          +15.4          +28.7           +9.3          +16.8          +15.4
    clk to csr_clk              +39.1          +29.5          +25.5          +24.9          +39.1          +29.5          +25.5          +24.9
    csr_clk to clk              +49.1          +34.2          +54.3          +49.7          +49.1          +34.2          +54.3          +49.7
    scan shift                  +13.9           +7.6          +13.8          +13.2          +13.9           +7.6          +13.8          +13.2
    other reg-to-reg            +35.5          +14.0          +31.1          +30.7          +35.5          +14.0          +31.1          +30.7

Every class meets both grades at sign-off. The worst at 1.2 GHz is the
SRAM outputs class (+30.9 ps, a tag macro's output into
``g_bank[2].u_bank.h_key``), where sign-off's slack check read +30.8 ps
(``slack-d8-1200``). The request inputs, -10.4 ps after placement and -3.3
ps after the tree, end at +33.2 ps. The tables' own timer picks its port
budgets' reference register afresh, so the port classes read a few ps off
sign-off's; only sign-off's figures judge the layout.

On sign-off's parasitics at 1.2 GHz the forwarding loop keeps +39.5 ps and
the coalescer loop +38.2 ps, both above the 10 ps repair margin, with 16.7%
and 20.4% of their distinct cells in LVT on the worst 100 end points
(1.125 GHz figures of the same netlist). The SRAM inputs keep +37.9 ps,
more than the lead of any macro clock over the registers behind the same
gate (DR-16).

The final netlist has 3,229 hold buffers, over the aim of 3,000: 2,216 on
port inputs (most of them ``fill_data``), 831 reg-to-reg, 156 on SRAM
inputs and 26 on scan hops (``stages-d8``, hold buffers by cause).
Release 1.2 had 2,228 and ``base-d6`` 4,363; section 3.1 gives the three
attempts.

5 Sign-off
==========

Runs ``record-d7b-1125`` and ``record-d7b-1200`` are ``signoff run --only
size,bench,placement,slack,power,routing,constrained,exceptions --record``
on the final database of ``hold-b``, one configuration each. Each passed
its eight checks, and they wrote the timed end points, exceptions and max
delays of both configurations (78,236 end points, 10 exceptions over 8 end
points). Runs ``record-d8-1125`` and ``record-d8-1200`` are the same
without ``constrained`` and ``exceptions`` on ``base-d8``. Each passed its
six checks and wrote its figures to ``runs/signoff.csv``::

    kagu_rau       setup_slack_ns=0.065031 hold_slack_ns=0.012989 power_mw=227.98 wire_length_um=1.3773e+06
    kagu_rau_1200  setup_slack_ns=0.030848 hold_slack_ns=0.012989 power_mw=242.63 wire_length_um=1.3773e+06

The worst setup and hold slack of each mode and corner is listed below, in
ps, from the timing reports of ``record-d8-1125`` and ``record-d8-1200``.
Hold and ``shift`` do not depend on the grade.

=========  ======  ======================  ======================  ==============================
Mode       Corner  Setup at 1.125 GHz      Setup at 1.2 GHz        Hold (both grades)
=========  ======  ======================  ======================  ==============================
``func``   SS      +65.0                   +30.8                   +36.4
``func``   TT      +184.2                  +153.7                  +21.8
``func``   FF      +243.0                  +215.3                  +13.0 (register port input)
``shift``  SS      +482.7                  +482.7                  +36.4
``shift``  TT      +604.1                  +604.1                  +21.8
``shift``  FF      +670.3                  +670.3                  +13.0
=========  ======  ======================  ======================  ==============================

The worst setup path at 1.125 GHz runs from ``fill_data[416]`` to
``u_miss.fill_entry_data[416]``, at 1.2 GHz from the tag macro
``u_tag.g_way[3].u_tag.u_macro`` to ``g_bank[2].u_bank.h_key[1]``. The
worst hold path at FF runs from ``axil_wdata[25]`` to
``u_axil.req_wdata[25]``; the event-queue macro inputs, the worst on
``base-d6``, keep more. The worst setup in ``shift`` is the reset bound
from ``rst_n``.

The whole sign-off of both configurations is the release run (section
5.1).

5.1 Release runs
----------------

Each release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout, beside nothing but the lock, with an empty build folder and home.

``signoff-release-5`` (``4e02867``) built the base from the RTL to the
final DEF of ``base-d6`` (SHA-256 ``ecab1506...``). Every own check passed.
Sign-off failed at both grades on four request inputs with no buffer
behind the port (``req_data[86]``, ``[107]``, ``[137]``, ``[159]``): the
routed repair had rebuilt the logic behind them. Its clocks, sdc,
constrained, exceptions, goals and record checks had not ended when the
run was left.

``signoff-release-6`` (``65dbbe0``) built the final DEF of ``base-d7``
(SHA-256 ``f74bc589...``), with the port buffers put back. Every own check
passed. Two record runs and a CI run on the same machine then took the
memory (47 GB and the swap), and the system stopped the sign-off process
of ``kagu_rau`` after its crossings check; that configuration has no
verdict from this run. ``kagu_rau_1200`` ran to its end: SIGNOFF FAIL on
three checks, with the other 26 passing (drc, lvs, ir, gatesim, mutants,
sdc, constrained and exceptions among them)::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
                 kagu_rau*:electrical:port_buffers: remove the row
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.045107 ns (at most 0.041667),
                 u_ingress.req_ready$_DFF_P_/CLK at 0.3736, mean 0.3285;
                 1 of 2481 port registers over
    FAIL  record       13 of 14 items passed
            fail listed: 4 figures are not in runs/signoff.csv (--record
                 writes them): excepted_endpoints, exceptions,
                 max_delays_ns, timed_endpoints

The first shows the port buffers mended, and the row was removed. The
second comes from the two delay buffers on the request ready register's
clock (section 3.1), the third from the records' gap (``record-d7b-1200``
filled it). The run's setup slack was +27.0 ps and its hold slack +12.0
ps.

``signoff-release-7`` (``961a9e0``) built the final DEF of ``base-d8``
(SHA-256 ``c360d507...``) and gave SIGNOFF PASS for both configurations,
29 checks each passed and five not applicable (frozen, antenna, rebuilt,
levels, faults), under the release bars. Every own check passed: feed
points, the route check at both grades (0 pending), the spare check,
equivalence of the routed and the recovered netlist with the RTL, scan
shift (16 chains, 17,628 flops), the reset check, the SRAM clock gates, the
abstract check, the implementation report, the view check at both grades
and the 18 database cases. The run took 79 minutes, most of it in the
timing audits of the clocks, sdc, constrained and exceptions checks. An
excerpt of its sign-off log::

    signoff 1.6d: kagu_rau (block, asap7)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kagu_rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff 1.6d: kagu_rau_1200 (block, asap7)
    SIGNOFF PASS kagu_rau_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures, from the two ``report.json`` files:

=====================================  ============================  ============================
Figure                                 ``kagu_rau``                  ``kagu_rau_1200``
=====================================  ============================  ============================
Worst setup, hold (func)               +65.0 ps, +13.0 ps            +30.8 ps, +13.0 ps
Port skew, ``clk`` at SS (limit)       16.1 ps (44.4 ps)             16.1 ps (41.7 ps)
Clock slew at register pins, TT        44.6 ps (60 ps)               the same
Power at TT, workload (estimate)       227.98 mW                     242.63 mW
IR drop VDD, VSS (limit 3%)            1.92%, 1.35%                  2.04%, 1.44%
DRC                                    0 markers beyond the 15       the same
                                       stock rules, 126 of 630
                                       windows
Mutants caught, all and control        27 of 30, 19 of 20            the same
Equivalence                            899 outputs, 17,637           the same
                                       registers
=====================================  ============================  ============================

The worst VDD drop lies at a buffer on the south edge (52.3, 5.1 um), the
worst VSS drop at an event-queue macro (87.2, 189.8 um).

6 Release 2.0 against release 1.2
=================================

The figures of release 1.2 come from its release run ``signoff-release-4``
(``runs/eco-1.rst``) and from ``classes-r12-1125``; those of 2.0 from the
runs named: sign-off slack and power from ``record-d8-1125`` and
``record-d8-1200``, skew, Vt mix and cells from ``impl-d8``, hold buffers
from ``stages-d8``, IR drop from ``signoff-release-7``.

============================================  ==================  ==================  ==================
Figure                                        1.2 at 1.125 GHz    2.0 at 1.125 GHz    2.0 at 1.2 GHz
============================================  ==================  ==================  ==================
Worst setup, sign-off (func SS)               +21.1 ps            +65.0 ps            +30.8 ps
Worst hold, sign-off (func FF)                +9.7 ps             +13.0 ps            +13.0 ps
Setup at TT, FF (func)                        \-                  +184.2, +243.0 ps   +153.7, +215.3 ps
``clk`` skew at the registers, SS             42.3 ps             43.5 ps             the same tree
Total power at TT, workload (estimate)        226.66 mW           227.98 mW           242.63 mW
Hold buffers                                  2,228               3,229               the same
LVT cells, share of standard-cell area        4,464, 8.3%         5,970, 10.42%       the same
Wire length                                   1,176,813 um        1,377,270 um        the same
Placed cells (spares included, taps apart)    79,071              82,023              the same
IR drop VDD, VSS                              1.42%, 1.35%        1.92%, 1.35%        2.04%, 1.44%
============================================  ==================  ==================  ==================

The wiring grew by 17%: the pseudo-LRU region and the fixed pins of 1.2
pull the request and tag logic apart, the tree adds delay buffers on the
SRAM feeds, and the delay cells of hold repair are placed where their
gaps are. Total power rose by 1.3 mW at 1.125 GHz, within the 3% aim,
because the gated SRAM clocks stay behind their gates (DR-15).

7 What failed or was not checked
================================

- The ``clk`` skew aim of 30 ps at SS is missed after three attempts
  (section 3): 43.5 ps on the database of 2.0. The gated bank trees end
  late, and the tree builder does not balance gated against free branches.
- The hold-buffer aim of 3,000 is missed after three attempts (section
  3.1): 3,229 on the database of 2.0, 3,044 at best with both hold aims
  kept. ``hold-c`` stopped in its recovery stage and was not timed by
  sign-off.
- ``signoff-release-6`` has no verdict for ``kagu_rau``: the system stopped
  its sign-off process when other runs took the memory.
- The constrained and exceptions figures in ``runs/signoff.csv`` come from
  ``record-d7b-1125`` and ``record-d7b-1200`` on the layout of ``hold-b``;
  ``base-d8`` differs from it in the request ready register's clock and the
  hold buffers, not in its end points or constraints.
- The flow's own timing with both corners loaded read +1.3 ps at SS on
  ``base-d4`` where the single-corner sessions read -4.4 ps, and +37.0 ps
  on ``base-d6`` where they read +29.2 ps; only the single-corner figures
  are used to judge a layout.
- ``base-a`` and ``base-c`` were run before the pins were fixed, so their
  clock figures are of another pin placement.
- The run folders of ``base-a``, ``base-c``, ``func-20``, ``mutants-20``
  and of the runs on ``base-d6`` were not kept.
