=====================================================
Run 46: release 1.5, the low-power top laid out again
=====================================================

In test mode release 1.4 cleared the counters and their snapshot ``status_hold`` at once
on either reset pin, but the AHB side's copies of the counts, ``skipped_count`` and
``record_count``, kept ``hresetn`` alone. An ``hclk`` edge that copied a snapshot just
after ``core_rst_n`` fell could therefore take it while the pin was clearing it, and
SKIPPED and BLOCKS then showed some bits of the count and others cleared until the next
snapshot. The mend is a third patch, ``lp/lp_copy_mend.patch``, which ``make lp-src``
applies after release 1.4's two. The copies now take ``count_copy_reset_n``, which is
``hresetn & (core_rst_n | !test_mode)``: ``hresetn`` alone in functional use, as before,
and both reset pins in test mode, as the counters and their snapshot.

Only the top's RTL changes. The top was laid out once with ``make lp-top`` from commit
6fe7822 and passed its recording sign-off. The engine's layout of run 44 stands, since its
sources did not change, and its sign-off was recorded again because its bench reads the
top's RTL. It gave the same figures. No ECO or metal change was used, so no ECO script or
patch of this change stands in the tree.

Torn copy
=========

A zero-delay run samples every bit at one instant, so ``tests/counter_clear`` plants the
capture window's spread on the AHB side: bits 7:0 of both counts reach the copies 0.5 ns
late. Its run with ``+test_mode +reset_while_counting +reset_at_take`` waits until BLOCKS
has passed 0x103, drops ``core_rst_n`` 0.2, 0.3 or 0.45 ns before an ``hclk`` edge that
copies a snapshot whose BLOCKS has bits set both above bit 7 and in bits 7:0, and holds it
for 40 ``hclk`` cycles. It judges both copies after every ``hclk`` edge of the reset,
besides the AHB reads of BLOCKS and SKIPPED in turn. On release 1.4:

::

  counter clear: reset 0: the hclk edge at 4033.300 ns, 0.200 ns after core_rst_n fell, copies record_count 00000003, neither 0, its value before the edge 000000fe nor the snapshot's count at the fall 00000103
  counter clear: BLOCKS reads 00000003 30.2 ns after core_rst_n fell, count before the reset 00000106, last read 000000fe
  counter_clear: torn-take-before: 3 of 3 resets copied a torn count, 2 torn BLOCKS reads

========= ============ ==================== ===================== ====================
lead      snapshot     copy, release 1.4    read, release 1.4     release 1.5
========= ============ ==================== ===================== ====================
0.2 ns    0x103        0x003                BLOCKS 0x3, 30.2 ns   0 at every edge,
                                            after the fall        every read 0
0.3 ns    0x105        0x005                none                  the same
0.45 ns   0x104        0x004                BLOCKS 0x4, 10.4 ns   the same
                                            after the fall
========= ============ ==================== ===================== ====================

At the 0.3 ns lead the torn copy stood for 60 ns, until the next snapshot, in which the
bench read SKIPPED only, so its AHB reads alone miss it and the copy check catches it.
Without the planted skew release 1.4 copies 0 at all three edges. The case's SKIPPED
count is 0x20 in every snapshot, below 0x100, so only BLOCKS can tear here. The bench's
``torn-take`` target requires all three leads to fail on release 1.4 and none on release
1.5, and is part of ``all``, which CI and ``make signoff`` run.

Layout
======

Sign-off counts 7,725 cells after synthesis against release 1.4's 7,677. The change
itself is one gate and a new reset net for 64 flops, and where synthesis spent the other
cells was not traced. Global route ended 149 tracks over the
adjusted capacity on 113 edges, none short of tracks, and detailed routing left no
violation. Before the routed repair the flow read setup -0.042 ns, and the repair closed
it:

::

  routed timing: func mode, slow corner, setup 0.154 ns, TNS 0.000 ns, hold 0.126 ns
  routed timing: func mode, fast corner, setup 2.561 ns, TNS 0.000 ns, hold 0.004 ns

The flow's fast-corner report, one corner in its session, reads hold at ``cf_tag[7]``
at +0.004 ns, where the routed repair, with both corners loaded, read ``cf_tag[12]`` at
+0.072 ns. Sign-off, which measures the port budgets from its own reference pins, read
+0.082 ns for the worst hold of the level. The difference was not traced further.

=============================== ==================== ====================
figure                          engine (run 44)      top
=============================== ==================== ====================
cells after synthesis           36,094               7,725 (7,677)
global route, after repair      5,461 tracks over    149 over on 113
                                the adjusted         edges, none short
                                capacity on 3,098
                                edges, none short
detailed routing                0 violations         0 violations
flow's routed timing, setup     +0.100 ns            +0.154 ns (+0.380)
flow's routed timing, hold      +0.082 ns            +0.004 ns (+0.073)
sign-off, setup and hold        +0.159 ns, +0.081 ns +0.164 ns, +0.082 ns
                                                     (+0.398 ns, +0.071 ns)
workload power                  16.70 mW             74.80 mW (74.81)
=============================== ==================== ====================

Figures in parentheses are release 1.4's (run 44). The top's setup moved by 0.23 ns with
one gate more, as the top's layout has moved before with the engine's views alone
(*Integration guide*, "Known limits").

Sign-off
========

Both levels were signed off whole with ``--record``, the engine from run 44's layout and
the top from this run's:

::

  SIGNOFF PASS t1_engine_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hinterland_t1_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: ... synth_cells=7725 ... power_mw=74.799 ...

The engine's figures in ``runs/signoff.csv`` did not change. Its mutants were caught 26 of
30 and 16 of 20, and the top's 27 of 30 and 19 of 20, with the survivors of run 44 under
the same numbers (engine 6, 12, 13, 20, 95, 100, 102 and 108, top 11, 23, 28 and 108).
The top's coverage is 99.42% of lines and 98.89% of branches. Over the workload the top's
own logic draws 8.01 mW (8.02), of which 4.51 mW in its clock network, and the block
74.80 mW (74.81).
