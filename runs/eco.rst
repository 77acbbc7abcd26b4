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

Extracted with the derived rules, every net of the run 16 engine read 1.10000
times the capacitance of the kit's rules (median, 1st to 99th percentile
1.09999 to 1.10001) and the same resistance (``make kit-check``).

The ECO (``eco/eco.tcl``, run by ``make eco``) reads each frozen routed
database of run 16, replaces every banned instance in place by the allowed
cell that keeps its timing, times the layout on the derived extraction scaled
to each corner as sign-off scales it, repairs slew, capacitance, setup and
hold with every unchanged cell locked, and routes again only the nets whose
pins changed or moved, then fills and streams the GDS. The engine ECO came
first, then its hand-off views under the new capacitance, then the top ECO
against them, with all four engines taking the ECO engine's GDS.

Replacements and changes
========================

================================= =================== ===================
figure                            engine              top
================================= =================== ===================
banned instances, frozen          195                 188
sg13g2_buf_16 to sg13g2_buf_8     116                 50
sg13g2_inv_16 to sg13g2_inv_8     39                  16
sg13g2_dlygate4sd1_1 replaced     40 (dlygate4sd2_1)  120 (dlygate4sd2_1),
                                                      2 (buf_1)
sg13g2_mux4_1                     0                   0
banned instances after the ECO    0                   0
instances added                   53                  244
instances resized                 13                  35
instances moved or removed        0                   0
changed, of standard cells        66 of 48,182        279 of 14,082
                                  (0.14%)             (1.98%)
nets that lost their wires        406                 430
routing and antenna violations    0 and 0             0 and 0
ECO stage run time                107 s               22 s
================================= =================== ===================

The changed share counts every standard-cell instance added, removed,
resized or moved, other than a banned cell's replacement, over the frozen
layout's standard cells without fillers (``scripts/check_eco.py``; the
specification's section *Kit-update ECO* gives the rule). The SRAMs, the
engines' placements, the outlines and every pin are unchanged.

Timing before and after
=======================

"Before" is the frozen layout of run 16 timed on the new capacitance: sign-off's
slack and electrical checks with the ECO configuration on the frozen database,
and flat timing on the extraction of those runs. "Frozen" is the same layout on
the kit's capacitance, from run 16's whole sign-off, and "ECO" the ECO layout.
Before and ECO come from run 17 (``make signoff`` on a fresh clone, with the
release bars), which rebuilt all four layouts with the same DEF as run 16,
byte for byte. Setup and hold slack in ns, with TNS where it is not 0:

=============== ============ ================ ================ ================
level           mode, corner frozen           before           ECO
=============== ============ ================ ================ ================
engine          func, slow   +0.119 / +0.102  -0.021 / +0.130  +0.058 / +0.250
engine          func, fast   +3.131 / +0.059  +3.126 / +0.069  +3.125 / +0.112
engine          shift, slow  +1.765 / +0.102  +1.644 / +0.130  +1.654 / +0.250
engine          shift, fast  +5.089 / +0.059  +5.048 / +0.069  +5.059 / +0.112
top             func, slow   +0.125 / +0.232  -0.162 / +0.244  +0.184 / +0.274
top             func, fast   +2.709 / +0.029  +2.655 / +0.036  +2.657 / +0.078
top             shift, slow  +5.496 / +0.232  +5.418 / +0.244  +5.418 / +0.274
top             shift, fast  +6.699 / +0.029  +6.673 / +0.036  +6.673 / +0.108
flat            func, slow   -0.026 / +0.107  -0.465 / +0.135  -0.397 / +0.255
flat            func, fast   +4.493 / +0.060  +4.396 / +0.071  +4.397 / +0.078
flat            shift, slow  +5.496 / +0.107  +5.418 / +0.135  +5.419 / +0.255
flat            shift, fast  +6.699 / +0.060  +6.673 / +0.071  +6.673 / +0.108
=============== ============ ================ ================ ================

TNS is 0 but for these: engine before, func slow -0.021 ns (one endpoint); top
before, func slow -0.390 ns (four endpoints); flat func slow -0.051 ns
(frozen), -1.601 ns (before) and -0.946 ns (ECO). The flat figures of the
frozen column come from run 17 too, on the run 16 layouts.

On the new capacitance the frozen engine missed setup by 0.021 ns on bank 0's
SRAM read bus and the frozen top by 0.162 ns on the dispatch paths toward the
engines. The ECO closes both at sign-off, with +0.058 ns and +0.184 ns.

Flat timing still fails after the ECO, by 0.397 ns, on one path: the raw
``core_rst_n`` from the top's port to the reset synchronizer of ``u_engine3``,
against the 7.4 ns bound on that asynchronous input. It failed by 0.026 ns in
the frozen levels already, and by 0.465 ns before the ECO. The top's sign-off
times the path to the engine's pin through the engine's timing model, where it
passes with +0.194 ns, and the engine's input buffer, wire and recovery time
take about 0.59 ns more, which no level budgets. The ECO repairs what the
top's sign-off shows, so it did not mend it. The fix is a budget at the top for
``core_rst_n`` to the engines' pins of 7.4 ns less the engine's own share, in
the frozen flow and in the ECO's repair; it was not made in this run. The
miss stands in ``signoff/pending``.

Worst endpoints
---------------

========= ============ ================================================ ========== ==========
level     check        endpoint, startpoint                             before     ECO
========= ============ ================================================ ========== ==========
engine    setup, slow  ``g_bank[0]`` SRAM ``A_DOUT[48]`` to ``rdata``   -0.021 ns
engine    setup, slow  ``g_bank[0]`` SRAM ``A_DOUT[24]`` to ``rdata``              +0.058 ns
engine    hold, fast   ``sram_wmask[97]`` to bank 1 SRAM ``A_BM[33]``   +0.069 ns
engine    hold, fast   ``sram_wmask[115]`` to bank 1 SRAM ``A_BM[51]``             +0.112 ns
top       setup, slow  ``claimed[0]`` to ``u_dispatch.engine_ready[1]`` -0.162 ns
top       setup, slow  merge ``count[0]`` to ``head_beat[55]``, eng. 2             +0.184 ns
top       hold, fast   port ``cs_data[41]`` to its pin register         +0.036 ns
top       hold, fast   ``hresetn`` removal at ``u_cfg_cdc``                        +0.078 ns
flat      setup, slow  ``core_rst_n`` to ``u_engine3``'s synchronizer   -0.465 ns  -0.397 ns
========= ============ ================================================ ========== ==========

Each pair of rows holds the worst endpoint before the ECO and the worst after
it, from sign-off's slack check of each run.

Other figures
=============

================================= =================== =================== ===================
figure                            frozen, run 16      ECO, run 17         change
================================= =================== =================== ===================
engine wire length                3,937,377 um        3,880,578 um        -1.4%
top wire length                   2,194,149 um        2,197,293 um        +0.1%
engine cell area                  998,312 um2         995,469 um2         -0.3%
top cell area                     302,869 um2         303,440 um2         +0.2%
static IR drop, engine (VDD)      0.067%              0.073%
static IR drop, top (VDD)         0.425%              0.429%
IR drop added, VDD and VSS        0.492% and 0.483%   0.501% and 0.493%
power, top with engines           132.4 mW            133.9 mW            +1.1%
================================= =================== =================== ===================

The engine's wire length fell because the ECO routed 406 nets afresh, among
them nets whose routed repair in the frozen flow had left detours.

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
  on the ECO top (run 17) judges them.
- Detailed routing stopped with DRT-1231 in no run, so the recovery that the
  closing notes describe is not scripted.
