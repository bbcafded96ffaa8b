============================
Run record: mutant survivors
============================

The sign-off mutant check ran twice with the default draw. Run
``mutants-1`` judged the testbench of commit ``516aaa8`` and run
``mutants-2`` the testbench of commit ``94c7370``.

====================  =====================  =========================
Run                   All modules (bar 26)   Control logic (bar 14)
====================  =====================  =========================
``mutants-1``         26 of 30               15 of 20
``mutants-2``         27 of 30               19 of 20
====================  =====================  =========================

Five survivors of ``mutants-1`` now fail a run: a miss entry's set count
written to its neighbour or counted up instead of down (``req_ready`` then
stays low, seen by the misses run), a write-buffer count that resets to four
(seen by the forwarding run), and AXI4-Lite write data taken from the edge
before its handshake (seen once the master drives noise outside handshakes).

Four survivors remain. They were studied by reading the RTL and by running
every testbench run on a copy of the RTL with display-only probes, which never
fired. That supports each reason below but does not prove it.

=========================================================  ====================================================
Survivor                                                   Reason no port can show it
=========================================================  ====================================================
``kr_tag``: victim valid stuck at 1                        a tag entry is written only as invalid, valid, or
                                                           valid and dirty, so dirty implies valid
``kr_ram_64x256``: replay macro clocked on the other edge  every input of the macro comes from registers, and
                                                           nothing parks or reads while a replayed word is used
``kr_miss``: bit 3 of the A-stage way reservations         admission at the input already keeps each set at
stuck at 0                                                 four or fewer claims, so this check never decides
``kr_miss``: fill-sequence way register loaded always      the head of the fill buffer and its way cannot change
                                                           while a fill is installed
=========================================================  ====================================================

Line coverage misses ``kr_axil`` lines 149 and 150 and the false arms at lines
131 and 159. The default arm of the five-state machine is unreachable, and the
acknowledge always returns by the next ``csr_clk`` edge because ``csr_clk`` is
``clk`` divided by two. Coverage still passes its bar.
