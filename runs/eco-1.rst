===========================================
Release 1.2: metal-only ECO on release 1.1
===========================================

Release 1.2 gives ID the value 0x4B520002 and STATUS bit 2 the sticky
FABRIC_ERROR flag (Kagu-RAU Interface, section 10), as a metal-only ECO on
the final database of release 1.1, whose base layers the NIC top holds.
The RTL, model and testbench changes are the patches in ``eco/``; ``make
eco`` and ``make eco-final`` build the ECO as the flow variant ``eco1``
beside the 1.1 build, which stays as it was.

1 Runs
======

The runs are listed below. All ran on this machine from commit ``dcf8176``
and the ECO-only commits after it, which leave the 1.1 flow as it is.

=======================  ==============================================================================
Run                      What it did
=======================  ==============================================================================
``base-1.1-rebuild``     ``make gds`` from an empty build folder: the 1.1 final DEF, SHA-256
                         ``e462a1c1...70c7b``, the same as the clean build after the floorplan stamp
                         fix (``runs/traces-1.1.rst``)
``eco-1``                ``make eco eco-final``: terms, spares, incremental route, final database and
                         GDS of the ECO
``eco-checks-1``         the own checks of the ECO: spares, views, abstract, equivalence, scan shift,
                         reset check, view check
``tb-bench-4``,          the testbench patch: bench, coverage and mutants of ``kagu_rau_eco1`` on the
``tb-bench-5``           patched RTL and bench
``signoff-eco-2``        ``signoff run signoff/kagu_rau_eco1.toml --record`` on the ECO database
=======================  ==============================================================================

2 The change on the spares
==========================

The mapping, the terms that the change joins and why each group was taken
are in Kagu-RAU Specification, section 16, and the spares used and left in
Kagu-RAU Integration, section 9. Twenty cells of groups 21, 17, 20 and 9
are used; no cell was added, removed, moved or resized, fill and taps
included.

The read data path of 1.1 has 34 to 55 ps of setup at SS on bits 0 to 2,
and the spare groups stand over 40 um from the register block. The first
attempts put the new logic in series with the data input (worst setup
-384 ps at SS in the stage's own extraction) and then beside it on the
first-chosen spares (-135 ps), and both also loaded nets of the counters'
critical paths. The stage that stands forces only inputs with slack: an OR
input of bit 0 and the hold group of the last gate of bits 1 and 2, and it
taps each term on the copy that arrives first while its own paths keep 60
ps (30 ps for the write performed). Two faults of the stage were found by
its own checks before the sign-off run and fixed: three joined nets had
been left as new open nets (caught by the equivalence of the ECO netlist
and now by the stage, which fails on a net with no driver or no load), and
the flag had tapped the error registers' own outputs, which lie on the
counters' adders (20.7 ps at SS; the copies with slack are taken now).

The ECO stage's own extraction gave the figures below (run ``eco-1``).

==================================================  ================  ================
Figure                                              1.1               1.2
==================================================  ================  ================
Worst setup, ``func``, SS                           +30.01 ps         +29.95 ps
Worst hold, ``func``, FF                            +12.15 ps         +12.15 ps
Setup into ID bit 0, ID bit 1, STATUS bit 2, SS     +34.4, +40.7,     +32.2, +39.9,
                                                    +55.1 ps          +51.2 ps
Setup into the flag's register, SS                  (spare, tied)     +195.3 ps
Standard-cell leakage at TT                         19.802 uW         19.801 uW
Nets routed again                                   \-                44
Router violations after the incremental route       \-                0
==================================================  ================  ================
