=======================================
Two traces on the layout of release 1.1
=======================================

Both traces read the 1.1 database and rebuilds of 1.0 (commit ``b8ef5ba``)
and 1.1 (commit ``ec57e7f``) on this machine. Neither changes the 1.1
database.

1 Clock skew at the registers
=============================

Release 1.1 raised the ``clk`` skew at the registers from 27.3 ps to
42.3 ps at SS (23.3 ps to 29.7 ps at FF) and the mean insertion from 328.0
ps to 343.2 ps. The trace measured the tree after each stage of both
releases with one OpenROAD script: parasitics estimated from placement for
the clock tree stage (clock wires on M5, as the flow does), from the global
route for ``5_1_grt``, and extracted for the routed stages. Figures of
different stages are not comparable, since their parasitics differ; the two
releases at one stage are.

Runs: ``trace10build`` (``make gds`` of 1.0, whose final figures equal the
1.0 implementation report), ``trace-cts-split-1.0`` and
``trace-cts-split-1.1`` (the clock tree step again from each
``3_place.odb``, saving the database before and after its repair; both
gave byte-equal ``4_cts`` databases), ``trace-cts-early-1.0`` and
``trace-cts-early-1.1`` (the tree as built, after the SRAM leaves, and
after the clock net repair), and ``trace-so-slack-1.1`` (``signoff run
--only slack`` on the 1.1 database, +21.06 ps and +8.87 ps as in
``signoff-release-3``).

The table gives the ``clk`` registers' late arrival at SS (minimum, mean,
maximum) and the skew, in ps.

==========================  ============================  ============================
Stage                       1.0                           1.1
==========================  ============================  ============================
tree as built               318.2 / 326.9 / 346.3, 28.1   329.5 / 343.4 / 359.6, 30.1
after the SRAM leaves       319.6 / 329.0 / 349.5, 29.8   330.5 / 348.6 / 372.8, 42.3
``4_cts`` (after repair)    317.0 / 328.8 / 349.3, 32.3   329.9 / 348.1 / 372.7, 42.8
``5_1_grt``                 347.9 / 363.9 / 395.9, 48.0   352.8 / 376.4 / 405.5, 52.8
``5_route``                 316.2 / 328.0 / 343.5, 27.3   325.7 / 342.9 / 368.2, 42.4
``5_4_recover``             (no such stage)               326.3 / 343.2 / 368.5, 42.3
``6_final``                 316.2 / 328.0 / 343.5, 27.3   326.3 / 343.2 / 368.5, 42.3
==========================  ============================  ============================

The skew grows at the SRAM leaf step of ``flow/clock_finish.tcl``, in the
clock tree stage and before any repair: 12.2 ps in 1.1 against 1.7 ps in
1.0. The repair after the tree moved it by +0.5 ps (1.1) and +2.5 ps
(1.0), and no clock cell was added, removed or resized after the SRAM leaf
step in either release (1,138 and 1,092 cells). The routed repair and the
recovery stage leave the tree as it is. The cause is the bank 1 clock gate
``g_bank[1].u_bank.u_bank_gate.u_cell`` (ICGx2, at 177.2, 119.9 um). The
SRAM taps, lifted two levels in 1.1, reach its output net, where three
feed buffers (``clkbuf_sram_feed_5`` to ``_7``) were placed, and the same
step put ``clkbuf_sram_4`` on the output of the gated tree's root buffer.
The gate then drives four buffers instead of one, and all 1,166 bank 1
registers arrive 23.8 ps later on average (27.1 ps at most). The latest
register, ``g_bank[1].u_bank.evt_word_addr[33]``, moves from 345.7 ps to
372.8 ps and stays the latest at ``6_final``. Other lifted taps add 6 to 8
ps (``clkbuf_2_1_0__020337_``, ``clkbuf_4_0_0_clk``). Of the 15.2 ps of
mean insertion, 16.5 ps is already in the tree as built on the 1.1
placement (1,049 buffers against 1,018); why the tree builder made a deeper
tree there was not established.

On the worst setup path of 1.1 (``u_tag.g_way[3].u_tag.u_macro`` into
``u_tag.lru[29][2]``) sign-off's launch arrival at the SRAM is 318.6 ps
and the capture arrival at the register 291.4 ps. Without the 5% derates
the SRAM is clocked 19.6 ps before the register (24.1 ps on the flow's own
extraction), against 8.2 ps after it in 1.0, so the earlier SRAM taps
worked. The 27 ps is the derate: the two clock paths part after
``clkbuf_1_0__f_clk``, so about 200 ps of each is derated in opposite
directions, and only 13.1 ps returns as reconvergence pessimism (31.2 ps
in 1.0). Launch late minus capture early minus that credit is 9.3 ps in
1.1 against 22.2 ps in 1.0. The slack went to the data path: all 768
``u_tag.lru*`` registers lie at x = 246 to 266 um in 1.1, against 35 to 67
um in 1.0, beside the tag SRAMs. The recovery stage then took the path
from 109.4 ps to 31.3 ps in the flow's timing. Why placement moved the LRU
registers east was not traced.

A later base layout would hang no SRAM feed buffer on a clock gate's
output (tap above the gate, or one buffer per gate), share one feed per tap
net and place it toward its SRAM, so that no buffer drives a 100 um clock
wire (``clkbuf_sram_feed_40`` does now); keep ``u_tag.lru*`` in a region
beside the tag column, as the port registers are kept; and leave SRAM
output paths out of the recovery stage. None of this was run.

2 A floorplan that did not repeat
=================================

The integration runs of 1.1 used a floorplan left in a build folder by
1.0, whose stamp matched the committed files, while a clean build made
another. The cause is an input that the floorplan's stamp did not cover:
the setup repair of the floorplan step (``repair_timing -setup_margin``)
takes ``SETUP_SLACK_MARGIN`` from ``flow/config_route.mk``, which
``flow/config.mk`` includes, and that margin rose from 10 ps to 40 ps
between the releases. The two floorplans have the same rows, tracks, pins,
power grid, macros and taps and differ in the standard cells that the
repair sized (2,802 cells on another master, 63,986 cells against
63,984).

==================  ========  ================================  =================================
Run                 Commit    Setup margin                      ``2_floorplan.def`` SHA-256
==================  ========  ================================  =================================
``trace10build``    b8ef5ba   10 ps                             ``06082e06...``
``trace11fpa``      ec57e7f   40 ps                             ``9551655d...`` (as the 1.1 build)
``trace11fpb``      ec57e7f   40 ps                             ``9551655d...``
``trace10m40``      b8ef5ba   40 ps (changed for the trace)     ``9551655d...``
``trace11m10``      ec57e7f   10 ps (changed for the trace)     ``06082e06...``
==================  ========  ================================  =================================

The step repeats: two clean builds of one commit (``trace11fpa``,
``trace11fpb``) gave byte-equal databases at eight threads. A system call
trace of ``trace11fpa`` showed that the floorplan step reads
``flow/config_route.mk``. The fix puts that file into the floorplan's
stamp (commit "Floorplan stamp: include flow/config_route.mk"). In the
stale 1.0 build folder, ``make floorplan`` did nothing before the fix
(``trace-stale-old``) and redid the floorplan after it, without redoing
synthesis (``trace-stale-new``). A clean ``make gds`` after the fix
(``trace-fix``) wrote the final DEF of 1.1 again, SHA-256
``e462a1c1324deb52f97582055b3892f4e6c7e9f376872e09b484d35ec2e70c7b``, the
same as the rebuild of 1.1 that the ECO of release 1.2 starts from.

Other inputs that no stamp covers stay as they are, since none changed
between the releases: the sign-off command's SDC procedures that the
constraints source, the run-time platform (covered through the synthesis
stamp), the flow's makefile and scripts, and the tools themselves.
