==============
Kit-update ECO
==============

The kit update bans sg13g2_buf_16, sg13g2_inv_16, sg13g2_mux4_1 and
sg13g2_dlygate4sd1_1, and raises the wire capacitance per unit length by 10%
on Metal1 to TopMetal1. ``make kit`` derives the update from the installed
kit into ``build/kit`` at every run. It changed 1,113 values and removed the
four cells from each corner's Liberty, for example:

========================================== ============= =============
value                                      kit           derived
========================================== ============= =============
Metal 5 over substrate, 0.21 um, coupling  0.000117766   0.000129543
Metal 5 over substrate, 0.21 um, fringe    1.60253e-05   1.76278e-05
Metal2 estimate, pF/um                     1.69121E-04   0.000186033
signal wire estimate, pF/um                1.73072E-04   0.000190379
TopMetal1 estimate, pF/um                  none          0.000121935
sg13g2_mux4_1 in the slow Liberty          present       removed
========================================== ============= =============

Extracted with the derived rules, every one of the 47,027 nets of the run 18
engine read 1.10000 times the capacitance of the kit's rules (median, 1st to
99th percentile 1.09999 to 1.10001) and the same resistance (``make
kit-check`` in run 20; run 16's engine read the same ratios).

The ECO (``eco/eco.tcl``, run by ``make eco``) reads each frozen routed
database, replaces every banned instance in place by the allowed cell that
keeps its timing, times the layout on the derived extraction scaled to each
corner as sign-off scales it, repairs slew, capacitance, setup and hold with
every unchanged cell locked, and routes again only the nets whose pins
changed or moved, then fills and streams the GDS. The engine ECO comes first,
then its hand-off views under the new capacitance, then the top ECO against
them, with all four engines taking the ECO engine's GDS.

Run 18 laid both frozen levels out again with the core reset's budget split
between them (run record *Run 18: the core reset budget across levels*) and
took the ECO again on those databases with the same script. The tables below
are run 18's. Run 17's ECO, on the run 16 layouts, is summarized at the end.

Replacements and changes
========================

================================= =================== ===================
figure                            engine              top
================================= =================== ===================
banned instances, frozen          146                 329
sg13g2_buf_16 to sg13g2_buf_8     88                  100
sg13g2_inv_16 to sg13g2_inv_8     28                  2
sg13g2_dlygate4sd1_1 replaced     30 (dlygate4sd2_1)  225 (dlygate4sd2_1),
                                                      2 (buf_1)
sg13g2_mux4_1                     0                   0
banned instances after the ECO    0                   0
instances added                   110                 34
instances resized                 68                  6
instances moved or removed        0                   0
changed, of standard cells        178 of 46,708       40 of 14,272
                                  (0.38%)             (0.28%)
nets that lost their wires        436                 605
routing and antenna violations    0 and 0             0 and 0
================================= =================== ===================

The changed share counts every standard-cell instance added, removed,
resized or moved, other than a banned cell's replacement, over the frozen
layout's standard cells without fillers (``scripts/check_eco.py``; the
specification's section *Kit-update ECO* gives the rule). The SRAMs, the
engines' placements, the outlines and every pin are unchanged.

Timing before and after
=======================

"Before" is the frozen layout timed on the new capacitance: sign-off's slack
and electrical checks with the ECO configuration on the frozen database, and
flat timing on the extraction of those runs. "Frozen" is the same layout on
the kit's capacitance and "ECO" the ECO layout. All three come from run 18's
layouts. Setup and hold slack in ns, with TNS where it is not 0:

=============== ============ ================ ================ ================
level           mode, corner frozen           before           ECO
=============== ============ ================ ================ ================
engine          func, slow   +0.107 / +0.083  -0.135 / +0.126  +0.156 / +0.132
engine          func, fast   +0.617 / +0.035  +0.614 / +0.051  +0.614 / +0.085
engine          shift, slow  +27.92 / +0.083  +27.82 / +0.126  +27.85 / +0.132
engine          shift, fast  +29.10 / +0.035  +29.06 / +0.051  +29.08 / +0.085
top             func, slow   +0.204 / +0.249  -0.050 / +0.250  +0.243 / +0.250
top             func, fast   +2.667 / +0.070  +2.634 / +0.070  +2.638 / +0.070
top             shift, slow  +6.417 / +0.249  +6.402 / +0.250  +6.402 / +0.250
top             shift, fast  +7.014 / +0.070  +7.010 / +0.070  +7.010 / +0.070
flat            func, slow   +0.106 / +0.089  -0.135 / +0.132  +0.162 / +0.139
flat            func, fast   +4.450 / +0.037  +4.382 / +0.053  +4.448 / +0.070
flat            shift, slow  +6.417 / +0.089  +6.402 / +0.132  +6.402 / +0.139
flat            shift, fast  +7.014 / +0.037  +7.010 / +0.053  +7.010 / +0.070
=============== ============ ================ ================ ================

TNS is 0 but for these: engine before, func slow -0.800 ns (15 endpoints); top
before, func slow -0.050 ns (one endpoint); flat before, func slow -3.290 ns.
The engine's functional setup at the fast corner is the raw ``core_rst_n``
into the bypass multiplexer, which the 7.4 ns bound times from the top's
6.6 ns share. The engine's shift mode holds ``core_rst_n`` at 1 since run 18,
so its worst shift path is a scan output against the tester's quarter of the
40 ns period.

On the new capacitance the frozen engine missed setup by 0.135 ns on the MQ
lane's ``plan_r[0]`` and the frozen top by 0.050 ns on
``u_dispatch.engine_ready[0]``. The ECO closes both at sign-off, with
+0.156 ns and +0.243 ns, and flat timing passes on both pairs. The raw
``core_rst_n`` reaches ``u_engine3``'s synchronizer with +2.225 ns (frozen)
and +2.002 ns (ECO) of slack in flat timing, where run 17 had -0.026 ns and
-0.397 ns.

Worst endpoints
---------------

========= ============ ================================================ ========== ==========
level     check        endpoint                                         before     ECO
========= ============ ================================================ ========== ==========
engine    setup, slow  ``u_mq_lane.plan_r[0]``                          -0.135 ns
engine    setup, slow  bank 2 SRAM ``rdata[29]``                                   +0.156 ns
engine    hold, fast   bank 1 SRAM ``A_DIN[6]``                         +0.051 ns
engine    hold, fast   bank 1 SRAM ``A_DIN[1]``                                    +0.085 ns
top       setup, slow  ``u_dispatch.engine_ready[0]``                   -0.050 ns
top       setup, slow  ``u_dispatch.engine_ready[1]``                              +0.243 ns
top       hold, fast   ``u_ahb_regs.control_engine_enable[0]``          +0.070 ns  +0.070 ns
flat      setup, slow  ``u_engine1``'s ``plan_r[0]``                    -0.135 ns
flat      setup, slow  ``u_engine2``'s bank 2 SRAM ``rdata[29]``                   +0.162 ns
========= ============ ================================================ ========== ==========

Each row holds the worst endpoint before the ECO or after it, from
sign-off's slack check of each run.

Other figures
=============

Run 18's layouts, read by the sign-offs of run 20 (*make signoff, run 20*):

================================= =================== =================== ===================
figure                            frozen              ECO                 change
================================= =================== =================== ===================
engine wire length                3,658,452 um        3,633,907 um        -0.7%
top wire length                   1,970,249 um        1,971,057 um        +0.04%
engine cell area                  980,830 um2         979,268 um2         -0.2%
top cell area                     312,180 um2         310,195 um2         -0.6%
static IR drop, engine (VDD)      0.070%              0.074%
static IR drop, top (VDD)         0.416%              0.424%
IR drop added, VDD and VSS        0.486% and 0.472%   0.498% and 0.482%
power, top with engines           130.1 mW            131.7 mW            +1.2%
================================= =================== =================== ===================

The engine's wire length fell with 436 nets routed afresh. Its cause was not
examined on these layouts; in run 17 it was nets whose routed repair in the
frozen flow had left detours. The cell area fell at both levels although
cells were added, because sg13g2_buf_16 and sg13g2_inv_16 became cells of
size 8.

What failed or went unchecked
=============================

- The first ECO run on the run 15 layouts repaired to the flow's slew limit of
  0.75 ns and buffered the long read nets of bank 0, whose routes run round the
  SRAM column. Once routed those buffers came out 1.2 ns late. The ECO now
  repairs to the libraries' limits only and sizes without buffering in setup
  repair.
- The ECO levels' whole sign-offs of run 16 read the derived rules unscaled at
  the slow and fast corner, because sign-off takes a project's own rules as
  given, and so timed the slow corner with 10% less wire capacitance than it
  should have: +0.227 ns (engine) and +0.546 ns (top) where the corner's factor
  gives +0.058 ns and +0.184 ns. The derived kit now holds rules for each corner
  with sign-off's factors on top, and the release runs of run 17 use them.
- Sign-off of the ECO levels reads the kit's Liberty, which still holds the
  banned cells, because its frozen check links the start layout, which holds
  them. A run with the derived Liberty failed that check with 3,540 changes.
  The project's own ECO check finds banned cells instead.
- The cells that the top ECO adds beside the engines' inputs get no antenna
  diode of their own, as the frozen flow's cells do. The strict antenna deck
  on the ECO top (runs 17 and 20) judges them.
- Detailed routing stopped with DRT-1231 in no run, so the recovery that the
  closing notes describe is not scripted.

Run 17's ECO
============

Run 17 took the ECO on run 16's frozen layouts with the same script. It
replaced 195 and 188 banned instances, added 53 and 244 instances and resized
13 and 35 (0.14% and 1.98% of the standard cells changed), and passed the
release bars at both levels: engine +0.058 ns setup and +0.112 ns hold, top
+0.184 ns and +0.078 ns. Flat timing failed by 0.397 ns on the raw
``core_rst_n`` into ``u_engine3``'s synchronizer, which no level budgeted.
Run 18 closed it by splitting the bound between the levels.
