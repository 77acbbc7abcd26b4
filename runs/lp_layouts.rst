=============================
Low-power derivative layouts
=============================

The low-power pair, ``t1_engine_lp`` and ``hinterland_t1_lp``, was laid out with ``make
lp-engine`` and ``make lp-top`` from release 1.1.1's sources with the power patch, on the
derived kit. The first engine layout drew 15.92 mW over the workload, 15.51 mW less than
release 1.1.1's engine and 6.52 mW less than release 1.1.1's RTL on the same flow, and
met timing at once. The top took three layouts: one setup miss of 0.017 ns and one port
skew miss of 0.005 ns were mended by flow settings. Both levels then passed whole
recording sign-offs, and ``make signoff`` run 40 signed off all eight levels with them.
After that run, both levels were found to place their pins in another order than the
released levels. Both were laid out again with the released pins (section *Released
pins*), which took one more top layout, and passed whole recording sign-offs again: the
engine at 15.60 mW and the whole block at 69.60 mW, against release 1.1.1's 31.43 mW and
133.53 mW.

The figures below come from the runs named in each section, in one build folder at the
commits given. Each layout came out the same when it was built again: the engine was laid
out three times from the same inputs, and every stage's timing and sign-off's input
hashes of its DEF, GDS and netlist were the same.

Engine
======

Synthesis with a weight on power gave 33,030 cells, 9,158 of them registers, and 265
clock gates for 8,785 register bits. The layout (commit 22a8de1) was judged on its clock-tree database with ``make power-estimate
POWER_LEVEL=t1_engine_lp`` before routing, which gave 15.95 mW. The same estimate on
release 1.1.1's engine with the derivative's flow (``POWER_LEVEL=t1_engine_lpbase``)
gave 22.64 mW, where sign-off later read 22.45 mW, so the trial's RTL measures showed
6.69 mW before routing. The plan asked for at least 4 mW against
release 1.1.1 in the first trial, and the estimate showed 15.5 mW, so the layout was
routed as it stood.

::

  power estimate: t1_engine_lp 7_cts total 15.95 mW (clock 5.66, sequential 5.70, combinational 1.52, macro 3.07)
  power estimate: t1_engine_lpbase 7_cts total 22.64 mW (clock 7.73, sequential 10.32, combinational 1.52, macro 3.07)
  routed timing: func mode, slow corner, setup 0.071 ns, TNS 0.000 ns, hold 0.166 ns
  routed timing: func mode, fast corner, setup 0.631 ns, TNS 0.000 ns, hold 0.055 ns

The recording sign-off of that layout passed in 29 checks, with setup +0.123 ns at the
slow corner, hold +0.071 ns at the fast one and 15.925 mW:

::

  SIGNOFF PASS t1_engine_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=15.925 period_ns=7.407 setup_slack_ns=0.12252 hold_slack_ns=0.070885

``scripts/power_groups.py`` split its power table as in the run record *Workload power
by clock group, release 1.1.1 baseline*. All figures are in mW.

========================================== ================= ================= =================
engine group                               release 1.1.1     released RTL,     derivative
                                                             derivative flow
========================================== ================= ================= =================
clock tree buffers clocked in every cycle  579, 10.61        421, 5.96         316, 3.51
buffers behind clock gates                 1,670, 1.14       1,856, 0.83       2,342, 1.43
clock gates                                1,587, 3.72       282, 0.68         267, 0.56
flops clocked in every cycle               1,598, 8.46       1,485, 7.87       372, 1.96
other flops                                7,558, 2.62       7,665, 2.47       8,786, 3.76
SRAMs                                      5, 3.07           5, 3.07           5, 3.07
other logic                                107,894, 1.81     111,142, 1.58     113,043, 1.63
sum                                        31.43             22.45             15.92
========================================== ================= ================= =================

The RTL measures take 1,113 flops off the always-on clock, whose power falls by 5.91 mW,
and with them the always-on buffers that fed them (105 fewer, 2.45 mW less). Those flops
now sit behind gates, where they draw 1.29 mW more than the other flops did, and their
gates' trees 0.60 mW more. Of the 267 gates, 57 stand behind the raw lanes' two branch
gates, and the always-on tree ends at 210 gate clock pins, 372 flops and 5 SRAMs. The
flops left on the always-on clock are mostly the MQ lane's ``local_sum`` and the
registers that an input from outside their unit loads, which the review's finding L3
keeps there. The plan gave the RTL measures about 2.5 mW, and they gave 6.52 mW, because
the event enables reach further than the plan's list and the raw lanes are idle in most
of the workload's cycles.

Top
===

The top's RTL is release 1.1.1's, so its gain comes from the flow alone.

============ =========================================== ============ ============ ==========
layout       change                                      setup        hold         result
============ =========================================== ============ ============ ==========
1 (22a8de1)  engine's clock tree leaves (sg13g2_buf_2    -0.017 ns    +0.094 ns    slack
             and buf_4), released repair margin 0.35 ns                            fails
2 (9ada181)  routed repair margin 0.45 ns                +0.171 ns    +0.094 ns    clocks
                                                                                   fails
3 (e202d31)  released clock tree leaves                  +0.080 ns    +0.082 ns    PASS
============ =========================================== ============ ============ ==========

In the first layout the repair on extracted wires read +0.362 ns, which sign-off read as
-0.017 ns, on the enable of engine 0's forward gate in the dispatcher (from
``u_dispatch.engine_ready[3]``). The released margin of 0.35 ns covers the gap between
the repair's nominal extraction and sign-off's scaled one at the released capacitance.
With 10% more wire capacitance the gap on this long wire was 0.38 ns, so the margin went
to 0.45 ns, and sign-off's slack check read +0.171 ns. The whole sign-off of the second
layout then failed one clock item:

::

  fail port_skew/func/slow_1p08V_125C/core_clk: 0.50458 ns (at most 0.5), u_input_stage.pin_word[43]$_DFF_P_/CLK at 4.777, mean 4.273

The smaller leaves spread the port registers' clock arrivals. The top's own logic drew
7.60 mW with them and 7.78 mW with the released leaves, so the third layout keeps the
released leaves at the top. Its recording sign-off passed in 30 checks:

::

  SIGNOFF PASS hinterland_t1_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: ... power_mw=71.476 period_ns=7.407 setup_slack_ns=0.079696 hold_slack_ns=0.08167

==================================== ================ ================ ================ ================
group                                top's own,       top's own,       whole block,     whole block,
                                     release 1.1.1    derivative       release 1.1.1    derivative
==================================== ================ ================ ================ ================
clock tree buffers, every cycle      307, 4.05        363, 4.16        2,623, 46.49     1,627, 18.20
buffers behind clock gates           677, 0.29        552, 0.24        7,357, 4.87      9,920, 5.98
clock gates                          54, 0.12         55, 0.12         6,402, 14.98     1,123, 2.35
flops clocked in every cycle         412, 2.25        408, 2.23        6,804, 36.10     1,896, 10.07
other flops                          2,476, 0.63      2,480, 0.64      32,708, 11.11    37,624, 15.68
SRAMs                                                                  20, 12.27        20, 12.27
other logic                          0.48             0.40             7.71             6.92
sum                                  7.81             7.78             133.53           71.48
==================================== ================ ================ ================ ================

The top's own logic saves nothing. Synthesis with a weight on power gives it 55 gates
against 54, because its enables were already one to a gate, and the released leaves
stay. The plan's 1 mW at the top is not reached, and the block's goal of 107.0 mW is met
by 35.5 mW without it.

Own checks
==========

These ran on the third top layout and the engine above, with the recording sign-offs'
reports and extraction.

============================= ===============================================================
check                         result
============================= ===============================================================
flat timing                   func slow +0.063 ns, func fast hold +0.072 ns, shift +6.342 ns
                              and +0.072 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 5.529 ns, slack +1.628 ns
IR drop added                 VDD 0.366%, VSS 0.333% of 1.2 V
current                       worst 0.032 of the limit (TopVia2 on VDD)
floorplan and scan targets    all 11 checks on the engine (9,157 scan flops on four chains),
                              all 9 on the top
top channels, latencies       25.44, 24.96 and 25.44 um; 4 cycles in, 3 out
banned cells                  0 of 125,131 and 0 of 70,866 instances
supply feed points            42 and 42 configured and in the layout
scan shift, four-state reset  PASS on both routed netlists; four-state RTL run PASS
hand-off                      every file and read-back check passed on both levels
credit stall bench            PASS on the derivative and on release 1.1.1, both planted
                              faults caught
============================= ===============================================================

The strict antenna deck on the new top passed with no marker in 31 rules, in run 40.

Released pins
=============

The released flow constrains each pin to its side and leaves its place on that side to
``place_pins``, which follows the netlist. The derivative's new netlists therefore got
another pin order on every side with pins. Against release 1.1.1's hand-off views from
run 40, engine pins had moved up to 714 um on the north edge and 271 um on the south
edge, and top pins up to 136 um. The pin sides, the names and the outlines were the same.

Each level of the derivative now takes its signal pins' layer, place and size from the
released level's stitched layout (``scripts/released_pins.py`` and
``flow/released_pins.tcl``), and its floorplan stops unless every port is placed so.
``make check-lp-pins`` compares each routed level's pins with the released ones, and
fails on a copy with one pin moved by a track.

The engine met timing at once with the released pins (routed +0.093 ns setup and
+0.056 ns hold in the flow). The top did not: the placer put the core reset
synchronizer (``u_core_reset_sync``) at the east end of the south strip, 6 mm from
``core_rst_n`` on the west edge, and the strips' reset stages missed their 7.4 ns bound
by 5.6 ns after the tree. The routed top read -0.867 ns. Release 1.1.1's top has the
synchronizer beside its pin, so the derivative keeps it in the west column region with
the AHB units, and the next layout routed at +0.299 ns and +0.088 ns.

============================ ======================= =======================
recording sign-off           engine                  top, whole block
============================ ======================= =======================
verdict                      SIGNOFF PASS, 29 passed SIGNOFF PASS, 30 passed
setup, slow corner           +0.134 ns               +0.357 ns
hold, fast corner            +0.060 ns               +0.087 ns
workload power               15.60 mW                69.60 mW
cells after synthesis        33,025                  6,864
============================ ======================= =======================

The engine's power fell by 0.33 mW with 3% less wire, and its top by the engines' share.
The groups and own checks above are those of the first pins. ``make signoff`` run 41
gives the figures of the released pins (run record *make signoff, run 41*).

Left open
=========

The first top layout's setup miss shows that the repair's margin depends on the wire
capacitance. The 0.45 ns margin was set from one path and was not derived again for the
released levels, which keep 0.35 ns. The top's own logic keeps its power, and the plan's
gain there was not pursued, since the block's goal holds without it.
