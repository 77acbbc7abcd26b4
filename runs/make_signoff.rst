=====================
make signoff, run 15
=====================

``SIGNOFF_RECORD=1 make signoff`` ran on a fresh clone of commit 159cf1a with
an empty build folder. It synthesized and laid out both levels to GDS, ran
the whole sign-off of each with ``--record``, and then the project's own
checks and their fault cases. It took 51 minutes on the shared machine, with
other runs beside it, and ended ``signoff: 14 passed, 0 failed``. Both
sign-offs pass, and the engine's recorded figures equal those of engine run
12 in every digit.

::

  signoff: engine_layout: pass (242 s)
  signoff: engine_signoff: pass (1225 s)
      SIGNOFF PASS t1_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  signoff: top_layout: pass (98 s)
  signoff: top_signoff: pass (954 s)
      SIGNOFF PASS hinterland_t1: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: power_sources: pass (5 s)
  signoff: flat_timing: pass (70 s)
  signoff: scan_shift: pass (36 s)
  signoff: reset_four_state: pass (13 s)
  signoff: ir_sum: pass (3 s)
  signoff: current: pass (37 s)
  signoff: top_floorplan: pass (2 s)
  signoff: faults: pass (52 s)
  signoff: scan_faults: pass (36 s)
  signoff: reset_faults: pass (21 s)
  signoff: 14 passed, 0 failed

Timing
======

Sign-off's slack check, each level timed on its own, the top with the
engines' hand-off Liberty views:

============ ======== ============ ============ ============ ============
mode         corner   engine setup engine hold  top setup    top hold
============ ======== ============ ============ ============ ============
func         slow     +0.301 ns    +0.123 ns    +0.267 ns    +0.255 ns
func         typical  +2.790 ns    +0.092 ns    +1.722 ns    +0.142 ns
func         fast     +3.110 ns    +0.042 ns    +2.544 ns    +0.066 ns
shift        slow     +1.227 ns    +0.123 ns    +6.430 ns    +0.255 ns
shift        fast     +4.810 ns    +0.042 ns    +7.019 ns    +0.066 ns
============ ======== ============ ============ ============ ============

TNS is 0 in every mode and corner at both levels. The flat timing of the top
with the four engines' routed netlists and sign-off's extraction of both
levels, without the core_clk port budgets, which the top's sign-off judges:

============ ======== ============ ============ ============ ============
mode         corner   setup WNS    setup TNS    hold WNS     hold TNS
============ ======== ============ ============ ============ ============
func         slow     +0.306 ns    0            +0.128 ns    0
func         fast     +4.418 ns    0            +0.043 ns    0
shift        slow     +6.430 ns    0            +0.128 ns    0
shift        fast     +7.019 ns    0            +0.043 ns    0
============ ======== ============ ============ ============ ============

The engines' registers see core_clk 0.280 ns before the top's registers on
average in the flat netlist.

Layout and power
================

========================================== =============================== ===============================
figure                                     engine                          top
========================================== =============================== ===============================
die                                        1,548.96 x 1,462.86 um          6,441.12 x 1,618.26 um
die_area_um2                               2,265,910                       10,423,400
core_area_um2                              2,228,590                       10,244,000
standard-cell area                         992,740 um2                     323,649 um2
global routing, tracks over capacity       4,734, each edge with free      219, each edge with free
                                           tracks                          tracks
router and antenna violations              0 and 0                         0 and 0
DRC markers (without the extra rules)      0                               0
LVS faults                                 0                               0
static IR drop, worst, VDD and VSS         0.065% and 0.064%               0.409% and 0.401%
IR drop of engine and top added            0.474% (VDD), 0.465% (VSS)      limit 3%
supply current, worst share of the limit   0.563 (Via1 to Via4)            0.612 (Via1 to Via4)
power, workload, typical corner            30.07 mW                        128.1 mW, engines included
coverage, lines and branches               99.26% and 98.89%               99.37% and 99.04%
mutants caught                             27 of 30, 14 of 20              26 of 30, 19 of 20
========================================== =============================== ===============================

The top's floorplan check found channels of 25.44, 24.96 and 25.44 um, every
engine pin on its planned edge, 4 register stages from ``cs_`` to each
engine's input register and 3 from each engine's output register to ``cf_``.
The scan shift simulation shifted every chain of both routed netlists at
40 ns, and the four-state run found no control output unknown after reset.
Every fault case failed its check as it must.

Left out
========

The design-rule deck ran without the kit's extra rules and without density
at both levels, and the SRAMs and, at the top, the engines are black boxes to
DRC and LVS, judged in their own runs. All gate-level simulations run
without delays.

A stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal joins, ran once by hand on the top's GDS of this run with the
engines merged (23 minutes). It found no marker. It is not part of
``make signoff``, and no bad input was tried on it.
