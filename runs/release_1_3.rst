======================================================
Run 42: release 1.3, the low-power pair laid out again
======================================================

Four faults of release 1.2 were mended in one change. Three are in the RTL of the
low-power pair, whose patch ``lp/lp.patch`` takes the mends, and one is in the
constraints of the shift mode, which every level reads. The frozen RTL and the released
levels stay as they were. ``make lp-engine`` and ``make lp-top`` laid out both low-power
levels once from the new patch (run 42, commits a4a82f9 and 662f7b8), and both passed
whole recording sign-offs. No ECO was used, so no ECO script or patch of this change
stands in the tree.

Drain rate
==========

With ``cf_ready`` high, a record without passes left its beats in groups of four, 1, 1, 1
and 3 cycles apart. Two causes lay between the drain and ``cf_``. The drain started with 4
output credits, but a credit returns to its count five edges after the select that spent
it (column register, output register, the merge's repeater, the buffer head, the pin
registers, then ``credit_return``), so four credits carried four beats in six cycles. The
drain also handed a received group on, and loaded the next stripe of a block without
passes, only once its emission was empty, which cost an idle cycle every 16 columns.

The drain now starts with six credits and each of the merge's beat buffers holds six
beats. The hand-off and the zero-stripe load may also fall in the cycle that selects the
last column, which a new register ``emit_one`` marks beside ``emit_left``. The new bench
``tests/drain_rate`` measures the rate from the first beat to the last:

=========================================== ====================== ======================
record, ``cf_ready`` high                   release 1.1.1 sources  release 1.3
=========================================== ====================== ======================
64x64, one word, no passes                  1,533 cycles           1,023 cycles
64x16, one word, no passes                  381 cycles             255 cycles
64x64 of 8 planes after a stall             1,533 cycles           1,023 cycles
64x64 of 12 planes after a stall            1,533 cycles           1,271 cycles
32x32 of 12 planes after a stall            381 cycles             311 cycles
=========================================== ====================== ======================

The first three are judged (limits 1,030, 262 and 1,030 cycles) and the 12-plane records
are reported. A third cause stays: the drain reads a group into its one receive buffer only
after the group before it has been handed on, in ceil(c/4) + P + 4 cycles for c columns and
P decoded planes, so 16 columns with nine or more planes, and narrower groups, leave gaps
(*Integration guide*, "Known limits"). Every beat of every run
matched the case. The bench's workload figure rose from 1.0499 to 1.0577 coefficients a
cycle, and the small-block figure from 0.8383 to 0.8496.

The credit stall bench counted four idle credits and opened its stalls five beats before
a block's end. It now takes the credit count as an argument, six on the derivative and
four on release 1.1.1, and opens each stall one beat more than that before the end: 23
of its 24 stalls leave the drain with every credit out, and both planted branch gate
faults still hang. The four-state bench deleted its expected beats at the edge at which
a beat was taken, which beats in every cycle showed, and now deletes them between edges.

Short resets
============

The bank store's check ``$past(bk_gnt[i] && !bk_we[i], 3) |-> bk_rvalid[i])`` spanned a
core reset that fell between a grant and the check and had ended by then. The checks that
look back now wait for as many edges after a reset, counted in a register that only
simulation reads. ``tests/short_reset`` gives a 5 ns core reset while a lane of
``u_engine0`` has a read in flight, then in test mode a pulse within one cycle and resets
of one and two cycles while the engines decode:

::

  release 1.1.1:  ERROR: .../t1_bank_store.sv:170: granted read 0 returns no data
                  4 read checks fired, 5 checks in all
  release 1.3:    short reset bench: PASS, every beat right, assertions judged by the exit code

Counter snapshot
================

``status_hold``, which the core reset does not clear, sampled SKIPPED and BLOCKS, which
the core reset cleared at once. A core reset now clears them at the second ``core_clk``
edge after it asserts, through ``u_count_clear_sync``, and the snapshot takes
``config_valid`` through ``u_config_valid_sync``. ``tests/counter_clear`` drops
``core_rst_n`` 0.2, 0.3 and 0.45 ns before an edge at which a snapshot is loaded while
records leave:

::

  release 1.1.1:  counter_clear: FAIL: counter bits change at 4048.271 ns, 7.207 ns after
                  the rising core_clk edge at 4041.064 ns
  release 1.3:    counter_clear: PASS

A simulation without delays samples every bit at one instant and cannot tear a snapshot,
so the bench checks the cause, a counter bit that changes off a rising edge. With the
snapshot's low bytes planted 0.5 ns late, release 1.1.1 shows BLOCKS as 0x0000_0004 for a
count of 0x0000_0104, and release 1.3 shows no torn read. CORE_DOWN and the counters now
follow a core reset two ``core_clk`` edges later.

scan_en in the shift mode
=========================

Sign-off held ``scan_en`` at 0 in the functional mode and at 1 in the shift mode, so no
signed-off mode timed its change. Three shift modes of the top were run on the frozen
layouts with ``signoff run --only slack,sdc,constrained,exceptions``.

The first freed ``scan_en`` and put a false path between the clocks through it, the second
bounded every path from ``scan_en`` to the 40 ns shift period, and the third left the
crossings' 7.4 ns bound on it:

::

  1  FAIL  constrained: crossings/shift: core_clk to hclk: no bound on the paths to
           host_reset_held$_DFF_PN0_/SCE, u_ahb_regs.clockgate$_1/SCE and 101 more; hclk to
           core_clk: no bound on the paths to north_reset_stage$_DFF_PN0_/SCE,
           south_reset_stage$_DFF_PN0_/SCE and 2832 more
     FAIL  exceptions: 2 of 18 exceptions match no path in any mode: set_false_path at
           constraints/hinterland_t1/shift.sdc:33, set_false_path at constraints/hinterland_t1/shift.sdc:34
  2  PASS  slack, constrained, exceptions
     FAIL  sdc: limits/shift: set_max_delay: 40 (at most 7.4)
  3  FAIL  slack: setup/shift/slow_1p08V_125C: -16.522 ns (at least 0), scan_en to
           u_engine3/scan_en; 2937 of 9036 endpoints miss

``scan_en`` arrives on both clocks with the tester's 10 ns, so its arrival on one clock
reaches the other clock's flops. The sign-off takes neither a false path nor a bound above
7.4 ns there. The top's shift mode therefore keeps ``scan_en`` at 1, and flat timing has
an enable mode, the shift mode with ``scan_en`` free and each of its paths bounded to the
shift period, in which ``scan_en``'s own worst paths join the verdict. A 40 ns wire
planted into ``u_engine3/scan_en`` fails it. The engine has one clock, so its shift mode
leaves ``scan_en`` free and its sign-off times the change to every scan enable and clock
gate:

=============================== ================= ================= ===================
level (frozen layouts)          scan_en setup     scan_en hold      shift mode
=============================== ================= ================= ===================
``t1_engine`` sign-off          +24.822 ns        (+0.035 ns worst  timed endpoints
                                                  of the mode)      42,129 to 52,825
flat timing, enable mode        +10.988 ns        +0.113 ns         slow and fast
=============================== ================= ================= ===================

The kit-update and functional ECO engines passed the same checks (+0.156 and +0.126 ns
of setup, as before), so ``runs/signoff.csv`` takes their new endpoint counts.

Layouts
=======

The routed timing below is the flow's own, from ``make lp-engine`` and ``make lp-top``;
the sign-off figures are from the recording sign-offs.

=============================== =================== ===================
figure                          release 1.2         release 1.3
=============================== =================== ===================
engine cells after synthesis    33,025              32,743
engine routed setup, hold       +0.071, +0.055 ns   +0.347, +0.014 ns
engine sign-off setup, hold     +0.134, +0.060 ns   +0.380, +0.079 ns
engine workload power           15.60 mW            16.18 mW
top cells after synthesis       6,864               7,660
top routed setup, hold          +0.299, +0.088 ns   +0.042, +0.047 ns
top sign-off setup, hold        +0.357, +0.087 ns   +0.102, +0.054 ns
whole block workload power      69.60 mW            72.74 mW
=============================== =================== ===================

The engine draws 0.58 mW more than release 1.2's, 0.49 mW of it in the clock network.
Synthesis gave it 333 clock gates against 267 and 282 fewer cells, and its wires grew
from 3.55 to 3.91 m with the new placement. Both goals stay met (25.0 and 107.0 mW).

The top grows by 796 cells, most of them the 2 x 82 flops that each of the four beat
buffers gains. Its worst setup path, in the flow's routed timing and in sign-off alike,
runs from ``u_dispatch.engine_idle[0]`` to the clock gate of engine 0's forward register
in the north strip (+0.102 ns at sign-off), which the change does not touch. Its slack
moved with the new placement.

Both recording sign-offs passed every check but ``record``, whose figures then went into
``runs/signoff.csv``. The top's first recording run ran beside the engine's and failed
its power, IR, DRC and LVS checks, which read the engine's finished report. It passed when
run again after the engine's. The engine's mutant survivors are those of release 1.2's
draw. The top's draw holds mutant 23 in place of 21 (*Specification*, "Mutant survivors
of the derivative").

A layout not kept
=================

A review of the change found two faults of its own in test mode: ``record_sent`` and
``skipped_sent`` lost their reset with the change, so a record that leaves just before a
reset between two edges counts after it, and ``u_config_valid_sync`` has no reset, so a
power-up pulse that no edge sees leaves CORE_DOWN unknown (*Design review*, "Release 1.3
review", R3 and R6). The mend gave both flags the counters' reset and the synchronizer the
core reset, and the test-mode run of ``tests/counter_clear`` passed on it. The top laid
out with it missed hold at the input stage:

::

  fail hold/func/fast_1p32V_m40C: -0.074641 ns (at least 0), cs_data[31] to
       u_input_stage.pin_word[31]$_DFF_P_/D; 9 of 7380 endpoints miss, by 0.2184 ns in all

The routed repair had read that path at +0.052 ns on its nominal extraction. With a
routed hold margin of 0.2 ns the repair could not reach every end under the margin
(2,958 of them), and the flow's routed timing still read -0.041 ns at ``cs_data[13]``.
Both layouts were dropped, and release 1.3 keeps the RTL of commit 99dd68a. The
test-mode run stands as a listed miss (``make -C tests/counter_clear testmode``, outside
CI), which fails on release 1.3:

::

  counter clear: test mode power-up: STATUS reads 0000000X in read 2 after the release
  counter clear: test mode, core_rst_n pulse: counted after the pulse, BLOCKS 00000001 and SKIPPED 00000001
  counter clear: test mode, hresetn pulse: counted after the pulse, BLOCKS 00000001 and SKIPPED 00000001

What was not checked
====================

The 12-plane drain rate is measured and not judged. The counters' clear in test mode and
the top's ``scan_en`` change in sign-off are listed in the integration guide's *Known
limits*. The drain's unit proof now compares release 1.3's drain with itself.
