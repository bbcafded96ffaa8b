====================
Kagu-RAU Integration
====================

Kagu-RAU (block ``kagu_rau``) is placed four times on the NIC top, once per
800G port. Each instance is a flat hard block in ASAP7 without SLVT, with 41
SRAM macros, two synchronous clocks (``clk`` and ``csr_clk`` at half its
rate), two active-low resets and 16 scan chains. The ports and their
behaviour are specified in Kagu-RAU Interface.

This datasheet describes release 2.1. It is one layout, signed off at the
two speed grades listed below, and the top takes the same layout and views
for either grade apart from the functional constraints (section 7).

=========  ======================  ==============  ==================
Grade      Sign-off configuration  ``clk`` period  ``csr_clk`` period
=========  ======================  ==============  ==================
1.125 GHz  ``kagu_rau``            888.889 ps      1,777.8 ps
1.2 GHz    ``kagu_rau_1200``       833.333 ps      1,666.7 ps
=========  ======================  ==============  ==================

Release 2.1 is the layout of the flow run ``base-e5``. Its figures come
from the runs on that database named in each section:

* ``record-e5-1125``: the whole sign-off of ``kagu_rau`` with the views
  (``views-e5``), the implementation report (``impl-e5``) and the own checks;
* ``record-e5-1200``: sign-off of ``kagu_rau_1200`` on size, bench,
  placement, slack, power and routing;
* ``classes-e5`` (1.125 GHz) and ``classes-e5-1200f`` (1.2 GHz): the class
  tables on the flow's parasitics, which the views carry, and
  ``classes-e5-1200``: the class tables on sign-off's parasitics;
* ``signoff-release-8``: the release run, which rebuilt the same final
  database from a clean checkout and signed it off at both grades;
* ``facts-e5``: the pin summary and the spare check and table of the final
  DEF and netlist.

Two statements of sections 1.3 and 1.4 rest on ``base-d6``, a layout of
release 2.0, and say so; they were not counted again on release 2.1.
Figures that rest on the typical-only SRAM views or on the specification's
macro power are estimates.

---------------------
1 Outline and layers
---------------------

1.1 Outline
===========

The outline is a rectangle of 292.356 x 208.980 um (61,096 um2), 1.4:1 wide.
The core lies inside a margin of 2.16 um and measures 288.036 x 204.660 um
(58,949 um2). Standard cells, taps and macros fill 66.7% of the core (run
``impl-e5``).

1.2 Pins
========

All 1,779 signal pins stand on the west, east and north edges, and the south
edge has none. Each pin is where release 1.2 has it, on the same layer
(section 9). The pins of each interface are listed below. Positions are y
along the west and east edges and x along the north edge, from the die
origin (run ``facts-e5``, counted from the final DEF by
``scripts/pin_summary``).

===================  =====  ====  ==========  ========================
Interface            Edge   Pins  Layers      Range along the edge (um)
===================  =====  ====  ==========  ========================
Request              west    258  M4, M6      4.140 to 208.140
Response             west    130  M4, M6      0.780 to 207.372
Event                west    130  M4, M6      1.644 to 206.992
Fill                 east    518  M4, M6      59.664 to 196.880
Writeback            east    554  M4, M6      50.960 to 207.564
Miss                 east     46  M4, M6      104.592 to 171.084
AXI4-Lite            north   106  M5, M7      0.780 to 70.288
Clocks and resets    north     4  M5, M7      131.600 to 157.968
Scan                 north    33  M5, M7      5.772 to 276.204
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
um). It is made of the blockages listed below, the placement blockage as
read from the final DEF (run ``facts-e5``) and the routing obstruction as
the floorplan sets it.

=====================  ==================  ==========================================
Blockage               Layers              Box (um)
=====================  ==================  ==========================================
Placement              cells               x 89.825 to 114.825, y 102.439 to 127.439
Routing obstruction    M1, M2, M3, M4      x 89.825 to 114.825, y 102.439 to 127.439
=====================  ==================  ==========================================

Rows that touch the keep-out stop 0.5 um short of its sides, so it holds no
cell, tap or filler. The routing obstructions stand in the flow's databases
up to detailed routing, and the final DEF keeps only the placement blockage.
On ``base-d6``, a routed layout of release 2.0, no M1 to M4 wire or via lay
inside the keep-out, while M5 to M7 signal wires and the M5 to M9 supply
straps passed over it; the final DEF of release 2.1 was not searched for
such wires.

The abstract leaves the keep-out open on M1 to M4, so the top can place the
monitor there, and obstructs M5 to M9 over it, which the block's signals and
straps use. No port of the block reaches the keep-out, and the monitor's own
connections must leave it on M1 to M4 or be agreed with the block team.

1.4 Layers
==========

The block uses every layer from M1 to M9, as listed below with the routed
signal wire length of each layer (run ``base-e5``, the router's report of
its last stage, 1,276,462 um in all).

=====  ==================================================================  =========
Layer  Use in the block                                                    Wire (um)
=====  ==================================================================  =========
M1     Cell pins, VDD and VSS rails of 0.018 um on every row               0
       (0.54 um pitch)
M2     Rails as on M1, lowest signal layer                                 111,959
M3     Signals                                                             216,498
M4     Signals, SRAM pins, west and east pins                              224,914
M5     Signals, 0.12 um straps (a VDD and VSS pair every 5.4 um),          260,431
       SRAM straps every 2.7 um, north pins
M6     Signals, 0.288 um straps (a pair every 5.4 um), west and            321,879
       east pins
M7     Highest signal layer, 0.544 um straps (a pair every 10.8 um),       140,778
       north pins
M8     Supply only, 51 horizontal straps of 1.9 um, rails                  0
       alternating every 4 um
M9     Supply only, 72 vertical straps of 1.9 um, 36 per rail,             0
       which are the VDD and VSS pins
=====  ==================================================================  =========

The clock trees are globally routed on M4 and above. The detailed router
reaches the clock pins of the cells on M2 and M3, which held 13.3 mm of the
21.5 mm of clock wire on ``base-d6``, a layout of release 2.0; the clock
wire of release 2.1 was not counted by layer.

The abstract is written with bloated obstructions on the occupied layers.
Every layer on which the block has a shape, M1 to M9 and the LVT and RVT
implant layers, is obstructed over the whole outline, apart from the access
to the signal pins (each pin cut out by one pitch of its layer) and the
monitor keep-out on M1 to M4. The top therefore routes nothing over the
block. Its signals reach the edge pins from outside the outline, and its
supply meets the M9 straps at the bump sites. The 2.1 um gaps between the M8
and M9 straps are not offered to the top.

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
DEF; the feed points of ``base-e5`` equal the file, and sign-off's IR check
of ``signoff-release-8`` fed 168 VDD and 175 VSS points).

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

Sign-off measured the power listed below at the typical corner (0.70 V) on
the sustained workload of the testbench, with ``clk`` at the period of each
grade (runs ``record-e5-1125`` and ``record-e5-1200``, estimate). The
current per rail is the total over 0.70 V. The macro figure counts the
power of their Liberty views and the specification's estimate for them
(115.2 mW at 1.125 GHz, 122.9 mW at 1.2 GHz) together, so the total is
pessimistic. The current of each rail is shared by its 35 bump sites.

=========  ======================  ======================  ================  =======================
Grade      Standard cells (mW)     Macros (mW)             Total (mW)        Current per rail (mA)
=========  ======================  ======================  ================  =======================
1.125 GHz  33.87                   193.36                  227.23            324.6
1.2 GHz    36.06                   205.76                  241.82            345.5
=========  ======================  ======================  ================  =======================

The IR check of each grade takes that grade's macro power. The static drop
is listed below (run ``signoff-release-8``).

=====  ==================  ==================  ===============  ============================
Rail   Drop, 1.125 GHz     Drop, 1.2 GHz       Limit            Worst point at 1.2 GHz (um)
=====  ==================  ==================  ===============  ============================
VDD    1.50% (10.5 mV)     1.60% (11.2 mV)     3% (21 mV)       52.6, 28.9 (a clock buffer)
VSS    1.35% (9.4 mV)      1.44% (10.0 mV)     3% (21 mV)       87.2, 189.8 (event queue)
=====  ==================  ==================  ===============  ============================

The drop is counted from ideal sources at the bump sites to every cell. The
block is signed off as one level, so the specification gives it the whole
3%. On the NIC the drop of the top, from the package to each bump site, adds
to the block's own. The top must therefore either land its bumps directly on
these sites, with no grid of its own in series, or share the 3% out in the
NIC's limits. A share counts from the bump. At the present grid the block
needs at least its drop at 1.2 GHz on each rail, which leaves 3% less that
drop for the path to the bump sites, and the block is then signed off again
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
skew between the pins to the window below (run ``classes-e5-1200``, the
worst hold slack at FF of the crossing paths on sign-off's parasitics).
Setup at 1.2 GHz binds neither side: the ``csr_clk`` to ``clk`` paths keep
+48.9 ps and the ``clk`` to ``csr_clk`` paths +183.5 ps.

=========================================  =============  ======================================================
``csr_clk`` at its pin against ``clk``     Limit (ps)     Binding path (FF, hold)
=========================================  =============  ======================================================
Later by at most                           33.3           ``u_csr.ack_rdata[3]`` to ``u_axil.axil_rdata[3]``
Earlier by at most                         31.2           ``u_axil.req_toggle`` to ``u_csr.req_seen``
=========================================  =============  ======================================================

The window already holds the block's 8 ps hold uncertainty, and the top's
own uncertainty between the pins must fit inside it. The top must keep the
window by construction and check it with flat timing (netlist and SPEF of
the block) at the grade it runs. In the ``shift`` mode the top must drive
both pins from the same 100 MHz scan clock, in phase.

3.2 Insertion delay and skew
============================

The clock trees start at the pins on the north edge. The ``clk`` tree serves
17,561 registers (28 spare flip-flops among them), 45 SRAM clock pins and 22
clock gates, and the ``csr_clk`` tree 95 registers (run ``impl-e5``). Nine of
the gates feed SRAMs. The 32 data macros and the four event-queue macros
take their clock behind their own gate, through one feed buffer per gate,
and the four tag macros and the replay buffer take it from the tree without
a gate (run ``record-e5-1125``, SRAM clock gate report).

The insertion delays and skews are listed below. The arrivals and skews
come from the implementation report (``make implementation-report`` on
``base-e5``, run ``impl-e5``), which times the final database on the
flow's parasitics one corner a session. The mean arrivals at the port
budgets' reference and the port registers' distance from the mean are
sign-off's clocks check at 1.125 GHz (run ``record-e5-1125``).

=====================================================  =========================  =========================
Figure (ps)                                            ``clk``                    ``csr_clk``
=====================================================  =========================  =========================
Arrival at the registers, SS (min / mean / max)        298.5 / 317.6 / 340.5      321.7 / 322.7 / 323.8
Arrival at the registers, FF (min / mean / max)        177.3 / 186.9 / 203.6      190.9 / 191.6 / 192.7
Skew at the registers, SS / FF                         42.1 / 26.3                2.2 / 1.8
Arrival at the SRAM clock pins, SS (min / mean / max)  274.5 / 314.0 / 356.7      \-
Arrival at the SRAM clock pins, FF (min / mean / max)  167.6 / 187.2 / 209.7      \-
Mean arrival at the port budgets' reference, SS        295.2                      304.6
Mean arrival at the port budgets' reference, TT / FF   218.6 / 176.3              225.5 / 181.5
Port registers from the mean, SS (limit)               21.0 (44.4; 41.7 at 1.2)   0.9 (88.9; 83.3 at 1.2)
=====================================================  =========================  =========================

The request ready register ``u_ingress.req_ready`` takes its clock through
one delay buffer, so that the request inputs into it meet 1.2 GHz; it
stays within sign-off's port skew: it is the farthest of the 2,475 ``clk``
port registers from the mean, 21.0 ps after it at SS. The mean arrivals
of the reference and the port skew are sign-off's clocks check, which
takes the mean over the registers that the port budgets count from; the
implementation report's mean covers every register. The worst clock slew
at a register pin is 42.8 ps at TT (``u_ingress.a_request[18]``), against
sign-off's limit of 60 ps (run ``record-e5-1125``).

3.3 Balancing at the top
========================

The port budgets of section 6 count from the mean arrival of the clock at
the block's registers, not from the clock pin. They assume an ideal clock at
the pin plus the block's own insertion delay. The top must therefore clock
its flip-flops that talk to the block as late as the block's registers, at
the latency to the block's clock pin plus the mean arrival of section 3.2,
at SS and at FF. The Liberty views carry the insertion as the minimum and
maximum clock-tree-path arcs of the ``clk`` and ``csr_clk`` pins, for the
top's clock tree to balance against.

A top flip-flop clocked later than the block's registers loses setup slack
on the block's inputs and hold slack on its outputs, and one clocked earlier
the reverse. The difference must fit in the port slack of section 6.2 less
the top's own uncertainty, at SS and at FF, and at the grade it runs. The
insertion at FF is much lower than at SS, so a fixed delay matched at one
corner does not match the other.

---------
4 Resets
---------

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk``
domain. Both are active low and asynchronous at the port. Each passes through
two flip-flops of its own domain without a reset pin, and the domain then
resets synchronously, so its clock must run while the reset is low.
``csr_rst_n`` is also the ARESETn of the register port and must reset the
AXI4-Lite master too (Kagu-RAU Interface, section 1). The timing seen at
the ports is given in Kagu-RAU Interface, section 12, and the rules that the
top must keep are listed below.

==================  ===========================================================================
Item                Rule
==================  ===========================================================================
Assertion           At any time. The domain is in reset from the third rising edge of its clock,
                    counting the first edge that samples the port low as the first
Release             At any time. The third edge, counting the first that samples the port high,
                    is the first edge of normal operation
Minimum pulse       8 ``csr_clk`` cycles (16 ``clk`` cycles) for either reset, so that each
                    domain sees the reset of the other
Port to first flop  Bounded to one ``clk`` period, 888.9 ps at 1.125 GHz and 833.3 ps at
                    1.2 GHz and in ``shift``, with no hold requirement. Sign-off's slack
                    check at SS leaves ``rst_n`` +781.4 ps and ``csr_rst_n`` +758.6 ps at
                    1.125 GHz, and +725.8 ps and +703.0 ps at 1.2 GHz and in ``shift``
                    (run ``signoff-release-8``)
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

The block has full scan with 16 chains and 17,628 flip-flops, stitched after
the clock tree in its order without lockup latches, so that neighbours in a
chain share a clock leaf (16,842 of 17,612 hops in run ``base-e5``, from
the stitch report of its clock tree stage). No chain crosses a clock
domain, and the 28 spare flip-flops of section 8 are in none. The chains
are listed below (run ``base-e5``).

=======  ===========  ==============================  ===========================
Chains   Clock        Flip-flops each                 Ports
=======  ===========  ==============================  ===========================
0 to 14  ``clk``      1,169, or 1,168 in 0 and 7      ``scan_in[0]`` to ``[14]``,
                                                      ``scan_out[0]`` to ``[14]``
15       ``csr_clk``  95                              ``scan_in[15]``,
                                                      ``scan_out[15]``
=======  ===========  ==============================  ===========================

In the ``shift`` mode ``scan_en`` is 1 and both clock pins carry the 100 MHz
scan clock (10 ns period), in phase, in either grade. ``scan_en`` is also the
test enable of every clock gate, so every flip-flop is clocked while
shifting. A load of the longest chain takes 1,169 cycles, 11.69 us. The
tester drives and strobes the scan ports within 2 ns of the 10 ns period.
The shift simulation of the final netlist passed every chain, 16 chains
of 17,628 flip-flops over 2,338 shift cycles (run ``signoff-release-8``).
Capture and ATPG were not run.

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

The port budgets are set in the ``func`` constraints of each grade, counted
from the mean clock arrival at the block's registers (section 3.3), with a
minimum delay of 0 at every port. The 1.2 GHz budgets keep the share of the
period that the 1.125 GHz budgets have (x 0.9375), and the scan ports take a
fifth of the period of their clock. The budgets are listed below.

=================================================  ===========  ===========  ===========
Ports                                              Clock        1.125 GHz    1.2 GHz
                                                                (ps)         (ps)
=================================================  ===========  ===========  ===========
``req_valid``, ``req_data`` in                     ``clk``      400          375
``rsp_ready``, ``evt_ready`` in                    ``clk``      400          375
``req_ready``, ``rsp_*``, ``evt_*`` out            ``clk``      355          332.8
``fill_valid``, ``fill_id``, ``fill_data`` in      ``clk``      445          417.2
``wb_credit``, ``miss_credit`` in                  ``clk``      445          417.2
``fill_credit``, ``wb_*``, ``miss_*`` out          ``clk``      445          417.2
``axil_*`` in and out                              ``csr_clk``  710          665.6
``scan_in[0]`` to ``[14]`` in,                     ``clk``      178          166.7
``scan_out[0]`` to ``[14]`` out
``scan_in[15]`` in, ``scan_out[15]`` out           ``csr_clk``  356          333.3
=================================================  ===========  ===========  ===========

In the ``shift`` mode, which is common to both grades, every functional
``clk`` port takes 445 ps, the AXI4-Lite ports 710 ps and the scan ports
2.0 ns. In every mode and grade the setup uncertainty is 27 ps on ``clk``
and 50 ps on ``csr_clk``, the hold uncertainty 8 ps, and the derate 5% (10%
on the SRAM macros).

6.2 Slack
=========

The worst slack that the block keeps beyond the ``func`` budgets is listed
below, setup at SS for each grade and hold at FF. The figures come from the
class tables of runs ``classes-e5`` (1.125 GHz) and ``classes-e5-1200f``
(1.2 GHz), on the final netlist with the flow's parasitics, which the views
carry. Hold does not depend on the period, so it is the same at both
grades. The slack is the top's margin for clock imbalance on each
interface.

=================================================  ===========  ===========  ===========  ==========
Ports                                              Clock        Setup SS,    Setup SS,    Hold FF
                                                                1.125 GHz    1.2 GHz      (ps)
                                                                (ps)         (ps)
=================================================  ===========  ===========  ===========  ==========
``req_valid``, ``req_data`` in                     ``clk``      61.6         31.1         15.0
``rsp_ready``, ``evt_ready`` in                    ``clk``      61.0         30.4         22.6
``req_ready``, ``rsp_*``, ``evt_*`` out            ``clk``      93.6         60.2         65.8
``fill_valid``, ``fill_id``, ``fill_data`` in      ``clk``      58.4         30.7         15.5
``wb_credit``, ``miss_credit`` in                  ``clk``      175.6        147.9        21.6
``fill_credit``, ``wb_*``, ``miss_*`` out          ``clk``      100.8        73.0         59.7
``axil_*`` in                                      ``csr_clk``  513.7        447.0        13.4
``axil_*`` out                                     ``csr_clk``  778.4        711.7        64.2
``scan_in`` in, all 16 chains                      both         369.0        324.8        15.4
``scan_out`` out, all 16 chains                    both         239.8        195.6        58.2
=================================================  ===========  ===========  ===========  ==========

Sign-off's worst setup slack is +66.6 ps at 1.125 GHz (``req_data[164]``
into ``u_ingress.a_request``) and +33.0 ps at 1.2 GHz (a tag SRAM output
into the pseudo-LRU registers), so it finds no port path below those
figures. Its worst hold slack is +10.1 ps at FF, on ``scan_in[2]``, and the
next are ``fill_data[234]`` (+11.5 ps) and ``req_data[101]`` (+11.9 ps)
(run ``signoff-release-8``). Sign-off extracts its own parasitics, on which
the class tables read the hold margins of the inputs 0.7 to 3.5 ps lower
than above: ``req_valid`` and ``req_data`` 13.7 ps, ``rsp_ready`` and
``evt_ready`` 20.5 ps, the fill inputs 13.3 ps, ``wb_credit`` and
``miss_credit`` 19.6 ps, ``axil_*`` 12.7 ps and ``scan_in`` 11.9 ps, and
those of the outputs within 2 ps of the table (``axil_*`` out 62.4 ps,
1.8 ps lower; run ``classes-e5-1200``). The top should take the lower figures
for its margin at FF.

6.3 Drive, load and cells
=========================

The constraints drive every input, the clocks included, with
BUFx2_ASAP7_75t_R and load every output with 4 fF. Every port meets a
buffer before any logic, and every output is driven from a flip-flop. The
Liberty views are written without the driving cell, so the top times its
own driver against the pin capacitance.

The block contains LVT and RVT cells only. The final netlist holds 73,366
RVT cells (93.42%) and 5,166 LVT cells (6.58%), and its 9,489 taps and
97,611 fillers and decaps are RVT and LVT too (run ``impl-e5``). Neither the
final netlist nor the final DEF holds an SLVT cell, and the GDS holds no
SLVT implant shape (run ``record-e5-1125``, Vt report and GDS check). The
top must read the kit without SLVT as well.

--------
7 Views
--------

7.1 Contents
============

``make views`` writes the hand-off views of the final database into
``build/views/``, as listed below with the grades that each serves.

=========================================  =========  ===============================================================
File                                       Grade      Contents
=========================================  =========  ===============================================================
``kagu_rau.gds``                           both       Merged GDS with filler and decap cells in every row. It has no
                                                      metal fill, since the kit gives no fill rules and its deck no
                                                      density rule. The SRAM macros are references without layout,
                                                      since the kit's SRAMs have none
``kagu_rau.lef``                           both       Abstract with the outline, 1,781 pins and bloated obstructions,
                                                      each pin cut out by one pitch and the keep-out open on M1 to M4
``kagu_rau_SS.lib``, ``kagu_rau_FF.lib``   both       Timing models at SS (0.63 V, 100 C) and FF
``kagu_rau.v``                             both       Verilog netlist of the final database
``kagu_rau_SS.spef``, ``_TT``, ``_FF``     both       Parasitics at each corner
``kagu_rau_func_1125.sdc``                 1.125 GHz  Constraints of the ``func`` mode at 1.125 GHz
``kagu_rau_func_1200.sdc``                 1.2 GHz    Constraints of the ``func`` mode at 1.2 GHz
``kagu_rau_shift.sdc``                     both       Constraints of the ``shift`` mode
``vt.rst``                                 \-         Vt report of the final netlist and layout
=========================================  =========  ===============================================================

The GDS, the abstract, the netlist and the parasitics describe the one
layout, so they serve both grades. The two timing models hold the block's
delays, timing checks and insertion, not its clock periods, so they serve
both grades too. The top reads the ``func`` constraints of the grade it
runs, and the ``shift`` constraints are common.

Each timing model is written in a session of its own, with only the
libraries of its corner read, from the ``func`` constraints of the 1.2 GHz
grade without ``set_driving_cell``, and carries the block's insertion delay
in its arcs. The layout tool that writes the models adds a delay where two
inputs of one gate carry one signal, which the sign-off timer does not, so
the models are written with that term off (``tools/README.rst``). The SDC
files are written from the final database with the reference register of
each clock named, so they read without the sign-off command's SDC
procedures. The three SPEF files hold the same parasitics, because the kit
has one set of extraction rules.

7.2 Checks
==========

``make view-check`` holds the views against the final DEF and flat timing,
once for each grade with the ``func`` constraints of that grade, and fails
on any item that fails or cannot run. Its items are listed below with their
results on the views of run ``views-e5``, where every item gave the same
result at both grades; ``signoff-release-8`` gave the same results on the
views that it rebuilt.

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
``liberty:timing/SS``,        Worst slack of each interface within 5 ps of flat         PASS at both grades, 32 interface checks
``/FF``                       timing                                                    per corner, 0 over 5 ps
``sdc:read/func``,            Reads without a warning                                   PASS, 0 warnings
``/shift``
``sdc:ports/func``,           Every port constrained                                    PASS, 1,779 ports (864 in, 915 out), 0
``/shift``                                                                              without a delay or bound
============================  ========================================================  ==========================================

The result of each grade is listed below, with the largest difference
between the model and flat timing at each corner.

=========  ============  ================================  ================================
Grade      Items passed  Largest difference, SS            Largest difference, FF
=========  ============  ================================  ================================
1.125 GHz  13 of 13      1.74 ps (scan inputs, setup)      1.51 ps (scan inputs, setup)
1.2 GHz    13 of 13      1.74 ps (scan inputs, setup)      1.51 ps (scan inputs, setup)
=========  ============  ================================  ================================

The ``sdc:ports`` items find ``rst_n`` and ``csr_rst_n`` bounded by
``set_max_delay`` alone, as section 4 intends. In the ``shift`` mode the
timer of ``sdc:ports/shift`` shows 22,813 unconstrained endpoints at either
grade. It passes no clock edge through a clock gate whose test enable is
held at 1, so the registers behind the gates and the outputs that they drive
appear unclocked. The check notes the count and does not judge it, and the
sign-off timing of the same mode finds every endpoint constrained.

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
  pins only. The DRC deck judged 126 of the 630 windows of the die in
  the default draw of ``signoff-release-8``, with no marker beyond the 14
  rules that stock blocks break too.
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
sees it. The equivalence of the final netlist, with the 28 spare
flip-flops, to the RTL is checked in the release run: the routed and the
recovered netlists proved equivalent to the RTL (run ``signoff-release-8``).

8.2 Placement
=============

The groups stand on a lattice of about 30 um over the core, 10 um inside
its edges, wherever a row holds a whole group at least 3 um from every macro
and from the monitor keep-out. That gives one group per 950 um2 of the
26,668 um2 of rows. The outer points fall into the port-register strips on
the west, north and east edges, and a group there joins the strip's region,
since the legalizer keeps every other cell out of it. ``spare_08`` lies in
the region of the pseudo-LRU registers beside the tag column and joins that
region. The groups at y = 102.8 to 104.8 um lie in the spine between the
south and north macro bands. The groups are listed below with the
lower-left corner of each (final database of ``base-e5``, run
``facts-e5``). The table is written by ``scripts/check_spares --table``
from the final DEF.

.. include:: spare_groups.rst

8.3 Counts and check
====================

The final netlist of ``base-e5`` is counted below with the spares apart
from the logic (run ``facts-e5``). Taps, fillers and decaps are not in the
netlist.

============================  ======
Instances                     Count
============================  ======
Standard cells of the logic   78,224
Spare cells                   308
SRAM macros                   41
Total                         78,573
============================  ======

``make check-spares`` reads the placed and the routed DEF, and a netlist
when ``SPARES_NETLIST`` names one. It fails when a group lacks a cell, when
a spare input is floating or driven by anything but a tie cell of its
group, when a spare output has a load, or when a spare flip-flop has no
clock. It passed on the placed, routed and final DEF and on the final
netlist of ``base-e5`` (run ``facts-e5``; ``signoff-release-8`` on the
placed and routed DEF), with all 308 spare cells free and none in use.

------------------------------------------
9 Release 2.1 against earlier releases
------------------------------------------

Release 2.1 answers a window error in the acceptance order of its line
(Kagu-RAU Interface, section 7), where release 2.0 could answer it ahead of
an earlier request of its line that waited for a fill. A window error
accepted one cycle after a request of its line may then take one cycle
more, within the latency limit (Kagu-RAU Interface, section 9). The ports,
the register map, the port budgets and the scan chains' lengths are those
of release 2.0, and the outline, pins, macro places, monitor keep-out,
power grid and bump sites too. The spare groups stand at the lattice points
of release 2.0, legalized with the new logic (section 8.2).

Releases 1.2, 2.0 and 2.1 have one register map. The two registers that
differ from release 1.1 are listed below. Every other register and port is
that of release 1.1.

==========  ======  =========================================  =======================
Register    Offset  Releases 1.2 to 2.1                        Release 1.1 and earlier
==========  ======  =========================================  =======================
ID          0x000   0x4B520002                                 0x4B520001
STATUS      0x004   bit 2 FABRIC_ERROR, sticky (RO, reset 0)   bit 2 reads 0
==========  ======  =========================================  =======================

FABRIC_ERROR sets when STRAY_FILLS or EXCESS_CREDITS counts and clears with
a COUNTER_CLEAR write or a core reset. A CSR reset alone leaves it as it is
(Kagu-RAU Interface, section 10). The flag is an ordinary register of the
RTL, stitched into the chains like any other, and the longest chain holds
1,169 flip-flops as in release 1.1 (1,170 in release 1.2, whose flag was
added by a metal-only ECO).

The abstract's pins are those of release 1.2, so the NIC top's floorplan
stands. ``make abstract-check`` compares the signal pins of the abstract
with the pin table of release 1.2 (``flow/pins_release.tsv``), and, with
``ABSTRACT_REFERENCE``, the whole abstract, outline, pins and obstructions,
with the abstract of an earlier release. Both comparisons passed on the
views of ``base-e5`` (run ``facts-e5``), the whole abstract against that of
release 2.0 rebuilt by ``make views`` on its commit ``961a9e0`` (run
``views-d8r``)::

    abstract_compare: PASS: every signal pin as in the table
    abstract_compare: PASS: outline, pins and obstructions equal; the files are byte-equal

The abstract of release 2.0 is byte-equal to that of release 1.2 (run
``views-d8``, against release 1.2 rebuilt on its commit ``1889cf2``), so
the abstract of release 2.1 is that of release 1.2 too.

Inside the outline the layout is new, so the top must take every view of
section 7 in place of those of release 2.0.

All 308 spare cells are tied and none is in use, the 20 cells of groups
``spare_09``, ``spare_17``, ``spare_20`` and ``spare_21`` that the ECO of
release 1.2 used among them (section 8.3). The ECO is recorded in Kagu-RAU
Specification, section 16. Its configuration ``kagu_rau_eco1`` and make
targets are not part of releases 2.0 and 2.1.
