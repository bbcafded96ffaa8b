=========================================
Run record: first floorplan and placement
=========================================

1 Result
========

Runs ``place-06-1`` to ``place-06-5`` placed the six-entry design
(``syn-06``, 89,549 cells) on the designed floorplan. The die is
305.424 x 218.160 um (1.400:1) and the core was 62.0% full at the
floorplan. The last run held 104,178 placed cells, 10,582 taps and end caps
and the 41 macros, 66% of the core. Setup slack at SS with scan flip-flops,
clock gates, 5% OCV and 27 ps uncertainty is given below (ideal clocks).

=====  =======================================  =========  ==========
Run    Change                                   WNS (ps)   TNS (ns)
=====  =======================================  =========  ==========
1      no repair at placement                   -374       -260
2      setup repair added                       -101       -23
3      RTL update, higher synthesis effort      -141       -38.4
4      higher repair effort                     -109       -7.4
5      port registers held at their edges       +19.3      0
=====  =======================================  =========  ==========

2 Diagnosis
===========

In runs 2 to 4 the worst paths started or ended at port registers that the
placer had pulled toward the middle of the die, so both the port budget and
the internal path paid for the distance. Holding the port registers in 20 um
strips along their edges cured them. Placing whole units in their planned
regions was tried as well and gave -390 ps against -141 ps, because the
banks' request broadcast and the event return then stretched across the die.
Units therefore place freely, and only the port registers and macros are
fixed.

The worst paths of run 5 are listed below.

=======================================================================  =========
Path                                                                     Slack
=======================================================================  =========
``req_data`` (400 ps budget) to ``u_ingress`` ``req_ready``              +19 ps
bank event register, window compare, arbiter, event-queue write          +35 ps
``u_coalescer`` aged flag, ``u_response`` claim count                    +43 ps
=======================================================================  =========

The window departure loop was nearly all logic (about 24 cells and 790 ps).
It was shortened in commit ``9f5a320``: voluntary departures are now
requested from registered state, and a forced departure enters only the last
select. Synthesis puts the loop at 714 ps, against 967 ps before, with unit
boundaries kept.

3 Not checked
=============

Clocks were ideal. A trial clock tree showed the bank clock-gate enables
missing by up to 205 ps before repair, because the gates' clock arrived
about 245 ps ahead of the launching registers. Commit ``9f5a320`` also moved
the bank gate enable onto a register. These runs were made at six entries and
are not repeated at two.
