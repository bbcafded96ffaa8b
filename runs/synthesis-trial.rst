===========================================
Run record: trial synthesis and entry count
===========================================

1 Runs
======

The whole RTL was synthesized flat at the SS corner (RVT and LVT, 888.889 ps)
with the project's synthesis script. Run ``syn-06`` used the RTL of commit
``3b43a4a`` with ``COALESCE_ENTRIES`` at 6. Runs ``syn-01`` and ``syn-02``
used commit ``9f5a320`` with the parameter at 1 and 2, each in a scratch copy.

The counts by unit of ``syn-06`` are given in the following table, against
the estimates of the specification.

=====================================  ========  ==========
Unit                                   Cells     Estimate
=====================================  ========  ==========
``kr_bank`` (8 copies)                 32,313    17,600
``kr_coalescer`` (8 copies, 6 each)    29,047    23,200 (8 each)
``kr_miss``                            14,351    7,000
``kr_tag``                             3,320     4,500
``kr_ingress``                         2,892     2,000
``kr_event_queue``                     2,765     2,000
``kr_response``                        2,324     1,500
``kr_csr`` and ``kr_axil``             2,232     3,000
Top-level glue                         430       \-
Total                                  86,993    61,000
=====================================  ========  ==========

The banks and the miss unit are about twice their estimates. In the banks the
write buffer merges in place and forwards from registered selects, which costs
compare and select logic per entry. In the miss unit the two fill-buffer and
two writeback-buffer lines (2,048 flip-flops) and sixteen 40-bit line compares
dominate.

2 Entry count
=============

The counts below set ``COALESCE_ENTRIES``. The placed count at six entries
comes from run ``place-06`` (``placement-first.rst``), whose growth from
synthesis was 104,178 / 89,549 = 1.163.

==========  ==================  =========================
Entries     Synthesized cells   Placed cells (estimate)
==========  ==================  =========================
1           63,725              74,100
2           69,056              80,300
6           89,549              104,178 (measured)
==========  ==================  =========================

Two entries come nearest 80,000 placed cells, so the parameter was set to 2
in commit ``b15320d``. The count after clock-tree synthesis and hold repair
will be higher. It is recorded with the first routed run.
