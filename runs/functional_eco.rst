=======================================
Functional ECO of the carry, first runs
=======================================

Release 1.1 fixes the MQ decoder's carry in damaged and carry-holding segments, as the
specification's *MQ decoder* describes, as a functional ECO on the kit-update engine's
routed database (``t1_engine_eco`` of run 20, commit 8c7c5b0). These runs built the
ECO's flow and tried several forms of the RTL change and of the repair on it. Run 37's
engine passes its sign-off. Its top does not, for one check that cannot judge it.

Flow
====

``make eco2-src`` applies ``eco/eco2.patch`` to a copy of the RTL, bench, tests and model
in ``build/eco2/src``, and ``make eco2-synth`` synthesizes the patched engine with the
frozen settings. ``eco/functional_patch.py`` compares the registers of the changed unit
(``u_mq_lane.u_decoder``) between the start layout's netlist and the patched synthesis by
random simulation over 8,192 patterns, with each register's data counted only where its
clock gate opens, and proves with z3 every register that simulation finds unchanged and
every net of the start layout that it would reuse. The registers whose next state the
change alters are named in ``eco/eco2.mk`` (``chunk`` and ``code_high``) besides those that
simulation finds. For each changed register it copies the cone of the patched netlist back
to the first net that the start layout already holds. New registers take a clock gate of
the start layout with the same enable where one exists, or the free clock with a hold
multiplexer. ``eco/eco2.tcl`` applies the patch to the routed database, removes the logic
that then drives nothing, places the new cells at the middle of their connections, gives
each new register the leaf clock net and scan enable of the nearest register on the same
clock whose leaf has room, threads the new registers into the scan chain behind a
neighbour, and locks every start cell in place and out of repair. It then repairs,
legalizes and routes the new logic as the kit-update ECO does, in up to three rounds,
the first on the placement's estimate of the new wires. In run 23 the proof rejected 22
of the 89 nets that simulation first matched, and one more of 21 in a second round:
functions that differ only on rare inputs, such as a 0xFF followed by 0x80 to 0x8F, look
equal over random patterns.

Runs
====

Each run started from the kit-update engine of run 20. Slack is the ECO's own, over both
corners, on the derived extraction scaled as sign-off scales it. Changes count standard
cells against the start layout without fill cells, of 46,818, as ``make check-eco2``
counts them. Before the change the
start layout read +0.120 ns setup and +0.084 ns hold on the same extraction.

===== ===================================== ========= ========= ======= ===== ======= ======= ===== =======
run   RTL change and repair                 patch     setup     hold    added removed resized moved share
===== ===================================== ========= ========= ======= ===== ======= ======= ===== =======
21    mark queue, carry added after the     349 + 40  -1.773 ns +0.104  640   102     53      0     1.70%
      plain next value; sizing, 2 rounds
22    carry formed in each branch;          364 + 40  -0.596 ns +0.104  1,087 103     309     0     3.20%
      buffers, 3 rounds
23    oldest mark's depth in a register     395 + 46  -0.015 ns +0.104  1,113 103     466     0     3.59%
24    run 23, start cells held out of       395 + 46  -0.228 ns +0.104  1,095 103     0       2     2.56%
      repair, first round sizing only
25    carried values beside the plain one   539 + 46  -2.556 ns +0.104  1,077 102     0       26    2.57%
26    run 24 with a four-level prefix for   382 + 46  +0.094 ns +0.104  874   101     0       0     2.08%
      the carry, start cells locked, first
      round on the placement's estimate
27    run 26 with a setup margin of 0.05 ns 382 + 46  -0.056 ns +0.104  845   101     0       0     2.02%
28    run 26 built by make                  382 + 46  +0.094 ns +0.104  874   101     0       0     2.08%
29    new names escaped, clock leaves kept  382 + 46  +0.100 ns +0.104  842   101     0       0     2.01%
      within a fanout of eight
30    hold repair for misses only           382 + 46  +0.098 ns +0.084  793   101     0       0     1.91%
31    lane's reads past its context tables  382 + 46  +0.091 ns +0.083  842   101     0       0     2.01%
      defined in the patch
32    run 31, new cells legalized before    382 + 46  +0.112 ns +0.083  825   101     0       0     1.98%
      the first repair
33    run 32, legalized before the new      382 + 46  +0.083 ns +0.084  949   101     0       0     2.24%
      registers take their clock leaves
34    run 32, at most two new registers a   382 + 46  -0.180 ns +0.084  1,051 101     0       0     2.46%
      leaf
35    run 32, far new registers on a leaf   382 + 46  -0.130 ns +0.084  1,028 101     0       0     2.41%
      buffer of their own
36    run 32, two leaf buffers sized before 382 + 46  +0.020 ns +0.084  1,004 101     2       0     2.36%
      repair
37    run 32, one leaf buffer sized after   382 + 46  +0.096 ns +0.084  825   101     1       0     1.98%
      the route
===== ===================================== ========= ========= ======= ===== ======= ======= ===== =======

The patch column gives new cells and new registers. Run 21's worst path ran from the step
registers through the branch compare into the carry's shift amount, its decode and a
16-bit ripple after the code register's plain next value (10.1 ns of arrival against
8.3 ns required). Run 22 formed each branch's addend from the step registers and the
mark alone, which left the path through the oldest mark's depth, read from the queue by
its pointer and computed from the bit count and the stream count. Run 23 keeps that
depth in a register, and its worst path ran through the reused plain next value (4.05 ns)
and the synthesized ripple of the addition, where repair had put 544 buffers and resized
466 start cells, which then moved. Run 24 held every start cell out of repair. Run 25
formed the carried values of both branches from registers, but copied a second LPS
shifter with them, and missed by 2.5 ns. Run 26 writes the addition as a prefix of four
levels, which synthesis still builds 13 levels deep from the plain value, locks every
start cell in place through the ECO, and repairs the first round on the placement's
estimate: it meets timing, and changes 2.08% of the engine. Run 28 is the same ECO built by
``make eco2``. Sign-off read run 28's new registers under names that the database did not
hold (unescaped brackets), and so 128 nets with partial extraction, and one clock leaf
with 40 sinks against a fanout of eight: run 29 names them as the netlist reader does and
keeps every leaf within its fanout. In run 29 the resizer padded 49 endpoints of the new
logic for hold, none of them missing it; run 30 repairs hold misses alone, and its worst
hold is the start layout's own (+0.084 ns).

Run 31 takes the patch that defines the lane's reads past its context tables (see
*Equivalence* below). The patched synthesis then differs from run 30's in its structure,
and the patch reuses 92 frozen nets against 107. Its first round sized the new cells at
the middle of their pins, 0.201 ns of setup by the placement's estimate, but legalizing
them before the route moved 39 cells by up to 135 um, since the decoder's rows are nearly
full. The routed slack was -0.386 ns, and the second round inserted 212 buffers to mend it.
It changed 943 cells, seven over the budget. Run 32 legalizes the new cells before the
first repair, so that the repair sizes them where they stand. Its first round routed at
-0.303 ns, and three rounds closed at +0.112 ns with 926 cells changed (1.978%).

Sign-off of run 32 failed one check, ``clocks``: the eight registers of one clock leaf read
175 ps of clock slew at the typical corner, against 150 ps. Four of them are new registers of
the carry marks, 180 to 300 um from the leaf's buffer (a ``sg13g2_buf_2``). The leaves
near the decoder were full, so each new register had taken the nearest leaf with room,
and 37 of the 46 stand more than 60 um from their leaf's buffer. Only that leaf, with
four of them, passed the limit. The next worst register clock pin read 141 ps. Runs 33 to 36 tried to
keep the new registers near their buffers: legalizing them before they take their
leaves, spreading them two to a leaf, giving the far ones a buffer of their own on the
leaf's parent net, and sizing up the two leaf buffers with three or more far registers
before repair. Each moved the new registers' clock arrival, and the repair needed 124 to 226
more cells than run 32 to mend the code register's paths, past the budget. Run 37 keeps
run 32's layout and, after the last round, sizes up each leaf buffer whose new sinks read
more than 0.24 ns of slew at the slow corner, then routes its two nets again. That limit is the
typical corner's 150 ps times 1.63, the ratio of the slow to the typical slew that run
32's clock pins showed. Only the one buffer changes, to ``sg13g2_buf_4``. Its sinks read
124 ps at the typical corner, and the ECO's slack moves from +0.112 ns to +0.096 ns.
Sign-off's ``frozen`` check lists that buffer with the removed cells.

Tests of the change
===================

The new cases run on the patched copy, and each of them was also run on the released RTL,
where it fails. The unit targets are those of the MQ lane's unit tests; the top bench's run
is ``+test=carry`` of the patched bench.

=================== ================================================ ================= ===============
case                size                                             released RTL      patched RTL
=================== ================================================ ================= ===============
``lane_carry``      one damaged block, 363 MQ symbols                fails, 2 of 2     passes
                                                                     passes
``lane_damaged``    seed 11, 1,500 blocks, 6,144 damaged segments,   fails, 1,459 of   passes
                    417,222 symbols compared one by one              6,821 passes
``lane_damaged_``   seed 12, 15,000 blocks, 61,384 damaged           not run           passes
``long``            segments, 4,122,031 symbols
``decoder_damaged`` seed 7, 3,000 segments, 450,369 symbols          fails, 1,099      passes
                                                                     segments
``review_cases``    the ten cases of the design review, twice        fails, 53 symbols passes
``+test=carry``     12 records, six damaged, every engine, sent      fails, all six    passes
                    twice (full rate, then gaps and back-pressure)   damaged records
=================== ================================================ ================= ===============

Lines of the runs on the released RTL:

.. code-block:: text

   lane_carry:    block 0 pass 0 stripe 1 word 1: 0000033001330030, expected 0110033001330030
   lane_damaged:  block 4 pass 1 symbol 154 of 226: decision 0 (Qe 3001, MPS 1), expected decision 1
                  block 4 pass 1 segment, 8 bytes: ff 23 ff 87 ff 7f ff 89
                  5362 passed, 1459 failed / FAIL: mq lane
   decoder:       segment 0 symbol 57 (Qe 0085, MPS 1): decision 0, expected 1
                  segment 0, 8 bytes: 03 0f e7 1e ff 7f ff 8b
                  434590 passed, 15779 failed / FAIL: mq decoder
   review_cases:  segment 8 symbol 55 (Qe 3801, MPS 1): decision 0, expected 1
                  segment 8, 9 bytes: 40 ff 7f ff 7f ff 80 ff 8f
                  939 passed, 53 failed / FAIL: mq decoder
   top carry:     ERROR at 128114.0 ns: carry beat 4096: got tag b004 ... data 0000000000000000,
                  expected tag b004 ... data 0000fff3000f0000
                  BENCH FAIL: 4 errors in test carry

The released decoder also fails where a single carry meets a decision at a code register
of Qe - 1, which the damaged generators steer to: with the carries removed, or with single
carries that are not steered there, it passes.

Equivalence
===========

Sign-off's ``equiv`` pairs the registers of the layout and of the patched synthesis by
name and compares their next states from any state. On the layouts of runs 23 to 30 it
failed on 2 of 9,150 registers, ``u_mq_lane.step_mps`` and ``u_mq_lane.step_qe[15]``,
outside the change. The lane reads its four context tables with a five-bit number over 19
entries, and the RTL leaves a read past entry 18 open. The frozen synthesis and the
patched one filled those reads differently for these two bits, and the layout keeps the
frozen fill. No state reached from reset holds such a number, so ``make eco2-equivalence``
proved run 30's layout equal to the patched synthesis from reset (131 s).

The frozen fill was read off the start layout's netlist with z3. For each plan row and
each number c from 19 to 31, the layout's next state of every step register was compared
with its next state when the row holds an entry from 0 to 18, or with the table bit held
at 0 or 1. Every step register reads entry 16 + (c mod 4), or entry 18 where c mod 4 is 3,
but the two low bits of Qe, which read 1 and 0 (their value in every row of the Qe table).
The patch now defines the reads past the end in the lane's RTL this way, so that any
synthesis of the patched text agrees with the layout in every state. The queries were
scratch scripts over ``eco/functional_patch.py``'s netlist reader and prover, and are not
kept; sign-off's ``equiv`` is what confirms the result. It passes on run 32's layout,
and ``make eco2-equivalence`` proves the layout equal to the patched synthesis from reset
(14 s), finds the planted fault (106 s) and proves the patched synthesis equal to the
patched RTL (14 s).

Sign-off of run 37
==================

Each level's whole sign-off ran with ``--record`` on run 37's layouts, at commit 1290696
for the engine, and wrote the new levels' rows of ``runs/signoff.csv``. The same runs of
the four released levels gave the digits recorded before, but the tops' power, 130.15 and
131.65 mW where the file kept run 16's 132.43 and 133.93 mW, and the top's synthesized
cells, 6,233 where it kept the 6,224 of RTL freeze. Those rows were recorded too.

============================ ================================== ==================================
check                        ``t1_engine_eco2``                 ``hinterland_t1_eco2``
============================ ================================== ==================================
verdict                      SIGNOFF PASS, 30 passed            29 passed, ``frozen`` open
setup, slow corner           +0.126 ns (``block_width[1]`` to   +0.243 ns
                             ``u_decoder.mark_depth[5]``)
hold, fast corner            +0.085 ns                          +0.070 ns
clock slew, typical corner   122.8 ps, 0 of 9,156 pins over     passed
equiv                        9,150 of 9,150 registers           2,888 of 2,888 registers
frozen                       the 101 removed cells, the new     ``frozen.start is the final layout
                             registers and one leaf buffer      itself``
mutants                      28 of 30 and 15 of 20              27 of 30 and 19 of 20
coverage, lines and branches 99.29% and 98.63%                  99.39% and 98.81%
power, workload              31.43 mW                           133.53 mW
IR drop, own level           0.074%                             0.427%
============================ ================================== ==================================

The top's ``frozen`` check refuses a final layout that equals its start, and the top
keeps the kit-update top's layout byte for byte, since it meets its floors with the new
engine (+0.172 ns setup and +0.071 ns hold in the ECO's own timing). The pending list
gives it as a fault of the check, and ``make check-eco2 ECO_LEVEL=hinterland_t1`` stands
in. Under the release bars an open item fails its level, so ``hinterland_t1_eco2`` cannot
end ``SIGNOFF PASS`` while the check refuses it.

Run 38, ``make signoff`` with the release bars on a fresh clone of eb9ffb4, built the
same layouts again and gave the same figures (run record *make signoff, run 38*). The
engine ends ``SIGNOFF PASS`` there, and the top fails on ``frozen`` alone.

The top's frozen check against the frozen top
=============================================

A start equal to the final layout can show nothing, so the new top's frozen check now
starts from the frozen top, ``build/flow/hinterland_t1/final.def``, with the kit-update
top's list (ports, pins, pin order, outline and logic). The frozen top still holds the
banned cells, so the corners read the installed kit's Liberty, as the kit-update top's
sign-off does. ``make check-eco2 ECO_LEVEL=hinterland_t1`` keeps judging the top against
the kit-update layout, placement and clock tree included.

``signoff run signoff/hinterland_t1_eco2.toml --only frozen,slack,electrical,record`` on
the layouts of run 37 (commit 602a004):

::

  PASS  frozen       5 of 5 items passed, 25 s
  PASS  electrical   19 of 19 items passed, 25 s
  PASS  slack        42 of 42 items passed, 25 s
  PASS  record       4 of 4 items passed, 0 s
  figures: period_ns=7.407 setup_slack_ns=0.24348 hold_slack_ns=0.070282

Each kept property has 0 changes. Setup and hold with the kit's Liberty are +0.243 ns and
+0.070 ns, as with the derived Liberty, since the layout holds no banned cell and the
derived Liberty keeps the other cells as they are. The check adds figures that sign-off
does not record: 34 cells added, 335 resized, 3 moved and 511 nets rerouted against the
frozen top, the kit-update ECO's changes. Run 39 (*make signoff, run 39*) then signed off
all six levels with the release bars.

Left open
=========

* The change budget holds 9 cells (936 allowed, 927 used). Each of runs 33 to 36 moved
  the new registers' clocks and needed more than that.
* The new registers' clock leaves reach up to 300 um from their buffers. Only one of
  them passed the slew limit, and its buffer was sized, but the tree was not rebalanced.
