====
Runs
====

Every run that decided something has a record in this folder. The table
lists all of them. Slack is the worst at SS (setup) or FF (hold) at the stage
named, from the flow's own report unless the run is a sign-off run. A dash
means the run did not measure the figure.

======================  ========  ===============  ========  ========  =========  ================  ==============  =========================  =======================
Run                     Commit    Stage reached    WNS (ps)  TNS (ns)  Hold (ps)  Overflow          DRC             Area or cells              Record
======================  ========  ===============  ========  ========  =========  ================  ==============  =========================  =======================
``syn-06``              3b43a4a   synthesis        \-        \-        \-         \-                \-              86,993 cells               ``synthesis-trial.rst``
``place-06-1``          3b43a4a+  placement        -374      -260      \-         \-                \-              \-                         ``placement-first.rst``
``place-06-4``          3b43a4a+  placement        -109      -7.4      \-         \-                \-              \-                         ``placement-first.rst``
``place-06-5``          3b43a4a+  placement        +19.3     0         +36.5      \-                \-              104,178 cells              ``placement-first.rst``
``syn-01``              9f5a320   synthesis        \-        \-        \-         \-                \-              63,725 cells               ``synthesis-trial.rst``
``syn-02``              9f5a320   synthesis        \-        \-        \-         \-                \-              69,056 cells               ``synthesis-trial.rst``
``route-1``             57caa13+  detailed route   +10.8     0         +5.1       0                 542             \-                         ``route-first.rst``
``signoff-route-1``     57caa13+  sign-off, part   met       0         met        \-                13 rules        227.41 mW                  ``route-first.rst``
``signoff-ir-1``        57caa13+  sign-off, part   \-        \-        \-         \-                \-              3.47% drop                 ``route-first.rst``
``mutants-1``           516aaa8   testbench        \-        \-        \-         \-                \-              26/30, 15/20               ``mutants.rst``
``mutants-2``           94c7370   testbench        \-        \-        \-         \-                \-              27/30, 19/20               ``mutants.rst``
``route-10``            57caa13+  GDS              +15.0     0         +10.1      0                 0               \-                         ``signoff-first.rst``
``signoff-full-1``      57caa13+  sign-off, whole  met       0         met        \-                pending list    3.54% drop                 ``signoff-first.rst``
``route-13``            0d7db70   GDS and views    +14.6     0         +10.15     53 over reserve   0               92,760 cells               ``signoff-first.rst``
``signoff-logic-2``     e0ec327   sign-off, part   \-        \-        \-         \-                \-              structure, crossings pass  ``signoff-first.rst``
``syn-e1``              632adee   synthesis        \-        \-        \-         \-                \-              63,947 cells               ``signoff-second.rst``
``ir-grid-0``           2df49f5   drop estimate    \-        \-        \-         \-                \-              3.54% drop                 ``signoff-second.rst``
``ir-grid-2``           2df49f5   drop estimate    \-        \-        \-         \-                \-              1.70% drop                 ``signoff-second.rst``
``route-14``            2df49f5   GDS              +10.7     0         +10.1      126 over reserve  0               85,947 cells               ``signoff-second.rst``
``signoff-full-2``      2df49f5   sign-off, whole  met       0         met        \-                0 beyond stock  1.52% drop                 ``signoff-second.rst``
``signoff-full-3``      98865b7   SIGNOFF PASS     +22.0     0         +8.0       \-                0 beyond stock  1.52% drop                 ``signoff-final.rst``
``signoff-full-4``      71e7771   SIGNOFF PASS     +22.0     0         +8.0       \-                0 beyond stock  1.52% drop                 ``signoff-final.rst``
``grt-15a``             77012cd+  global route     -20.9     -48.5     -7.4       333 over reserve  \-              \-                         ``closure.rst``
``route-15``            5cbd46b   GDS              +42.8     0         +12.3      7 over reserve    0               85,115 cells               ``closure.rst``
``timing-r15``          5cbd46b   sign-off, part   +47.1     0         +13.2      \-                \-              slack, electrical pass     ``closure.rst``
``timing-classes-15``   5cbd46b   timing report    +42.8     0         +14.2      \-                \-              9,196 hold buffers         ``timing-classes.rst``
``drc-seed201..205``    5cbd46b   sign-off, DRC    \-        \-        \-         \-                0 beyond stock  316 windows                ``closure.rst``
``signoff-full-5``      d85525c   SIGNOFF PASS     +47.1     0         +13.2      \-                0 beyond stock  1.43% drop                 ``closure.rst``
``signoff-release-1``   b8ef5ba   SIGNOFF PASS     +47.1     0         +13.2      \-                0 beyond stock  1.43% drop                 ``closure.rst``
``power-1.0``           40cf9ac   sign-off, part   \-        \-        \-         \-                \-              227.52 mW                  ``baseline-1.0.rst``
``recovery-1.0``        bbb02c3   power report     \-        \-        \-         \-                \-              85,115 cells               ``baseline-1.0.rst``
``implementation-1.0``  40cf9ac   tree report      \-        \-        \-         \-                \-              12,805 um2                 ``baseline-1.0.rst``
``clock-1``             29f746c   GDS              +15.6     0         +10.2      11 over reserve   0               8,747 hold buffers         ``clock-hold.rst``
``clock-2``             7ffd59d   GDS              +18.3     0         +10.1      8 over reserve    0               7,554 hold buffers         ``clock-hold.rst``
``route-scan-1``        feb984a   GDS              +17.8     0         +9.9       8 over reserve    0               80,194 cells               ``scan-order.rst``
``timing-classes-s1``   feb984a   timing report    +16.5     0         +10.0      \-                \-              4,267 hold buffers         ``scan-order.rst``
``signoff-scan-1``      feb984a   sign-off, part   \-        \-        \-         \-                \-              structure, crossings pass  ``scan-order.rst``
``recover-0``           4d17b39   GDS              +30.0     0         +12.3      \-                0               4,392 LVT cells            ``power-recovery.rst``
``signoff-recover-0``   4d17b39   sign-off, part   +31.3     0         +13.2      \-                \-              slack, electrical pass     ``power-recovery.rst``
``recover-1``           513e9f0   GDS              +30.1     0         +11.7      \-                0               5,401 cells resized        ``power-recovery.rst``
``signoff-recover-1``   513e9f0   sign-off, part   +34.2     0         +8.9       \-                \-              slack, electrical pass     ``power-recovery.rst``
``recover-2``           13b6150   GDS              +30.0     0         +12.3      \-                0               4,460 LVT cells            ``power-recovery.rst``
``route-int-1``         6802250   detailed route   +15.9     0         +10.3      6 over reserve    0               3,220 hold buffers         ``release-1.1.rst``
``route-int-2``         11ba56e   GDS              +30.0     0         +8.3       196 over reserve  0               2,837 hold buffers         ``release-1.1.rst``
``timing-classes-i2``   11ba56e   timing report    +30.0     0         +8.1       \-                \-              2,837 hold buffers         ``release-1.1.rst``
``record-1.1``          11ba56e   sign-off, part   +34.1     0         +9.3       \-                \-              227.47 mW, 1.44% drop      ``release-1.1.rst``
``signoff-release-2``   05538be   SIGNOFF FAIL     +21.1     0         +8.9       53 over reserve   0 beyond stock  record check alone failed  ``release-1.1.rst``
``timing-classes-r2``   05538be   timing report    +30.1     0         +12.2      \-                \-              2,228 hold buffers         ``release-1.1.rst``
``recovery-1.1``        05538be   power report     \-        \-        \-         \-                \-              79,071 cells, 226.66 mW    ``release-1.1.rst``
``record-1.1b``         05538be   sign-off, part   +21.1     0         +8.9       \-                \-              release build figures      ``release-1.1.rst``
``signoff-release-3``   ec57e7f   SIGNOFF PASS     +21.1     0         +8.9       53 over reserve   0 beyond stock  29 passed, own checks      ``release-1.1.rst``
``base-figures-1``      dcf8176   sign-off, part   +21.1     0         +8.9       \-                \-              1.1 rebuilt, same DEF      ``eco-1.rst``
``tb-bench-5``          698353c+  testbench        \-        \-        \-         \-                \-              27/30, 19/20 (ECO)         ``eco-1.rst``
``eco-1``               dcf8176   ECO, GDS         +29.95    0         +12.15     \-                0               20 spares, 44 nets         ``eco-1.rst``
``signoff-eco-2``       dcf8176   sign-off, whole  +21.1     0         +8.1       \-                0 beyond stock  slew fail, 2 nets          ``eco-1.rst``
``eco-2``               9a7c054   ECO, GDS         +25.80    0         +12.15     \-                0               20 spares, 44 nets         ``eco-1.rst``
``signoff-eco-3``       9a7c054   sign-off, part   +21.1     0         +9.7       \-                \-              8 checks pass              ``eco-1.rst``
``record-eco-2``        3ee2ce9   sign-off, part   +21.1     0         +9.7       \-                \-              eco1 record anew           ``eco-1.rst``
``eco-checks-3``        3ee2ce9   own checks       \-        \-        \-         \-                \-              reset, views, abstract     ``eco-1.rst``
``net-diff-2``          e0ae484+  net report       \-        \-        \-         \-                \-              48 nets differ, 4 moved    ``eco-1.rst``
``signoff-release-4``   1889cf2   SIGNOFF PASS     +21.1     0         +9.7       \-                0 beyond stock  both configurations        ``eco-1.rst``
``drc-eco-s301..306``   1889cf2   sign-off, DRC    \-        \-        \-         \-                0 beyond stock  38 of 70 ECO windows       ``eco-1.rst``
``arrival-trace-1``     d6d115d   clock report     \-        \-        \-         \-                \-              reference moved, views     ``eco-1.rst``
``arrival-trace-2``     d6d115d   clock report     \-        \-        \-         \-                \-              reference moved, sign-off  ``eco-1.rst``
``trace10build``        b8ef5ba   GDS              \-        \-        \-         \-                \-              1.0 rebuilt                ``traces-1.1.rst``
``trace-fix``           20521ac+  GDS              \-        \-        \-         \-                \-              1.1 DEF e462a1c1           ``traces-1.1.rst``
``class-r12-1200``      1889cf2+  sign-off, part   -34.5     -18.61    met        \-                \-              1.2 at 833.3 ps            ``release-2.0.rst``
``classes-r12-1200``    1889cf2+  timing report    -34.5     \-        \-         \-                \-              classes at 1.2 GHz         ``release-2.0.rst``
``base-a``              594e817+  GDS              +20.5     0         +10.9      18 over reserve   0               124.3 ps skew              ``release-2.0.rst``
``base-c``              594e817+  GDS              +17.8     0         +13.2      \-                0               52.2 ps skew               ``release-2.0.rst``
``base-d1``             a24f89a   GDS              +21.2     0         +13.1      \-                0               54.0 ps skew               ``release-2.0.rst``
``base-d4``             4508de7   recovery stage   -4.4      \-        \-         9 over reserve    0               pins of 1.2 fixed          ``release-2.0.rst``
``base-d5``             007f71a   recovery stage   -4.2      \-        \-         \-                0               recovery check failed      ``release-2.0.rst``
``base-d6``             8736217   GDS              +28.8     0         +13.1      \-                0               64.5 ps skew               ``release-2.0.rst``
``record-d6b-1125``     8736217   sign-off, part   +67.4     0         +12.1      \-                \-              228.70 mW                  ``release-2.0.rst``
``record-d6b-1200``     8736217   sign-off, part   +26.4     0         +12.1      \-                \-              243.39 mW                  ``release-2.0.rst``
``views-d6``            8736217   views            \-        \-        \-         \-                \-              13 of 13 at each grade     ``release-2.0.rst``
``ci-2.0``              8736217   CI               +29.2     0         +13.2      \-                0               make ci passed             ``release-2.0.rst``
``signoff-release-5``   4e02867   SIGNOFF FAIL     +67.4     0         +12.1      \-                0 beyond stock  port buffers of 4 inputs   ``release-2.0.rst``
``base-d7``             65dbbe0   detailed route   +37.0     0         +13.2      \-                0               4,363 hold buffers         ``release-2.0.rst``
``signoff-release-6``   65dbbe0   SIGNOFF FAIL     +27.0     0         +12.0      \-                0 beyond stock  port skew, record (1.2)    ``release-2.0.rst``
``hold-a-1200``         65dbbe0+  sign-off, part   +25.9     0         +7.7       \-                \-              2,961 hold buffers         ``release-2.0.rst``
``hold-b-1200``         65dbbe0+  sign-off, part   +29.0     0         +11.7      \-                \-              3,044 hold buffers         ``release-2.0.rst``
``hold-c``              7552c8f+  recovery stage   -143.5    \-        \-         \-                0               3,486 hold buffers         ``release-2.0.rst``
``record-d7b-1125``     4a0217b   sign-off, part   +59.6     0         +11.7      \-                \-              227.74 mW                  ``release-2.0.rst``
``record-d7b-1200``     4a0217b   sign-off, part   +29.0     0         +11.7      \-                \-              242.36 mW                  ``release-2.0.rst``
``base-d8``             1dc672a   detailed route   +37.3     0         +13.1      \-                0               3,229 hold buffers         ``release-2.0.rst``
``slack-d8-1200``       65dbbe0+  sign-off, part   +30.8     0         +13.2      \-                \-              slack passed               ``release-2.0.rst``
``record-d8-1125``      1dc672a   sign-off, part   +65.0     0         +13.0      \-                \-              227.98 mW                  ``release-2.0.rst``
``record-d8-1200``      1dc672a   sign-off, part   +30.8     0         +13.0      \-                \-              242.63 mW                  ``release-2.0.rst``
``views-d8``            1dc672a   views            \-        \-        \-         \-                \-              13 of 13 at each grade     ``release-2.0.rst``
``stages-d8``           1dc672a   timing report    +30.9     0         +11.7      \-                \-              classes at both grades     ``release-2.0.rst``
``impl-d8``             1dc672a   report           \-        \-        \-         \-                \-              43.5 ps skew               ``release-2.0.rst``
``ci-2.1``              1dc672a   CI               +42.4     0         +13.6      \-                0               make ci passed             ``release-2.0.rst``
``ci-2.2``              f90e859   CI               +42.4     0         +13.6      \-                0               make ci passed             ``release-2.0.rst``
``signoff-release-7``   961a9e0   SIGNOFF PASS     +65.0     0         +13.0      \-                0 beyond stock  both grades                ``release-2.0.rst``
``bench-27-before``     76d16f3+  testbench        \-        \-        \-         \-                \-              12 of 16 bench items       ``window-errors.rst``
``bench-27a``           b1fac37   testbench        \-        \-        \-         \-                \-              16 of 16 bench items       ``window-errors.rst``
``function-27``         b1fac37   testbench        \-        \-        \-         \-                \-              mutants and coverage pass  ``window-errors.rst``
``base-e1``             b1fac37   recovery stage   +29.8     0         +8.7       \-                0               recovery check failed      ``window-errors.rst``
``base-e2``             7770e73   GDS              +29.7     0         +12.9      \-                0               outline over the limit     ``window-errors.rst``
``base-e3``             744ea22   recovery stage   -26.5     \-        \-         \-                0               recovery stage stopped     ``window-errors.rst``
``route-check-e3``      744ea22   route check      -48.8     \-        +13.3      \-                0               one end point, 1.2 GHz     ``window-errors.rst``
``ci-3.0``              e8d20b7   CI               -48.8     \-        +13.3      \-                0               make ci passed, 36 min     ``window-errors.rst``
``base-e4``             53f5e8d+  placement        \-        \-        \-         \-                \-              DPL-0036 in regions        ``window-errors.rst``
``syn-27``              53f5e8d+  synthesis        \-        \-        \-         \-                \-              64,249 cells at zero lat.  ``window-errors.rst``
``base-e5``             c670972   GDS              +30.1     0         +13.0      \-                0               78,532 cells               ``window-errors.rst``
``route-check-e5``      c670972   route check      +43.9     0         +13.1      \-                0               both grades pass           ``window-errors.rst``
``base-e6``             c670972+  GDS              +30.0     0         \-         \-                0               not kept                   ``window-errors.rst``
``classes-e5``          1654c9e   timing report    \-        \-        \-         \-                \-              1,842 hold buffers         ``window-errors.rst``
``record-e5-1125``      104fcf2   SIGNOFF PASS     +66.6     0         +10.1      \-                0 beyond stock  227.23 mW                  ``window-errors.rst``
``views-e5``            104fcf2   views            \-        \-        \-         \-                \-              13 of 13 at each grade     ``window-errors.rst``
``impl-e5``             104fcf2   report           \-        \-        \-         \-                \-              42.1 ps skew               ``window-errors.rst``
``record-e5-1200``      1654c9e   sign-off, part   +33.0     0         +10.1      \-                \-              241.82 mW                  ``window-errors.rst``
``classes-e5-1200``     b1979ba   timing report    +38.6     0         \-         \-                \-              loops at 1.2 GHz           ``window-errors.rst``
``classes-e5-1200f``    b1979ba   timing report    +30.4     0         +13.4      \-                \-              port classes, flow SPEF    ``window-errors.rst``
``ci-3.1``              b1979ba   CI               +43.9     \-        +13.1      \-                0               make ci passed, 35 min     ``window-errors.rst``
``signoff-release-8``   b1979ba   SIGNOFF PASS     +66.6     0         +10.1      \-                0 beyond stock  both grades                ``window-errors.rst``
``views-d8r``           961a9e0   views            \-        \-        \-         \-                \-              release 2.0 rebuilt        ``window-errors.rst``
``facts-e5``            120ecc6   report           \-        \-        \-         \-                \-              pins, spares, abstract     ``window-errors.rst``
``route-check-e5b``     283af57   route check      +37.97    0         +13.07     \-                0               one corner a session       ``window-errors.rst``
``ci-3.2``              ca7e856   CI               +43.9     \-        +13.1      \-                0               make ci passed             ``window-errors.rst``
``ci-3.3``              dd51f7a   CI               +38.0     \-        +13.1      \-                0               make ci passed, 28 min     ``window-errors.rst``
======================  ========  ===============  ========  ========  =========  ================  ==============  =========================  =======================

A commit followed by ``+`` means the run used scripts that were not yet
committed at that commit. Placement hold is with ideal clocks.

``signoff.csv`` holds the main figures that the sign-off command writes with
``--record``, which its record check compares each later run with. After a
change that moves them it is written anew by a run with ``--record``, whole
(``make signoff SIGNOFF_FLAGS=--record``) or with ``--only`` on the checks
that give the figures. The present file comes from the
database of release 2.1: ``record-e5-1125`` wrote every figure of
``kagu_rau`` in its whole run on ``base-e5``, and ``record-e5-1200`` the
figures of size, bench, placement, slack, power and routing of
``kagu_rau_1200``; the timed end points, exceptions and max delays of
``kagu_rau_1200`` stay those written on the database of release 2.0, whose
end points and constraints ``base-e5`` shares (78,236 timed end points and
10 exceptions in ``record-e5-1125`` too). Before that the file came from the
database of release 2.0: ``record-d8-1125`` and ``record-d8-1200`` wrote the
figures of size, bench, placement, slack, power and routing on ``base-d8``,
and ``record-d7b-1125`` and ``record-d7b-1200`` the timed end points,
exceptions and max delays of both configurations on ``hold-b``, whose end
points and constraints ``base-d8`` shares. The rows of the retired
configuration ``kagu_rau_eco1`` were removed.

``baseline-1.0.csv`` holds the figures of ``recovery-1.0`` on the database of
release 1.0, as ``scripts/recovery_report`` wrote them. ``make
recovery-report RECOVERY_COMPARE=runs/baseline-1.0.csv`` lists a later
database against it.

``recovery-1.1.csv`` holds the same figures of ``recovery-1.1``, on the
database of the release run of release 1.1.
