======================================================
Run 44: release 1.4, the low-power pair laid out again
======================================================

Three faults of release 1.3 were mended in one change, all in the RTL of the low-power
pair: the drain's rate for groups with many planes or few columns, and the counters and
STATUS in test mode. The mend is a second patch, ``lp/lp_mend.patch``, which ``make
lp-src`` applies after release 1.3's ``lp/lp.patch``, so the frozen RTL and the released
levels stay as they were. Both low-power levels were laid out again with ``make
lp-engine`` and ``make lp-top`` (run 44), four times at the engine and three at the top,
and the last layouts, from commit 14190b7, passed whole recording sign-offs. No ECO or
metal change was used, so no ECO script or patch of this change stands in the tree.

Drain rate
==========

Release 1.3 read a group's words only after handing the group before to its emission, so
each group of c columns and P decoded planes cost ceil(c/4) + P + 4 cycles before its
first beat. Groups of 16 columns with nine or more planes, and narrow groups, left gaps.
The drain now has two receive slots. A group claims a free slot at its first word's grant
and lands there, and the hand-off copies the oldest full slot, so the next group is read
while one waits and one is sent. The drain also asks the sequencer's gate for the next
stripe during the stripe's last group, which removes the cycle that ``FRONT_GATE`` cost
between stripes.

With two slots alone, a slot stayed claimed for w + 4 cycles of a group's w words, and a
2x64 record of one plane (two words for two beats a stripe) left 32 beats in 41 cycles. A
slot is now free in the cycle that hands it off, and a group can be handed off in the
cycle that its last word lands (2c >= w + 2). That last word first went from the banks'
read data straight into the emission's registers, which missed setup by 0.052 ns in the
engine's layout (``rdata`` of bank 2 into ``emit_planes``). It now reaches the emission
from its slot one cycle later, and the first column's select takes its bits from the
slot in that cycle.

``tests/drain_rate`` now judges every record that it sends, from the first beat to the
last, after a stall of 40,000 cycles for the decoded ones:

=============================================== ============= =========== =========== =======
record                                          release 1.1.1 release 1.3 release 1.4 limit
=============================================== ============= =========== =========== =======
64x64, one word, no passes                      1,533         1,023       1,023       1,030
64x16, one word, no passes                      381           255         255         262
64x64 of 8 planes                               1,533         1,023       1,023       1,030
64x64 of 12 planes                              1,533         1,271       1,023       1,030
32x32 of 12 planes                              381           311         255         262
64x64 of 12 planes, one nonzero sample          1,533         1,271       1,023       1,030
64x64 of 9 planes, one nonzero sample           1,533         1,085       1,023       1,030
4x64 of 2 planes (64 beats)                     105           102         63          70
1x64 of 6 planes (16 beats), read bound         108           85          52          118
24x64 of 10 planes (384 beats), read bound      648           533         405         454
2x64 of 1 plane (32 beats), read bound          82            75          31          38
=============================================== ============= =========== =========== =======

The read bound is the sum of max(c, ceil(c/4) + P) over a record's groups, plus six
cycles. The one-column record passes on every release, because the beats that the drain
had already read before the stall leave first. The bench fails on release 1.3 with
``64x64 record of 12 planes after the stall: 1024 beats in 1271 cycles from the first,
limit 1030`` and on release 1.1.1 with the record without passes. Every beat matched the
case.

A probe, not kept, sent 277 records of widths 1 to 64, heights 8 to 64, 1 to 12 planes
and fewer passes than planes through the same bench and judged each against the read
bound. Release 1.4 met it on all 277 with every beat right, and release 1.3 missed it on
175. Records that fit in the buffers (height 8 or 12, width up to 16) pass on both.

Sign-off's mutants include one of the new logic that its bench does not catch at the top
(see below). With the drain's next-stripe request limited to plane-word cycles, as that
mutant has it, the 2x64 record takes 40 cycles against its limit of 38, so the drain rate
bench catches it.

Counters and STATUS in test mode
================================

In test mode ``counter_reset_n`` is the raw reset pins, which clear the counters at once.
The merge's ``record_sent`` and ``skipped_sent`` had no reset, so a record whose last beat
was taken at the edge before a reset between two edges still counted at the edge after
it, and ``status_hold``, which a core reset did not clear, could sample counters that the
pin was clearing. Both flags and the snapshot's counts now take ``counter_reset_n``. The
snapshot's copy of ``config_valid`` (``u_config_valid_sync``) had no reset, so after a
test-mode power-up whose reset no edge saw, the first snapshots showed its power-up value.
It now takes the core reset. The test-mode run of ``tests/counter_clear``, now in CI,
fails on release 1.3:

::

  counter_clear: FAIL: test mode power-up: STATUS reads 0000000X in read 3 after the release, CORE_DOWN x, CONFIG_BUSY 0, cs_ready not yet high (24 errors)
  counter_clear: testmode-before: 20 pulses between two core_clk edges left a count

On release 1.4 every pulse leaves BLOCKS, SKIPPED and STATUS at 0, and the power-up
reads STATUS 0x3 twice, 0x1 seven times and 0x0 from the read after ``cs_ready`` rose
(111.5 ns after the release). With the snapshot's low bytes planted 0.5 ns late, the same
core resets in test mode tear BLOCKS on release 1.3 (0x7 where the count before the reset
was 0x107) and not on release 1.4. The ``hclk`` side can still take a snapshot that a
test-mode core reset clears at that edge. This follows from the RTL and was not simulated
(*Integration guide*, "Known limits").

Layouts
=======

The engine took four layouts:

* The first, with two slots alone, passed sign-off (setup +0.448 ns, hold +0.079 ns).
* The second, with the earlier hand-off, missed setup by 0.013 ns at bank 2's
  ``A_DOUT[18]``, whose capture flop stood 138 um from its pin. Timing-driven placement
  had put inverter pairs on 20 of the 320 read data nets, which the capture step does not
  follow. The low-power engine now keeps repair off those nets from the place stage on
  (``keep_read_nets``), and all 320 capture flops stand at their pins.
* The third missed by 0.052 ns on read data into the emission, as above.
* The fourth passed.

The top took three. The first, with the first engine, passed sign-off's slack check
(+0.312 ns, +0.073 ns). With the fourth engine, the north strip's dispatch paths read
0.93 ns worse once detailed routed than on their global routes, where repair had left
them at +0.59 ns, and the routed repair stopped after one round at -0.097 ns:

::

  routed timing: func mode, slow corner, setup -0.481 ns, TNS -1.809 ns, hold 0.247 ns
  u_dispatch.engine_ready[2] to u_dispatch.claimed[0]: 5.4 mm of wire through 25 cells

The routed repair then kept every gaining round, which reached -0.010 ns nominal but left
-0.481 ns at the slow corner. The clock tree and global route repairs of the low-power top
now aim at 0.5 ns of setup, and the third layout closed. The input hold margin of the
first top (``port_hold_margin``, 0.15 ns on the ``core_clk`` inputs) stays: the layout
of this mend in run 42 missed hold at ``cs_data[31]`` by 0.075 ns in sign-off where repair
had read +0.052 ns.

=============================== ==================== ====================
figure                          engine               top
=============================== ==================== ====================
cells after synthesis           36,094 (32,743)      7,677 (7,660)
start utilization               54.1% (51.0%)
global route, after repair      5,461 tracks over    470 over on 351
                                the adjusted         edges, none short
                                capacity on 3,098
                                edges, none short
detailed routing                0 violations         0 violations
flow's routed timing, setup     +0.100 ns            +0.380 ns
flow's routed timing, hold      +0.082 ns            +0.073 ns
sign-off, setup and hold        +0.159 ns, +0.081 ns +0.398 ns, +0.071 ns
workload power                  16.70 mW (16.18)     74.81 mW (72.74)
=============================== ==================== ====================

Figures in parentheses are release 1.3's (run 43, and the synthesis of its sources in
this build).
