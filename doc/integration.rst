====================
Kagu-RAU Integration
====================

Kagu-RAU (block ``kagu_rau``) is placed four times on the NIC top, once per
800G port. Each instance is a flat hard block in ASAP7 without SLVT, with 41
SRAM macros, two synchronous clocks (``clk`` at 1.125 GHz and ``csr_clk`` at
half that rate), two active-low resets and 16 scan chains. The ports and
their behaviour are specified in Kagu-RAU Interface.

This datasheet describes release 1.1, and in section 9 the metal-only ECO
of release 1.2 on its database, which changes wires only and leaves the
figures of sections 1 to 8 as they are except where section 9 says. The
figures of sections 1 to 8 come from the release run
``signoff-release-2``, which built the block from a clean checkout, and from
the project's own reports on that run's final database. The release run
``signoff-release-3`` on the release commit built the same final DEF from a
clean checkout and signed it off (SIGNOFF PASS, every project check
passing). Figures that rest on the
typical-only SRAM views or on the specification's macro power are
estimates.

---------------------
1 Outline and layers
---------------------

1.1 Outline
===========

The outline is a rectangle of 292.356 x 208.980 um (61,096 um2), 1.4:1 wide.
The core lies inside a margin of 2.16 um and measures 288.036 x 204.660 um
(58,949 um2). Standard cells and macros fill 66.2% of the core (run
``signoff-release-2``).

1.2 Pins
========

All 1,779 signal pins stand on the west, east and north edges, and the south
edge has none. The pins of each interface are listed below. Positions are y
along the west and east edges and x along the north edge, from the die
origin (run ``route-15``, unchanged in release 1.1, counted from the routed DEF by
``scripts/pin_summary``).

===================  =====  ====  ==========  ========================
Interface            Edge   Pins  Layers      Range along the edge (um)
===================  =====  ====  ==========  ========================
Request              west    258  M4, M6      5.196 to 208.140
Response             west    130  M4, M6      0.780 to 206.992
Event                west    130  M4, M6      1.068 to 206.736
Fill                 east    518  M4, M6      58.956 to 202.188
Writeback            east    554  M4, M6      50.960 to 207.504
Miss                 east     46  M4, M6      95.820 to 170.768
AXI4-Lite            north   106  M5, M7      0.780 to 70.288
Clocks and resets    north     4  M5, M7      131.600 to 157.968
Scan                 north    33  M5, M7      6.732 to 290.028
===================  =====  ====  ==========  ========================

The west edge holds 518 pins, the east edge 1,118 and the north edge 143.
The three west links share the whole edge. The east links start at
y = 50.960 um, above the replay buffer in the south-east corner, whose top
edge lies at y = 48.96 um. On the north edge ``csr_clk`` (M7) stands at
x = 131.600 um, ``csr_rst_n`` and ``rst_n`` (M5) at 131.628 and 131.724 um,
``clk`` (M7) at 157.968 um and ``scan_en`` (M7) at 6.928 um.

1.3 Monitor keep-out
====================

The keep-out of the chip's process-and-voltage monitor is 25 x 25 um,
centred at 0.35 of the width and 0.55 of the height (x 102.325, y 114.939
um). It is made of the blockages listed below (run ``route-15``, unchanged
in release 1.1).

=====================  ==================  ==========================================
Blockage               Layers              Box (um)
=====================  ==================  ==========================================
Placement              cells               x 89.825 to 114.825, y 102.439 to 127.439
Routing obstruction    M1, M2, M3, M4      x 89.825 to 114.825, y 102.439 to 127.439
=====================  ==================  ==========================================

Rows that touch the keep-out stop 0.5 um short of its sides, so it holds no
cell, tap or filler. The routed database has no M1 to M4 shape inside it,
while M5 to M7 signal wires and the M5 to M9 supply straps pass over it. The
routing obstructions stand in the flow's databases up to detailed routing,
and the final DEF keeps only the placement blockage.

The abstract leaves the keep-out open on M1 to M4, so the top can place the
monitor there, and obstructs M5 to M9 over it, which the block's signals and
straps use. No port of the block reaches the keep-out, and the monitor's own
connections must leave it on M1 to M4 or be agreed with the block team.

1.4 Layers
==========

The block uses every layer from M1 to M9, as listed below with the routed
wire length of each layer (run ``signoff-release-2``). The clock trees route on
M4 and above.

=====  ==================================================================  =========
Layer  Use in the block                                                    Wire (um)
=====  ==================================================================  =========
M1     Cell pins, VDD and VSS rails of 0.018 um on every row               0
       (0.54 um pitch)
M2     Rails as on M1, lowest signal layer                                 110,675
M3     Signals                                                             206,039
M4     Signals, lowest clock layer, SRAM pins, west and east pins          225,581
M5     Signals, 0.12 um straps (a VDD and VSS pair every 5.4 um),          227,408
       SRAM straps every 2.7 um, north pins
M6     Signals, 0.288 um straps (a pair every 5.4 um), west and            296,234
       east pins
M7     Highest signal layer, 0.544 um straps (a pair every 10.8 um),       109,587
       north pins
M8     Supply only, 51 horizontal straps of 1.9 um, rails                  0
       alternating every 4 um
M9     Supply only, 72 vertical straps of 1.9 um, 36 per rail,             0
       which are the VDD and VSS pins
=====  ==================================================================  =========

The abstract is written with bloated obstructions on the occupied layers.
Every layer on which the block has a shape, M1 to M9 and the LVT and RVT
implant layers, is obstructed over the whole outline, apart from the access
to the signal pins (each pin cut out by one pitch of its layer) and the
monitor keep-out on M1 to M4. The top therefore routes nothing over the block. Its
signals reach the edge pins from outside the outline, and its supply meets
the M9 straps at the bump sites. The 2.1 um gaps between the M8 and M9 straps
are not offered to the top.

---------
2 Supply
---------

2.1 Bump sites and straps
=========================

Each rail is fed from the NIC's bumps over the block, on a 40 um array per
rail. The M8 and M9 mesh has 1.9 um straps of both rails 4 um apart, VSS
centred at 4 + 8k um and VDD at 8k um from the die origin, so a strap of the
right rail on each layer runs through every bump site. The bump sites are
listed below (``signoff/kagu_rau_bumps.toml``, generated from the routed
DEF).

=====  ===================================  =====  ===========
Rail   Sites (um from the die origin)       Sites  Feed points
=====  ===================================  =====  ===========
VDD    x = 40 + 40i, y = 40 + 40j           35     168
       (x 40 to 280, y 40 to 200)
VSS    x = 20 + 40i, y = 20 + 40j           35     175
       (x 20 to 260, y 20 to 180)
=====  ===================================  =====  ===========

Sign-off takes each bump as points 4 um apart along the M9 strap under the
centre of its 16 um pad, five per site. The seven VDD sites at y = 200 um
have four, because the fifth point lies within 2 um of the die edge. The top
must place every instance with its origin on the 40 um bump array and
unrotated, so that each bump lands on a strap of its own rail.

2.2 Current and drop
====================

Sign-off measured 226.7 mW at the typical corner (0.70 V) on the sustained
workload of the testbench (run ``signoff-release-2``, estimate). Of this,
33.3 mW is in the standard cells and 193.3 mW is booked on the macros. The
macro figure counts the power of their Liberty views (78.1 mW) and the
specification's estimate for them (115.2 mW) together, so the total is
pessimistic. The supply current is 325 mA per rail, or 9.3 mA per bump site
on average over the 35 sites of each rail. The static drop is listed below
(run ``signoff-release-2``).

=====  ================  ===============  ====================================================
Rail   Drop              Limit            Worst point (um)
=====  ================  ===============  ====================================================
VDD    1.42% (9.95 mV)   3% (21 mV)       (52.461, 7.29), a logic cell in the channel of
                                          bank 4 at the south edge
VSS    1.35% (9.44 mV)   3% (21 mV)       (87.158, 189.792), an event-queue macro
=====  ================  ===============  ====================================================

The drop is counted from ideal sources at the bump sites to every cell. The
block is signed off as one level, so the specification gives it the whole
3%. On the NIC the drop of the top, from the package to each bump site, adds
to the block's own. The top must therefore either land its bumps directly on
these sites, with no grid of its own in series, or share the 3% out in the
NIC's limits. A share counts from the bump. At the present grid the block
needs at least 1.42% on VDD and 1.35% on VSS, which leaves at most 1.58% and
1.65% for the path to the bump sites, and the block is then signed off again
against its share.

---------
3 Clocks
---------

3.1 Generation and delivery
===========================

``csr_clk`` is ``clk`` divided by two outside the block, with every rising
edge of ``csr_clk`` at a rising edge of ``clk`` and a duty cycle of 50%. The
block times every path between the two domains, with no synchronizer, and
was signed off with both clocks ideal and aligned at their pins. The top
must divide ``clk`` by a flip-flop on its own ``clk`` tree and deliver both
pins from that tree with matched latency. The crossing paths are inside the
block and do not appear in the Liberty model. Their worst slack limits the
skew between the pins to the window below (run ``signoff-release-2``, the worst
hold slack at FF of the crossing paths, each end point by its worst path).

=========================================  ==========  =============================================
``csr_clk`` at its pin against ``clk``     Limit (ps)  Binding path (FF, hold)
=========================================  ==========  =============================================
Later by at most                           36.2        ``u_csr.ack_rdata`` to ``u_axil.axil_rdata``
Earlier by at most                         45.9        ``u_axil.req_wdata`` to ``u_csr.window_limit``
=========================================  ==========  =============================================

The window already holds the block's 8 ps hold uncertainty, and the top's
own uncertainty between the pins must fit inside it. The top must keep the
window by construction and check it with flat timing (netlist and SPEF of
the block). In the ``shift`` mode the top must drive both pins from the
same 100 MHz scan clock, in phase.

3.2 Insertion delay and skew
============================

The clock trees start at the pins on the north edge. The ``clk`` tree serves
17,560 registers (28 spare flip-flops among them), 45 SRAM clock pins and
22 clock gates, and the ``csr_clk`` tree 95 registers. Their insertion
delays and skews are listed below. The mean arrival is the sign-off figure,
midway between the early and late arrivals (run ``signoff-release-2``,
clocks check). The late arrivals and the skews are from the implementation
report of the same database.

=======================================================  ========================  ========================
Figure (ps)                                              ``clk``                   ``csr_clk``
=======================================================  ========================  ========================
Mean arrival at the registers, SS / TT / FF              319.5 / 233.8 / 186.5     323.2 / 240.0 / 193.4
Late arrival at the registers, SS (min / mean / max)     326.3 / 343.2 / 368.5     344.1 / 346.1 / 347.7
Late arrival at the registers, FF (min / mean / max)     184.3 / 198.6 / 214.0     204.8 / 205.9 / 207.2
Skew at the registers, SS / FF                           42.3 / 29.7               3.6 / 2.4
Port registers from the mean, SS (limit)                 18.8 (44.4)               1.6 (88.9)
=======================================================  ========================  ========================

The worst clock slew at a register is 43.2 ps at the typical corner, against
a limit of 60 ps.

3.3 Balancing at the top
========================

The port budgets of section 6 count from the mean arrival of the clock at
the block's registers, not from the clock pin. They assume an ideal clock at
the pin plus the block's own insertion delay. The top must therefore clock
its flip-flops that talk to the block as late as the block's registers, at
the latency to the block's clock pin plus the mean arrival above (319.5 ps
at SS and 186.5 ps at FF for ``clk``, 323.2 ps and 193.4 ps for
``csr_clk``). The Liberty views carry the insertion as the minimum and
maximum clock-tree-path arcs of the ``clk`` and ``csr_clk`` pins, for the
top's clock tree to balance against.

A top flip-flop clocked later than the block's registers loses setup slack
on the block's inputs and hold slack on its outputs, and one clocked earlier
the reverse. The difference must fit in the port slack of section 6 less the
top's own uncertainty, at SS and at FF. The insertion falls by 133 ps
(``clk``) and 130 ps (``csr_clk``) from SS to FF, so a fixed delay matched at
one corner does not match the other.

---------
4 Resets
---------

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk``
domain. Both are active low and asynchronous at the port. Each passes through
two flip-flops of its own domain without a reset pin, and the domain then
resets synchronously, so its clock must run while the reset is low. The
timing seen at the ports is given in Kagu-RAU Interface, section 12, and the
rules that the top must keep are listed below.

==================  ===========================================================================
Item                Rule
==================  ===========================================================================
Assertion           At any time. The domain is in reset from the third rising edge of its clock,
                    counting the first edge that samples the port low as the first
Release             At any time. The third edge, counting the first that samples the port high,
                    is the first edge of normal operation
Minimum pulse       8 ``csr_clk`` cycles (16 ``clk`` cycles) for either reset, so that each
                    domain sees the reset of the other
Port to first flop  Bounded to 888.9 ps, with no hold requirement. Slack 708.0 ps (``rst_n``)
                    and 745.9 ps (``csr_rst_n``) at SS (run ``signoff-release-2``)
==================  ===========================================================================

Each reset may be applied alone. Their effects are listed below.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``rst_n`` alone    Clears the cache, the miss entries, the coalescing windows, the queues, the
                   configuration and the counters. Dirty lines are lost. ``req_ready`` stays
                   low for tag clearing and rises within 300 ``clk`` cycles. The register port
                   refuses handshakes until the core leaves reset, and answers an access that
                   the reset drops with SLVERR
``csr_rst_n``      Abandons the AXI4-Lite access in progress without a response. The
alone              configuration, the counters, the cache and the links run on
Both               As ``rst_n`` alone, with the register port idle
=================  ==========================================================================

The fabric must reset its side of the miss, fill and writeback links with
the same ``rst_n``, because the block restarts its credits at 4 (miss) and 2
(writeback) and expects the fabric's fill credits to restart at 2.

-------
5 Scan
-------

The block has full scan with 16 chains and 17,627 flip-flops, stitched after
the clock tree in its order without lockup latches, so that neighbours in a
chain share a clock leaf (16,749 of 17,611 hops in run ``route-scan-1``). No
chain crosses a clock domain, and the 28 spare flip-flops of section 8 are
in none. The chains are listed below (run ``signoff-release-2``).

=======  ===========  ==============================  ===========================
Chains   Clock        Flip-flops each                 Ports
=======  ===========  ==============================  ===========================
0 to 14  ``clk``      1,169, or 1,168 in 0, 5 and 10  ``scan_in[0]`` to ``[14]``,
                                                      ``scan_out[0]`` to ``[14]``
15       ``csr_clk``  95                              ``scan_in[15]``,
                                                      ``scan_out[15]``
=======  ===========  ==============================  ===========================

In the ``shift`` mode ``scan_en`` is 1 and both clock pins carry the 100 MHz
scan clock (10 ns period), in phase. ``scan_en`` is also the test enable of
every clock gate, so every flip-flop is clocked while shifting. A load of
the longest chain takes 1,169 cycles, 11.69 us. The tester drives and
strobes the scan ports within 2 ns of the 10 ns period. The shift simulation
of the final netlist passed every chain with no wrong or unknown bit over
2,338 cycles (run ``signoff-release-2``). Capture and ATPG were not run.

In the ``func`` mode ``scan_en`` must be held at 0. It is constant in both
modes of the constraints, so its change between shift and capture is not
timed. Each ``scan_out`` is the output of the last flip-flop of its chain,
which is a functional register, so in functional operation it follows that
register and toggles, and after reset it holds whatever that register holds,
which can be unknown. The top must not use ``scan_out`` in functional
operation other than through its own scan enable.

---------------
6 Port timing
---------------

6.1 Budgets
===========

The port budgets are set in the constraints of each mode, counted from the
mean clock arrival at the block's registers (section 3.3), with a minimum
delay of 0 at every port. The ``func`` budgets and the worst slack that the
block keeps beyond them are listed below (run ``signoff-release-2``, each end point
by its worst path). The slack is the top's margin for clock imbalance on
each interface.

=================================================  ===========  ==========  ============  ===========
Ports                                              Clock        Delay (ps)  Setup SS      Hold FF
                                                                            slack (ps)    slack (ps)
=================================================  ===========  ==========  ============  ===========
``req_valid``, ``req_data`` in                     ``clk``      400         31.0          13.6
``rsp_ready``, ``evt_ready`` in                    ``clk``      400         35.4          37.8
``req_ready``, ``rsp_*``, ``evt_*`` out            ``clk``      355         166.9         58.5
``fill_valid``, ``fill_id``, ``fill_data`` in      ``clk``      445         58.0          8.9
``wb_credit``, ``miss_credit`` in                  ``clk``      445         over 50.2     22.4
``fill_credit``, ``wb_*``, ``miss_*`` out          ``clk``      445         82.6          59.7
``axil_*`` in                                      ``csr_clk``  710         581.5         12.4
``axil_*`` out                                     ``csr_clk``  710         771.6         58.7
``scan_in[0]`` to ``[14]`` in                      ``clk``      178         378.7         26.5
``scan_out[0]`` to ``[14]`` out                    ``clk``      178         371.4         51.2
``scan_in[15]`` in                                 ``csr_clk``  356         1,164.9       16.7
``scan_out[15]`` out                               ``csr_clk``  356         1,176.5       72.3
=================================================  ===========  ==========  ============  ===========

In the ``shift`` mode every functional ``clk`` port takes 445 ps, the
AXI4-Lite ports 710 ps and the scan ports 2.0 ns. The setup uncertainty is
27 ps on ``clk`` and 50 ps on ``csr_clk``, the hold uncertainty 8 ps, and
the derate 5% (10% on the SRAM macros).

6.2 Drive, load and cells
=========================

The constraints drive every input, the clocks included, with
BUFx2_ASAP7_75t_R and load every output with 4 fF. Every port meets a
buffer before any logic, and every output is driven from a flip-flop. The
Liberty views are written without the driving cell, so the top times its
own driver against the pin capacitance.

The block contains LVT and RVT cells only. The final netlist holds 74,607
RVT cells (94.35%) and 4,464 LVT cells (5.65%), and its 9,489 taps and
100,387 fillers and decaps are RVT and LVT too. No netlist holds an SLVT
cell and the GDS holds no SLVT implant shape (run ``signoff-release-2``, Vt
report). The top must read the kit without SLVT as well.

--------
7 Views
--------

7.1 Contents
============

``make views`` writes the hand-off views of the final database into
``build/views/``, as listed below.

=========================================  ===============================================================
File                                       Contents
=========================================  ===============================================================
``kagu_rau.gds``                           Merged GDS with filler and decap cells in every row. It has no
                                           metal fill, since the kit gives no fill rules and its deck no
                                           density rule. The SRAM macros are references without layout,
                                           since the kit's SRAMs have none
``kagu_rau.lef``                           Abstract with the outline, 1,781 pins and bloated obstructions,
                                           each pin cut out by one pitch and the keep-out open on M1 to M4
``kagu_rau_SS.lib``, ``kagu_rau_FF.lib``   Timing models at SS (0.63 V, 100 C) and FF
``kagu_rau.v``                             Verilog netlist of the final database
``kagu_rau_SS.spef``, ``_TT``, ``_FF``     Parasitics at each corner
``kagu_rau_func.sdc``, ``_shift.sdc``      Constraints of the ``func`` and ``shift`` modes
``vt.rst``                                 Vt report of the final netlist and layout
=========================================  ===============================================================

Each timing model is written in a session of its own, with only the
libraries of its corner read, from the ``func`` constraints without
``set_driving_cell``, and carries the block's insertion delay in its arcs.
The layout tool that writes the models adds a delay where two inputs of one
gate carry one signal, which the sign-off timer does not, so the models are
written with that term off (``tools/README.rst``). The SDC files are written
from the final database with the reference register of each clock named, so
they read without the sign-off command's SDC procedures.
The three SPEF files hold the same parasitics, because the kit has one set
of extraction rules.

7.2 Checks
==========

``make view-check`` holds the views against the routed DEF and flat timing,
and fails on any item that fails or cannot run. Its items are listed below
with their results on the database of run ``signoff-release-2``, where all
13 items passed.

============================  ========================================================  ==========================================
Item                          Rule                                                      Result
============================  ========================================================  ==========================================
``lef:size``                  Size equals the DEF outline                               PASS, 292.356 x 208.980 um
``lef:pins``                  Every port present, on its layer and at its position      PASS, 1,781 pins, 0 differ
``lef:obstruction_cover``     M1 to M7 obstructed over the outline                      PASS, closed away from the pins
``lef:keepout``               Monitor keep-out open on M1 to M4                         PASS, open on M1, M2, M3 and M4
``lef:pin_access``            Every signal pin reachable on its own layer               PASS, no obstruction within spacing of
                                                                                        a pin
``liberty:pins/SS``, ``/FF``  Every port with its direction and clock                   PASS, 45 pins and buses, 0 differ
``liberty:timing/SS``,        Worst slack of each interface within 5 ps of flat         PASS, largest difference 2.48 ps at SS,
``/FF``                       timing                                                    2.09 ps at FF
``sdc:read/func``,            Reads without a warning                                   PASS, 0 warnings
``/shift``
``sdc:ports/func``,           Every port constrained                                    PASS, 1,779 ports, 0 without a delay or
``/shift``                                                                              bound
============================  ========================================================  ==========================================

In the ``shift`` mode the timer of ``sdc:ports/shift`` shows 22,813
unconstrained endpoints. It passes no clock edge through a clock gate whose
test enable is held at 1, so the registers behind the gates and the outputs
that they drive appear unclocked. The check notes the count and does not
judge it, and the sign-off timing of the same mode finds every endpoint
constrained.

7.3 Limits
==========

The views have the following limits:

* The SRAM macros have typical timing views only, used at SS and FF with a
  derate of 10%, and their power is an estimate (section 2.2). Every path
  through a macro is an estimate.
* The crossing between ``clk`` and ``csr_clk`` and the ``shift`` mode are
  not in the timing models. Section 3.1 and the ``shift`` constraints cover
  them.
* The SDC files are written from the final database with the reference
  register of each clock named, so they read without any procedure but hold
  only for this netlist.
* The GDS holds no SRAM layout, and DRC and LVS saw the macros as their LEF
  pins only. The DRC deck judged 126 of the 630 windows of the die in the
  default draw of ``signoff-release-2`` (release 1.0: 333 over six draws).
* The abstract's obstructions are bloated to the whole outline, so the top
  cannot route over the block, even on M8 and M9 between the straps.

---------------
8 Spare cells
---------------

8.1 Groups
==========

The block contains 28 groups of spare cells for metal-only changes. They are
created after global placement and legalized with the logic. Every gate, tie
cell and tie net is dont_touch, so the later repairs leave them as they are.
Every spare cell is RVT and is named ``spare_NN_FUNCTION``, where ``NN`` is
the group. The cells of one group are listed below.

=========  ======================  =========================================
Function   Cell                    Pins
=========  ======================  =========================================
``tielo``  TIELOx1_ASAP7_75t_R     ``L`` drives every tied input of the group
                                   (net ``spare_NN_low``)
``inv``    INVx2_ASAP7_75t_R       ``A`` tied low, ``Y`` open
``buf``    BUFx2_ASAP7_75t_R       ``A`` tied low, ``Y`` open
``nand2``  NAND2x1_ASAP7_75t_R     ``A``, ``B`` tied low, ``Y`` open
``nor2``   NOR2x1_ASAP7_75t_R      ``A``, ``B`` tied low, ``Y`` open
``and2``   AND2x2_ASAP7_75t_R      ``A``, ``B`` tied low, ``Y`` open
``or2``    OR2x2_ASAP7_75t_R       ``A``, ``B`` tied low, ``Y`` open
``xor2``   XOR2x1_ASAP7_75t_R      ``A``, ``B`` tied low, ``Y`` open
``mux2``   AO22x1_ASAP7_75t_R      ``A1``, ``A2``, ``B1``, ``B2`` tied low,
                                   ``Y`` open
``aoi22``  AOI22x1_ASAP7_75t_R     ``A1``, ``A2``, ``B1``, ``B2`` tied low,
                                   ``Y`` open
``flop``   SDFHx1_ASAP7_75t_R      ``D``, ``SI``, ``SE`` tied low, ``CLK`` on
                                   the ``clk`` tree, ``QN`` open
=========  ======================  =========================================

ASAP7 has no 2:1 multiplexer. The AO22 gate serves as one, with the group's
inverter giving the complement of the select. A group takes 4.968 um of one
row (1.341 um2), and all 28 groups take 37.6 um2.

The spare flip-flop is the design's scan flip-flop. Its clock pin is on
``clk``, and the clock tree reaches it as any other sink, so a change that
uses it gets a register at the block's insertion delay without a new clock
branch. It is not dont_touch, because the tree builder stops at a dont_touch
sink. It stays off the scan chains with its scan pins tied low, so the
chains of section 5 are unchanged. Its output drives nothing, so no port
sees it, and the routed and the final netlist with the 28 spare flip-flops
were proved equal to the RTL (runs ``spares-2`` and ``signoff-release-2``).

8.2 Placement
=============

The groups stand on a lattice of about 30 um over the core, 10 um inside
its edges, wherever a row holds a whole group at least 3 um from every macro
and from the monitor keep-out. That gives one group per 950 um2 of the
26,668 um2 of rows. The outer points fall into the port-register strips on
the west, north and east edges, and a group there joins the strip's region,
since the legalizer keeps every other cell out of it. The groups at y = 104
um lie in the spine between the south and north macro bands. The groups are
listed below with the lower-left corner of each (final database of run
``signoff-release-2``). The table is written by ``scripts/check_spares --table`` from the
final DEF.

.. include:: spare_groups.rst

8.3 Counts and check
====================

The final netlist of run ``signoff-release-2`` is counted below with the
spares apart from the logic. Taps, fillers and decaps are not in the
netlist.

============================  ======
Instances                     Count
============================  ======
Standard cells of the logic   78,763
Spare cells                   308
SRAM macros                   41
Total                         79,112
============================  ======

``make check-spares`` reads the placed and the routed DEF, and a netlist
when ``SPARES_NETLIST`` names one. It fails when a group lacks a cell, when
a spare input is floating or driven by anything but a tie cell of its
group, when a spare output has a load, or when a spare flip-flop has no
clock. It passed on the placed and final DEF and on the final netlist of
run ``signoff-release-2``.

---------------
9 Release 1.2
---------------

Release 1.2 is a metal-only ECO on the final database of release 1.1. Every
cell of 1.1, filler and tap included, keeps its master and its place, and
the change takes 20 spare cells of four groups and 44 rerouted nets (the
ECO stage on the rebuilt 1.1 database). The mapping and its reasons are
given in section 16 of Kagu-RAU Specification. The figures of this section
come from the release run ``signoff-release-4``, which built 1.1 and the
ECO from a clean checkout of the release commit ``1889cf2`` and signed off
both (SIGNOFF PASS for ``kagu_rau`` and ``kagu_rau_eco1``, every project
check passing). Worst setup is +21.08 ps and worst hold +9.71 ps over
every mode and corner (1.1: +21.06 ps and +8.87 ps); power, IR drop and
the slew and DRC figures are those of 1.1.

9.1 Register changes
====================

Two registers read differently in 1.2, as listed below. Every other
register, port, link rule, latency and throughput figure is that of 1.1.

==========  ======  =========================================  =======================
Register    Offset  Release 1.2                                Release 1.1 and earlier
==========  ======  =========================================  =======================
ID          0x000   0x4B520002                                 0x4B520001
STATUS      0x004   bit 2 FABRIC_ERROR, sticky (RO, reset 0)   bit 2 reads 0
==========  ======  =========================================  =======================

FABRIC_ERROR sets when STRAY_FILLS or EXCESS_CREDITS counts and clears with
a COUNTER_CLEAR write or a core reset. A CSR reset alone leaves it as it is
(Kagu-RAU Interface, section 10).

9.2 What the top sees
=====================

The abstract of 1.2 is the same file as that of 1.1 (``make
eco-abstract-check`` compares the two byte for byte and passed in run
``signoff-release-4``), so outline, pins and obstructions are unchanged and the
NIC top's floorplan stands. The spare flip-flop that holds the flag joins
scan chain 6, which grows from 1,169 to 1,170 flip-flops, so a load of the
longest chain takes 1,170 cycles; the shift simulation of the final
netlist passed all 16 chains and 17,628 flip-flops (run ``signoff-release-4``).
``make eco-views`` writes the views of the ECO database into
``build/views_eco1/``, with the same files as section 7, and the view check
passed its 13 items on them, the models within 2.48 ps of flat timing
(run ``signoff-release-4``).

9.3 Spares used and left
========================

The spare cells that 1.2 uses are listed below by group and cell.

============  =======================================  ======================================
Group         Cells                                    Function
============  =======================================  ======================================
``spare_21``  aoi22, nor2, nand2, or2, mux2, buf       ID bit 1, and no reset for STATUS
``spare_17``  inv, or2                                 ID bit 0
``spare_20``  nor2, nand2, or2, inv, mux2              STATUS bit 2
``spare_09``  flop, inv, buf, or2, nor2, nand2, mux2   FABRIC_ERROR, its count and next state
============  =======================================  ======================================

The 288 spare cells left are listed below by function. The other 24 groups
are whole, the cells left in the four used groups stay tied to their
group's tie cell, and every tie cell still ties its group. ``make
eco-check-spares`` counts the 20 cells in use with the logic, checks that
each of them is connected, and checks every other spare as in section 8.3;
it passed in run ``signoff-release-4``.

==========  =====  =====
Function    Used   Left
==========  =====  =====
``inv``     3      25
``or2``     4      24
``nand2``   3      25
``nor2``    3      25
``mux2``    3      25
``aoi22``   1      27
``buf``     2      26
``flop``    1      27
``and2``    0      28
``xor2``    0      28
``tielo``   0      28
Total       20     288
==========  =====  =====
