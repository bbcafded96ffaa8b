..
   -----------------------------------------------------------------------------
   clock-hold.rst  Run record: SRAM and port-register clock taps
   -----------------------------------------------------------------------------

================================================
Run record: SRAM and port-register clock taps
================================================

1 Cause
=======

The final netlist of ``route-15`` holds 9,196 hold buffers. Leaving the
scan shift class aside, 1,666 sit on port inputs (1,499 of them on ``fill_``
inputs), 816 on SRAM inputs and 820 between registers (Run record: worst
paths and hold buffers by class, section 5).

The SRAM clock pins were hung on the register tree at the level of the
register leaves. A macro pin loads 25 fF behind a wire of several microns,
so its clock came a median 9 ps (FF) and 13 ps (SS) after the mean arrival
at the registers, on top of the macros' 50 ps hold time. The fill entries
sat on the mean (median 1 ps ahead at FF) against a zero minimum input
delay counted from that mean, so every short fill path needed about 37 ps
of hold buffers under the hold margin and the derates.

2 Fix
=====

Two changes to the tree were run, both in ``flow/clock_finish.tcl`` on the
placement of ``route-15``:

* Run ``clock-1`` (commit ``29f746c``) feeds each SRAM leaf buffer one level
  above the feed of the nearest register leaf, and gives each of the two
  fill gates (``g_fill_gate``, 1,032 registers) a buffer of its own fed one
  level above its former leaf.
* Run ``clock-2`` (commit ``7ffd59d``) keeps the SRAM taps and puts the fill
  gates back on their leaf.

A first try at the fill registers, in which their 42 leaf buffers were fed
one level higher, loaded the first buffer behind each fill gate with about
20 leaves. A leaf stage then took up to 42 ps (FF) where it had taken 19,
the fill entries stayed on the mean, and the try was dropped at CTS.

Counted by the same class rules on the CTS database, the SRAM-input hold
buffers fell from 723 to 370 (``clock-1``) and 349 (``clock-2``), and the
port-input ones from 528 to 364 with the fill gates moved. After global routing, though, the hold repair of ``clock-1``
put 1,972 buffers on ``fill_`` inputs, and the port-input class median skew
rose from 13.2 to 22.0 ps, although the fill entries were clocked 5 ps (FF)
and 15 ps (SS) ahead of the mean in the final parasitics. The fill gates
were put back on their leaves for ``clock-2``. Why the class rose after
global routing was not traced.

3 Results
=========

The hold buffers of the final netlist are listed below by class, from
``make timing-classes`` on each final database.

====================  ============  ============  ============
Class                 ``route-15``  ``clock-1``   ``clock-2``
====================  ============  ============  ============
SRAM inputs           816           472           387
Port inputs           1,666         2,110         1,462
of which ``fill_``    1,499         1,972         1,319
Reg-to-reg            820           811           552
Sum of the three      3,302         3,393         2,401
Scan shift            5,894         5,354         5,153
Total                 9,196         8,747         7,554
====================  ============  ============  ============

The worst setup slack of each class that moved is given below in ps, at SS
with the flow's parasitics.

====================  ============  ============  ============
Class                 ``route-15``  ``clock-1``   ``clock-2``
====================  ============  ============  ============
``req_`` in           +52.6         +42.9         +48.2
``fill_`` in          +63.5         +30.1         +72.0
SRAM inputs           +63.7         +91.2         +87.2
SRAM outputs          +46.0         +95.9         +80.0
Other reg-to-reg      +42.8         +15.5         +18.3
Block                 +42.8         +15.6         +18.3
====================  ============  ============  ============

In ``clock-2`` the macro clocks arrive a median 12 ps (FF) and 21 ps (SS)
ahead of the mean arrival at the registers, and the SRAM-input class lost
429 buffers. The port-input and reg-to-reg classes fell too, with the port
registers on their own leaves. Their skew moved by a few picoseconds
through the loads that the SRAM feeds added to the upper levels of the tree,
and that was not traced to single leaves. The three classes hold 2,401
buffers against 3,302, so the goal of well below 2,400 is not reached.

The SRAM output class gained 34 ps, and its worst path now starts at a
tag macro instead of the high half of the event queue. The worst path of the block is
again the carry of the 128-bit event counter of ``u_csr``, now at +18.3 ps::

    Startpoint: u_csr.count_pulse[0]$_DFF_P_
    Endpoint: u_csr.counter[30]$_DFFE_PP_
         37.02  407.88 v hold39347/Y (BUFx2_ASAP7_75t_R)
         43.66  499.94 v hold36509/Y (BUFx2_ASAP7_75t_R)
                 18.29   slack (MET)

``count_pulse`` is clocked a median 3 ps (FF) ahead of the counter
registers, where it was 1 ps behind them in ``route-15``. The hold repair
put buffers on its output nets ahead of the fan-out, so the long carry
paths pay for the short ones. The same happened in ``clock-1`` (+15.6 ps).
The fill gates of ``clock-1`` cost the ``fill_`` inputs 42 ps of setup
slack against ``clock-2``. The worst hold slack at FF is +10.1 ps (scan shift).

4 Not checked
=============

Run ``clock-check``, ``signoff run --only clocks,slack`` on the final
database of ``clock-2``, had not finished when this record was written, so
the port-register window, the skew and the slack with sign-off's own
extraction are not checked here. ``make route-check`` passed on
``clock-2`` (18 items, worst setup +18.29 ps and hold +10.09 ps). The typical corner was not run by the flow, and the SRAM
views are typical only, so every path through a macro is an estimate. The
port-register window of the sign-off command is 5% of the period or 30 ps,
and which of the two binds was not found out, so the fill gates of
``clock-1`` were kept well inside 30 ps (15 ps at SS) but were not judged by
the command. The arrival figures are midway between early and late, from
the timer on the final netlist and the flow's parasitics. The scan chains
were not restitched, and the hold buffers that they will drop were not
estimated. The ``u_csr`` counter path was not fixed.
