=================================
Run record: first routed database
=================================

1 Run
=====

Run ``route-1`` is the first detailed route of the two-entry design, on the
RTL of commit ``57caa13`` and the clock-tree and routing scripts as they stood
before they were committed. Its routed DEF was judged by the sign-off command
with ``--only timing,layout`` (``signoff-route-1``), and its power and static
drop again after the feed points were corrected (``signoff-ir-1``). The die is
295.056 x 210.600 um.

The verdicts are given in the following table.

===========  =======  =======================================================
Check        Verdict  Figure or first items
===========  =======  =======================================================
slack        PASS     36 of 36 items, every mode and corner
electrical   PASS     13 of 13 items
corners      PASS     11 of 11 items
parasitics   PASS     3 of 3 items
placement    PASS     4 of 4 items
grid         PASS     7 of 7 items
macros       PASS     19 of 19 items
power        PASS     227.41 mW on the workload (estimate: macro power from
                      the specification's figures)
ir           FAIL     VDD 3.47% (24.3 mV) at (22.3, 6.2) um; VSS 3.36%
                      (23.5 mV) at an event-queue macro (113.4, 191.4) um
routing      FAIL     13 rules: 138 M4 shorts and 190 M4 spacing markers
                      with VDD at x = 109.3 um, y 150 to 185 um
antenna      N/A      the kit has no antenna rules
===========  =======  =======================================================

2 Diagnosis
===========

The first drop run failed because the feed points were put on the wrong
rail's straps: the grid places the VSS mesh first, so the VSS straps lie at
20 + 40 k um and the VDD straps at 40 + 40 k um. ``scripts/bump_sources``
now follows the layout.

The worst VDD drop is in the south-west corner, where the nearest VDD bump is
about 38 um away and the cells are fed sideways through the 1.6 um M8 and M9
straps and the M7 straps at 10.8 um. The worst VSS drop is at the event-queue
register files above the keep-out, which draw their estimated 2.0 mW each in
a column with few straps. Wider M8 and M9 straps and a denser M7 in those
areas are the next change. It has not been run.

The router markers sit in the channel beside the event-queue macros over the
keep-out, where the macro grid's M4 power straps leave no room for the signal
wires that reach the macro pins.
