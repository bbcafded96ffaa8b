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
This record gives the bench runs on the change and the three layout runs
made on it. The layout of this RTL is not closed, and it has no sign-off
run yet.

1 Runs
======

The runs are listed below. Flow runs use 8 threads, sign-off runs 4 or 6
jobs.

====================  ========  ==================================================================
Run                   Commit    What it is
====================  ========  ==================================================================
``bench-27-before``   76d16f3+  ``signoff run --only lock,design,bench`` on the RTL of release 2.0
                                with the testbench of the lock: bench FAIL, 12 of 16 items
``bench-27a``         b1fac37   the same on the changed RTL: 16 of 16 items pass
``function-27``       b1fac37   ``signoff run -j 4 --only lock,design,bench,coverage,mutants``:
                                5 passed, 1.000 atomics per cycle, hit latency 6 cycles
``base-e1``           b1fac37   ``make gds``: recovery check failed (hold 8.71 ps at FF)
``base-e2``           7770e73   ``make gds`` with hold-buffer drivers kept at their size: GDS,
                                outline 293.004 x 209.520 um, over the outline limit
``base-e3``           744ea22   ``make gds`` with the outline held: recovery stage stopped
                                (setup -26.5 ps at SS on its new wires)
``route-check-e3``    744ea22   ``make route-check`` on the routed database of ``base-e3``
``ci-3.0``            e8d20b7   ``.ci/run`` on a clean checkout with an empty home: passed in 36
                                min, its route check equal to ``route-check-e3``, two rows pending
====================  ========  ==================================================================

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
buffer. The change adds the A-line compare to the admission, which also
reaches ``req_ready`` through the skid register's next state, and it adds
loads on the MSHR line registers. Which of these moved the placement of the
path is not yet known. The recovery stage stops on this path, so
``base-e3`` has no final database, GDS or views.

4 Open
======

- The layout of the changed RTL is not closed. ``tb/pending`` lists the
  setup of both configurations (``kagu_rau:slack``, ``kagu_rau_1200:slack``)
  so that the route check in CI passes while the item is open.
- No sign-off run, record run, view, abstract check or release run has been
  made on this RTL. Release 2.0 (``961a9e0``) stays the signed-off release.
- ``runs/signoff.csv`` still holds the figures of release 2.0.
