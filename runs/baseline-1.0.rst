..
   -----------------------------------------------------------------------------
   baseline-1.0.rst  Run record: figures of release 1.0 for recovery work
   -----------------------------------------------------------------------------

====================================================
Run record: figures of release 1.0 for recovery work
====================================================

1 Database and runs
===================

Release 1.0 is the final database of run ``route-15`` (commit ``5cbd46b``,
the frozen RTL at ``COALESCE_ENTRIES`` = 1). Its final DEF is the one that
``signoff-full-5`` and the release run ``signoff-release-1`` signed off, byte
for byte (``closure.rst``). Later work that recovers power or area is judged
against the figures below. Each figure names its run.

The runs below were made on that database for this record.

======================  =======  ==============================================================
Run                     Commit   Command
======================  =======  ==============================================================
``power-1.0``           40cf9ac  ``signoff run signoff/kagu_rau.toml --only power
                                 --out build/signoff/power-1.0``
``recovery-1.0``        bbb02c3  ``make recovery-report RECOVERY_POWER=build/signoff/power-1.0``
``implementation-1.0``  40cf9ac  ``make implementation-report``, with four threads a session
======================  =======  ==============================================================

``power-1.0`` simulated the workload on the final netlist and took 654 s.
Its lines were::

    PASS  power        4 of 4 items passed, 654 s
          note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=227.52
    SIGNOFF PARTIAL kagu_rau (not signed off): 1 passed; not run: lock, design, ...

``recovery-1.0`` (``scripts/recovery_report``) classes the placed cells,
takes the TT power of every instance from ``power-1.0``, and computes SS
power in a session of its own with the SS Liberty, the same parasitics and
the same activity. It took 42 s. Its figure list is ``baseline-1.0.csv``,
which the script wrote, so that a later database can be listed against it
(``make recovery-report RECOVERY_COMPARE=runs/baseline-1.0.csv``).
``implementation-1.0`` repeated the clock-tree figures of the
implementation report of ``signoff-full-5`` exactly.

2 Placed cells by kind
======================

The placed standard cells of ``recovery-1.0`` are counted below by kind.
Each cell counts once, under the first kind in the table that fits it.
Registers and clock gates are found by their Liberty function. The clock
tree is every buffer and inverter that a clock port reaches through
buffers, inverters and clock gates, and the scan-enable tree is found the
same way from ``scan_en``. A cell whose name is not in the synthesized
netlist was added in layout: a buffer or inverter then counts as an other
added buffer (port and repair buffers), and any other cell as logic added
in layout, mostly gates that the repair restructured. Power is the sum of
internal, switching and leakage power.

=====================  ======  ======  ======  ==========  =======  =======  ===============
Kind                   Cells   LVT     RVT     Area (um2)  TT (mW)  SS (mW)  SS leakage (mW)
=====================  ======  ======  ======  ==========  =======  =======  ===============
Logic, synthesized     39,816   8,150  31,666    3,790.52    3.041    2.552           0.0942
Logic added in layout   5,662   2,861   2,801      717.15    0.757    0.655           0.0386
Registers              17,627     846  16,781    6,452.23   16.226   12.929           0.0834
Clock gates                22       0      22        6.09    0.029    0.023           0.0001
Clock tree              1,088   1,088       0      259.52    8.826    7.063           0.0560
Hold buffers            9,196       2   9,194      708.02    0.616    0.496           0.0128
Other added buffers    10,069   4,555   5,514      754.14    4.681    3.810           0.0653
Scan-enable tree        1,245       4   1,241      100.69    0.000    0.004           0.0036
Tie cells                 390       0     390       17.06    0.000    0.000           0.0000
Spares                      0       0       0        0.00    0.000    0.000           0.0000
Placed cells           85,115  17,506  67,609   12,805.42   34.176   27.531           0.3540
=====================  ======  ======  ======  ==========  =======  =======  ===============

Of the scan-enable tree, 563 buffers are those that the flow's scan-enable
script builds, and 682 were added to the tree by port buffering and repair.
Release 1.0 has no spares. The cells outside the placed count are listed
below, from the same run.

===========  ======  ======  ======  ==========
Kind         Cells   LVT     RVT     Area (um2)
===========  ======  ======  ======  ==========
Taps          9,489   9,489       0      276.70
Fillers      41,135   9,904  31,231      849.10
Decaps       59,091  26,732  32,359   12,737.09
SRAM macros      41       0       0   26,651.60
===========  ======  ======  ======  ==========

The placed count and the standard-cell area agree with ``signoff-full-5``
(85,115 cells, 12,805.4 um2) and with the Vt report of
``implementation-1.0``.

3 Threshold-voltage flavours
============================

The placed standard cells of ``recovery-1.0`` are split by flavour below,
with their leakage at both corners. The database holds no SLVT cell, taps,
fillers and decaps included, and ``implementation-1.0`` found no SLVT shape
in the GDS.

=======  ======  ==========  ========  ===============  ===============
Flavour  Cells   Area (um2)  Area (%)  TT leakage (mW)  SS leakage (mW)
=======  ======  ==========  ========  ===============  ===============
LVT      17,506    2,097.27     16.38           0.0235           0.2340
RVT      67,609   10,708.15     83.62           0.0089           0.1200
SLVT          0        0.00      0.00           0.0000           0.0000
Total    85,115   12,805.42    100.00           0.0324           0.3540
=======  ======  ==========  ========  ===============  ===============

The LVT cells are a sixth of the area and give two thirds of the
standard-cell leakage at SS. Leakage of the standard cells rises 10.9 times
from TT to SS.

4 Power
=======

Power is that of the sustained workload of the testbench, with the clock at
the signed-off period. TT is the sign-off power check's own figure per
instance (``power-1.0``). SS is the session of ``recovery-1.0``. ASAP7 has
one set of extraction rules, so both corners use the parasitics that
``power-1.0`` extracted. Each macro carries the specification's power
estimate (3.0 mW per 256x64, 1.8 mW per 256x34, 2.0 mW per 128x64 two-port
and 4.0 mW per 64x256 macro, 115.2 mW in all) on top of its Liberty view,
as sign-off adds it, and the same at both corners. Macro power is therefore
an estimate. The SRAM views are typical only, so the SS figures of the
macros are those of the typical view.

The power at TT is listed below in mW.

=====================  ========  =========  =======  ======
Part                   Internal  Switching  Leakage  Total
=====================  ========  =========  =======  ======
Standard cells            21.12      13.02     0.03   34.18
Macros, Liberty views     72.62       0.24     5.28   78.14
Macros, estimate              -          -        -  115.20
Total                     93.74      13.26     5.32  227.52
=====================  ========  =========  =======  ======

The power at SS is listed below in mW.

=====================  ========  =========  =======  ======
Part                   Internal  Switching  Leakage  Total
=====================  ========  =========  =======  ======
Standard cells            16.90      10.28     0.35   27.53
Macros, Liberty views     72.60       0.24     5.28   78.12
Macros, estimate              -          -        -  115.20
Total                     89.50      10.52     5.64  220.86
=====================  ========  =========  =======  ======

Dynamic power of the standard cells falls at SS by about the square of the
supply (0.63 V against 0.70 V gives 0.81), and their leakage rises. The
macro leakage does not change, because the typical view serves both
corners.

The TT figures are checked below against those of ``signoff-full-5``.

================================  ================  ==============
Figure                            signoff-full-5    power-1.0
================================  ================  ==============
Total (mW)                        227.5             227.52
Macros (mW)                       193.3             193.34
Standard cells (mW)               34.2              34.18
Leakage (mW)                      5.3               5.32
================================  ================  ==============

They agree within the rounding of the earlier record, as they must: the
DEF, the workload and the check are the same. Sign-off's total leakage is
almost all SRAM: 5.28 mW of the views against 0.03 mW of the standard
cells. The standard-cell figure is the sum of sign-off's sequential
(16.23 mW), combinational (9.10 mW) and clock (8.85 mW) groups. Its clock
group is the clock tree and the clock gates of section 2.

The session of ``recovery-1.0`` also runs at TT in the way that it runs at
SS, to check its method against sign-off::

    Part                   Sign-off (mW)  Session (mW)  Difference (%)
    Standard cells                34.176        34.166           -0.03
    Macros, Liberty views         78.140        78.125           -0.02

The session reads the flow's database and the platform's macro views, and
sign-off a database rebuilt from the DEF and its own copies of the views.
The macro difference lies in the four tag macros and the replay buffer,
3.0 uW each. The rest is spread over many cells, the largest about 25 nW
on clock buffers. Neither was traced further. The script fails where the two differ by
more than 1%.

5 Timing, IR drop and wiring
============================

The sign-off figures of release 1.0 are listed below from ``signoff-full-5``
(``signoff.csv`` and the README's targets), which ``signoff-release-1``
repeated within the record's 2%.

======================================  ==============  ==================
Figure                                  Limit           signoff-full-5
======================================  ==============  ==================
Worst setup slack, every mode, corner   0               +47.1 ps
Total negative slack                    0               0
Worst hold slack, every mode, corner    0               +13.2 ps
Static IR drop, VDD                     3%              1.43%
Static IR drop, VSS                     3%              1.35%
Signal wire length                      \-              1,244,391 um
Die area                                61,100 um2      61,096.6 um2
Standard-cell area                      \-              12,805.4 um2
Power at TT (estimate)                  \-              227.5 mW
======================================  ==============  ==================

The IR drop is taken at the TT power of the workload, macro estimates
included.

6 Clock trees
=============

Insertion delay and skew of both trees at the registers are listed below
from ``implementation-1.0``, on the flow's final parasitics with the
functional constraints and their derates. Insertion delay is the late
arrival at the register clock pins, and skew the latest less the earliest.

=======  ======  =========  ========  =========  ========  =========
Clock    Corner  Registers  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=======  ======  =========  ========  =========  ========  =========
clk      SS      17,532     316.2     328.0      343.5     27.3
clk      FF      17,532     181.8     190.8      205.1     23.3
csr_clk  SS      95         325.3     326.4      327.5     2.2
csr_clk  FF      95         193.1     194.1      194.9     1.7
=======  ======  =========  ========  =========  ========  =========

The 45 SRAM clock pins arrive from 318.0 to 374.7 ps at SS (190.6 to
226.3 ps at FF), and the 22 clock gates from 137.2 to 222.3 ps at SS. The
clock tree holds 1,088 buffers, all LVT, and takes 8.83 mW at TT.

7 Hold buffers by class
=======================

The hold buffers of ``route-15`` are listed below by class from
``timing-classes-15`` (``timing-classes.rst``, section 5), mode ``func`` at
FF. The total matches the 9,196 hold buffers of section 2.

============  =======  ==========  ==========
Class         Buffers  Area (um2)  End points
============  =======  ==========  ==========
SRAM inputs   816      66.48       514
Scan shift    5,894    445.08      4,473
Port inputs   1,666    137.45      1,079
Reg-to-reg    820      59.01       2,020
Total         9,196    708.02      8,086
============  =======  ==========  ==========

Together they take 0.616 mW at TT and 0.496 mW at SS (section 2).

8 Not measured
==============

The following were not measured for this record:

- Power at FF, and power in scan shift. Only the functional workload was
  run.
- SS power of the macros from an SS view: none exists, so the typical view
  stands in, and every macro figure rests on the specification's estimate.
- Glitch power, which the workload's zero-delay simulation leaves out.
- Parasitics at an SS RC corner. The kit has one set of extraction rules.
- IR drop at SS power. Sign-off judges the drop at TT power.
- A split of the other added buffers into port and repair buffers, and of
  the scan-enable tree into the flow's own tree and repair. Both are
  counted together.
- Hold buffer classes on sign-off's parasitics. ``timing-classes-15`` used
  the flow's.

The report script fails on a power run of another layout (seen with one
master changed in a copy of the power table), on a TT session more than 1%
from sign-off (cell power scaled by 10%), on an SLVT cell, and on a missing
power run. Its sessions fail on activity names that do not match the
database, and a second call on the same inputs repeated every figure of
``baseline-1.0.csv``.
