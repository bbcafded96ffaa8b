..
   -----------------------------------------------------------------------------
   spares.rst  Run record: spare cells and the lost port buffer
   -----------------------------------------------------------------------------

==================================================
Run record: spare cells and the lost port buffer
==================================================

1 Spares placed
===============

Run ``spares-1`` is ``make place`` and then ``make route gds`` on the
frozen netlist of ``route-15``, with ``flow/spares.tcl`` sourced after the
scan-enable tree (commit ``80b8ae1``). It placed 28 spare groups of 11 cells,
14 of them in the port strips. Every spare survived the repairs and the
legalizer, and ``scripts/check_spares`` passed on the placed, routed and
final DEF and on the final netlist::

    check_spares: .../6_final.v: 28 groups, 308 spare cells, 83854 other instances
    check_spares: every spare is tied off and unloaded

Each spare flip-flop ends on a leaf of the ``clk`` tree (for example
``spare_00_flop`` on ``clknet_leaf_70_clk``). The floorplan check, the
route check, the scan shift of the final netlist (16 chains, 17,627 flops)
and the equivalence of the routed netlist with the RTL passed. The sign-off
command's ``structure`` check passed its 7 items.

2 Port buffer lost in the clock-tree repair
===========================================

Sign-off's ``electrical`` check failed one item on ``spares-1``::

    FAIL  electrical   12 of 13 items passed, 649 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: req_data[76]

In the placed DEF ``req_data[76]`` drove a buffer (``rebuffer17334``). The
setup repair after the clock tree, which removed 711 buffers and rewrote
logic, folded that buffer into an AO21 gate, so the port drove the gate's
``A2`` pin from the clock-tree stage on. The spares did not touch that net.
They moved the placement slightly, and the repair took another course than
in ``route-15``, where every port kept its buffer. The repair can do this on
any run, so ``flow/clock_finish.tcl`` now gives every input port that
meets logic after that repair a BUFx2 beside its first load. Run
``spares-2`` repeats ``spares-1`` from the clock tree with that change::

    Input ports given a buffer again: 1 req_data[76]

3 Figures
=========

The figures of the three runs are listed below, from the flow's own reports
(WNS at SS, hold at FF), with the spares counted apart from the logic.

=========================================  ==============  ==============  ==============
Figure                                     ``route-15``    ``spares-1``    ``spares-2``
=========================================  ==============  ==============  ==============
Spare groups / cells                       0 / 0           28 / 308        28 / 308
Logic cells in the final netlist           85,115          83,813          83,466
Clock tree WNS / hold (ps)                 +33.6 / +10.0   +37.0 / +9.0    +37.0 / +9.0
Global route, edges over capacity          9               306             9
Detailed route markers                     0               0               0
Final WNS / hold (ps)                      +42.8 / +12.3   +46.7 / +9.9    +35.3 / +10.2
Sign-off ``electrical``                    13 of 13        12 of 13        not finished
=========================================  ==============  ==============  ==============

On ``spares-2`` the route check, the floorplan check, the spare check, the
scan shift, the equivalence with the RTL, and sign-off's ``structure`` (7 of
7) and ``equiv`` (6 of 6) passed. Its ``electrical``, ``clocks``,
``constrained`` and ``crossings`` runs had not finished when this record
was written, and DRC and LVS were not run.
