=====================================================
Workload power by clock group, release 1.1.1 baseline
=====================================================

Release 1.1.1 draws 133.53 mW over the workload, 31.43 mW in each engine and 7.81 mW in
the top's own logic. This record splits that power by where each instance's clock comes
from, which is the baseline of the budget in the specification's "Low-power derivative".
In the engine, the clock tree buffers and the flops that are clocked in every cycle draw
19.07 mW of the 31.43 mW, and the 1,587 clock gates another 3.72 mW.

What was run
============

``scripts/power_groups.py`` read the files below from sign-off run 39, which ran on a
fresh clone of commit 602a004 (release 1.1.1), for each level (``LEVEL`` is
``t1_engine_eco2`` or ``hinterland_t1_eco2``). The power tables come from sign-off's
power check at the typical corner (1.20 V, 25 C) with the bench's workload activity.

============================================ ==================================================
file                                         read for
============================================ ==================================================
``build/signoff/LEVEL/power/instances.tsv``  the power of each instance
``build/signoff/LEVEL/report.json``          sign-off's power figures, to check the sum
``build/flow/LEVEL/final.def``               the layout's connectivity
``build/flow/LEVEL/final.v``                 the same as a netlist, to compare the groups
============================================ ==================================================

The script traces each clock from its port (``core_clk``, and ``hclk`` at the top)
through buffers, inverters and clock gates (``sg13g2_slgcp_1``). A buffer or flop is
clocked in every cycle when no gate lies between it and the port. The fill, tie and
antenna cells count as other logic. The make target in ``scripts/power_groups.mk`` runs
both levels, the top with the engine's groups, and writes a text report, a JSON file and
a TSV file of each:

::

  make power-groups POWER_GROUPS=<scratch> \
    POWER_GROUPS_SIGNOFF=<clone>/build/signoff POWER_GROUPS_FLOW=<clone>/build/flow

Each level took 3 s on its DEF and 4 s on its Verilog netlist (``final.v``). Both
connectivity sources put every instance of both levels into the same group. The groups
add up to the table and to sign-off's report at each level:

::

  power groups: table total 31.4305 mW, sum of groups 31.4305 mW
  power groups: sign-off report 31.4305 mW in the level's own instances
  power groups: table total 7.8091 mW, sum of groups 7.8091 mW
  power groups: whole block 133.5312 mW
  power groups: sign-off report 133.5312 mW for the whole block

No load on a clock net other than a buffer, gate, flop, SRAM, engine or antenna cell was
found, and no flop lies off the traced clocks.

Groups
======

The whole block is the top's own instances plus four times the engine's groups. The
top's table gives the four ``t1_engine`` instances no power, because sign-off takes the
engines' power from the engine's own run. All figures are in mW.

========================================== ========= ======= ======== ========= ========
engine (t1_engine_eco2)                    instances total   internal switching leakage
========================================== ========= ======= ======== ========= ========
clock tree buffers clocked in every cycle  579       10.61   4.56     6.05      0.0003
buffers behind clock gates                 1,670     1.14    0.79     0.35      0.0013
clock gates                                1,587     3.72    3.56     0.15      0.0007
flops clocked in every cycle               1,598     8.46    8.42     0.04      0.0011
other flops                                7,558     2.62    2.55     0.06      0.0052
SRAMs                                      5         3.07    3.07     0.00      0.0010
other logic                                107,894   1.81    0.41     1.40      0.0044
sum                                        120,891   31.43   23.36    8.05      0.0139
========================================== ========= ======= ======== ========= ========

========================================== ============ ======= ============ =======
group                                      top's own    mW      whole block  mW
========================================== ============ ======= ============ =======
clock tree buffers clocked in every cycle  307          4.05    2,623        46.49
buffers behind clock gates                 677          0.29    7,357        4.87
clock gates                                54           0.12    6,402        14.98
flops clocked in every cycle               412          2.25    6,804        36.10
other flops                                2,476        0.63    32,708       11.11
SRAMs                                      0            0.00    20           12.27
other logic                                65,670       0.48    497,246      7.71
sum, engines aside                         69,596       7.81    553,160      133.53
========================================== ============ ======= ============ =======

The SRAMs' power rests on the kit's Liberty tables for the macro at the typical corner.

Counts
======

=============================================== ===================== =====================
item                                            engine                top's own logic
=============================================== ===================== =====================
clock gates, all on the always-on tree          1,587                 54 (16 on ``hclk``)
distinct nets on the gates' GATE pins           431                   43
the same, traced back through buffers           257                   41
buffers behind gates (buf_8, buf_4, buf_2)      1,670 (1,606, 1, 63)  677 (497, 67, 113)
always-on buffers (buf_8, buf_4, buf_2)         579 (342, 212, 25)    307 (154, 95, 58)
flops clocked in every cycle (sdfrbpq_1, _2)    1,597 (1,539, 58)     403 (356, 47)
other flops (sdfrbpq_1, _2)                     7,558 (7,477, 81)     2,476 (2,264, 212)
flops without scan (dfrbpq_1), always clocked   1                     9
clock pins on the always-on tree                3,190                 470 (4 of engines)
other logic cells, fill, ties, antenna cells    33,693, 73,344,       9,176, 55,290,
                                                781, 76               386, 818
=============================================== ===================== =====================

The engine's always-on tree ends at 1,587 gates, 1,598 flops and 5 SRAMs. The flops
without scan are the first stages of synchronizers, of the reset in the engine and of
resets and crossings at the top.

Registers clocked in every cycle
================================

The engine has 1,598 such flops in 206 registers. The twenty largest draw 5.56 mW of
the 8.46 mW. The 320 SRAM read-data capture flops draw 1.75 mW.

=========================================== ===== ======== =========================================== ===== ========
register                                    flops mW       register                                    flops mW
=========================================== ===== ======== =========================================== ===== ========
``u_seq.stripe_passes``                     96    0.474    ``u_seq.sum_bits``                          64    0.283
``u_banks.g_bank[2].u_sram.rdata``          64    0.367    ``u_mq_lane.local_sum``                     64    0.282
``u_banks.g_bank[3].u_sram.rdata``          64    0.366    ``u_mq_lane.u_decoder.stream``              48    0.247
``u_banks.g_bank[0].u_sram.rdata``          64    0.366    ``u_raw_lane1.bit_buffer``                  32    0.164
``u_mq_lane.above_sign``                    64    0.366    ``u_raw_lane0.bit_buffer``                  32    0.160
``u_banks.g_bank[1].u_sram.rdata``          64    0.364    ``u_mq_lane.u_decoder.mark_bit``            24    0.138
``u_mq_lane.above_sig``                     64    0.359    ``u_mq_lane.plan_r``                        25    0.136
``u_raw_lane0.line_sig``                    64    0.355    ``u_mq_lane.plan_c``                        23    0.125
``u_writer.wr_data``                        64    0.298    ``u_seg_store.g_reader[0].u_reader.window`` 24    0.120
``u_writer.word``                           64    0.298
``u_seg_store.u_sram.rdata``                64    0.284
=========================================== ===== ======== =========================================== ===== ========

At the top, 108 registers are clocked in every cycle. The largest are
``u_input_stage.pin_word`` (65 flops, 0.39 mW), ``u_cfg_cdc.status_hold`` (65, 0.37 mW),
``u_cfg_cdc.core_skipped`` (32, 0.19 mW) and ``u_cfg_cdc.core_records`` (32, 0.18 mW).
The script's report lists the rest.

Comparison with the budget
==========================

The budget in the specification's "Low-power derivative" was taken from the same run.
The totals agree. The groups differ where the budget counted by name or by activity,
and the script counts by the clock's path.

========================================== ===================== =====================
engine group                               budget                this record
========================================== ===================== =====================
clock tree buffers clocked in every cycle  654, 10.4 mW          579, 10.61 mW
buffers behind clock gates                 1,587, 1.1 mW         1,670, 1.14 mW
clock gates                                1,587 on 431 nets,    1,587 on 431 nets,
                                           3.7 mW                3.72 mW
flops clocked in every cycle               1,942, 9.8 mW         1,598, 8.46 mW
other flops                                7,213, 1.3 mW         7,558, 2.62 mW
SRAMs                                      5, 3.1 mW             5, 3.07 mW
other logic                                about 34,500, 2.0 mW  107,894, 1.81 mW
========================================== ===================== =====================

Gates and enable nets agree. The 431 enable nets are the distinct nets at the GATE pins.
Some of them are copies of an enable made by buffers that the layout inserted, and traced
back through those buffers the 431 come from 257 nets.

The budget's 1,587 buffers behind gates are the root buffers that the clock tree put at
the gates' outputs (``clkbuf_0_*``). The record also counts the 83 leaf buffers under the
largest gates, which draw 0.6 uW in all. The budget's always-on figures are matched
exactly by the 571 ``clkbuf_*`` buffers of the always-on tree and those 83 leaves (654,
10.43 mW), without the 8 buffers of the SRAM clock column (``sram_clock_*``, 0.18 mW),
which then fall into other logic (1.99 mW). Other logic holds 33,693 logic cells, 781 ties and 76
antenna cells besides 73,344 fill cells, so the budget's count leaves out the fill.

The budget's flop figures fit a count by activity. 367 flops behind gates draw at least
half the power of the median always-clocked flop (2.74 uW), together 1.39 mW. Of these, 327 are in the
MQ lane (``assembly``, ``plane_data``, ``plane_mask`` and the decoder's registers) and 40
are the segment readers' windows, behind gates whose enables are open in most cycles.
With them the flops clocked in every cycle would be 1,965 and 9.85 mW, and the other
flops 1.23 mW, close to the budget's figures. The budget's 9,155 flops are one short of
the table's 9,156, which is the one flop without scan.

At the top the budget's 984 clock buffers (651 of them sg13g2_buf_8) and 54 gates agree.
Its 2,879 flops are the table's 2,888 without the 9 flops without scan. It gives the clock
buffers 4.2 mW, where the record finds 4.05 mW always-on and 0.29 mW behind gates. The
record does not explain that difference.

Limits of this record
=====================

The groups follow the clock's path only. A flop behind a gate that is open in most cycles
counts as other flops, though it draws as much as an always-clocked flop. The script
reports such flops with a threshold of half the median always-clocked flop's power, which
is a rule of thumb.

The trace passes only buffers, inverters and clock gates. A clock through any other cell
would stop there, and the script lists such loads (there were none). Enables are traced
back through buffers only, not inverters.

The totals check allows 0.1%, which one lost instance does not reach (a gate draws about
2 uW). The script therefore also matches the table's instance names against the layout's
in both directions. ``tests/power_groups/run.sh`` makes eight cases from the engine's
inputs (a missing table or layout, a table without its header, a row removed, a row
added, the clock port renamed, a report 1% off, and the good inputs). All eight gave
their expected result on the DEF and on the netlist, in 15 s each. With the check for
layout instances missing from the table turned off in a copy of the script, the test
reported the removed row as a miss and failed.

The workload activity comes from a simulation without cell delays, so glitches are left
out, as in sign-off.

Released RTL with the derivative's flow
=======================================

``make lpbase-power`` lays out release 1.1.1's engine RTL, unchanged, with the
derivative's flow on the updated kit (``build/lpbase/flow``), and runs sign-off's power
and slack checks on it with the derivative's configuration and release 1.1.1's design
and bench. The flow differs from the released one in synthesis with a weight on power,
which gives one gate to each enable group, and in clock tree leaves of sg13g2_buf_2 or
sg13g2_buf_4. That layout met timing (setup +0.168 ns at the slow corner, hold +0.060 ns
at the fast one) and drew 22.45 mW over the workload, 8.98 mW less than the released
engine without any change of RTL. ``scripts/power_groups.py`` then split the table as
above.

========================================== ================= ================= ==========
engine group                               release 1.1.1     released RTL,     change
                                                             derivative flow
========================================== ================= ================= ==========
clock tree buffers clocked in every cycle  579, 10.61 mW     421, 5.96 mW      -4.65 mW
buffers behind clock gates                 1,670, 1.14 mW    1,856, 0.83 mW    -0.31 mW
clock gates                                1,587, 3.72 mW    282, 0.68 mW      -3.04 mW
flops clocked in every cycle               1,598, 8.46 mW    1,485, 7.87 mW    -0.59 mW
other flops                                7,558, 2.62 mW    7,665, 2.47 mW    -0.15 mW
SRAMs                                      5, 3.07 mW        5, 3.07 mW        0.00 mW
other logic                                107,894, 1.81 mW  111,142, 1.58 mW  -0.23 mW
sum                                        31.43 mW          22.45 mW          -8.98 mW
========================================== ================= ================= ==========

The 282 gates sit on 224 enable nets, all on the always-on tree, which ends at 282 gate
clock pins, 1,485 flops and 5 SRAMs instead of 1,587, 1,598 and 5. Its buffers are 234
sg13g2_buf_4, 113 sg13g2_buf_8 and 74 sg13g2_buf_2, against 212, 342 and 25. The gate
grouping and the leaf sizes together give 8.0 mW in the tree and the gates, twice the
plan's 5 mW for those two measures, because fewer gate clock pins also take away the
always-on buffers that fed them. The flops clocked in every cycle are almost unchanged,
which leaves the RTL measures their full share. The derivative's own layouts and their
figures are in the run record *Low-power derivative layouts*.

