==========================================================
make signoff, run 20: release 1.0.1, stopped and run again
==========================================================

``make signoff`` ran on a fresh clone of commit 8c7c5b0, in which no build
folder existed, with the release bars. It was stopped once during the
sign-offs and started again in the same clone, and the second run went to
the end without a hand step:

::

  signoff: 35 passed, 0 failed

Run 19, the same run started the day before, was cut off by a shutdown of
its machine and left no result. Run 20 repeated it from the start.

First run and its stop
======================

The first run started at 13:13:31. It synthesized and laid out both frozen
levels, derived the kit update, timed the frozen levels on the new
capacitance, built both ECO levels and started the sign-offs. A CI run of the
same commit, at the lowest priority, ran beside it for its first 27 minutes.

::

  signoff: engine_layout: pass (200 s)
  signoff: top_layout: pass (66 s)
  signoff: kit: pass (2 s)
  signoff: engine_before: FAIL (94 s)
  signoff: top_before: FAIL (35 s)
  signoff: flat_timing_before: FAIL (48 s)
  signoff: banned_before: pass (0 s)
  signoff: engine_eco_layout: pass (68 s)
  signoff: top_eco_layout: pass (28 s)
  signoff: engine_signoff: signoff run signoff/t1_engine.toml -j 6 --release --out build/signoff/t1_engine
  signoff: engine_eco_signoff: signoff run signoff/t1_engine_eco.toml -j 6 --release --out build/signoff/t1_engine_eco
  signoff: antenna_strict: make check-antenna-strict
  signoff: antenna_strict_fault: make check-antenna-strict-fault

At 13:27:31, 840 s after the start, with both engine sign-offs and both
strict antenna runs going and 1,297 files under ``build/signoff``, ``make``
got a terminate:

::

  signoff: stopped, ending every step
  signoff: stopped
  make: *** [Makefile:201: signoff] Error 130
  (make exit 143 at 13:28:08)

The run ended 37 s after the signal. The stop waits half a minute for the
processes it has terminated and then kills what is left, so at least one of
them outlived the terminate by half a minute. The run does not log which.
A listing of the clone's processes 40 s after the restart showed none that
had started before it but the script that ran the test.

Restart
=======

``make signoff`` started again in the same clone at 13:28:13, with the first
run's files in place. It found the lock free, kept the layouts that make
held up to date, emptied the folders of each step before running it, and
ended at 14:34:09:

::

  signoff: engine_layout: pass (1 s)
  signoff: top_layout: pass (3 s)
  signoff: kit: pass (0 s)
  signoff: engine_before: FAIL (114 s)
  signoff: top_before: FAIL (41 s)
  signoff: flat_timing_before: FAIL (45 s)
  signoff: banned_before: pass (0 s)
  signoff: engine_eco_layout: pass (2 s)
  signoff: top_eco_layout: pass (3 s)
  signoff: antenna_strict: pass (1507 s)
  signoff: engine_signoff: pass (2014 s)
  signoff: engine_eco_signoff: pass (2032 s)
  signoff: antenna_strict_fault: pass (2339 s)
  signoff: eco_antenna_strict: pass (1559 s)
  signoff: top_signoff: pass (1093 s)
  signoff: top_eco_signoff: pass (1148 s)
  signoff: power_sources: pass (3 s)
  signoff: flat_timing: pass (48 s)
  signoff: scan_shift: pass (17 s)
  signoff: reset_four_state: pass (10 s)
  signoff: ir_sum: pass (2 s)
  signoff: current: pass (29 s)
  signoff: top_floorplan: pass (2 s)
  signoff: correlation: pass (16 s)
  signoff: eco_changes_engine: pass (5 s)
  signoff: eco_changes_top: pass (3 s)
  signoff: eco_power_sources: pass (3 s)
  signoff: eco_flat_timing: pass (50 s)
  signoff: eco_scan_shift: pass (16 s)
  signoff: eco_reset_four_state: pass (8 s)
  signoff: eco_ir_sum: pass (2 s)
  signoff: eco_current: pass (27 s)
  signoff: eco_top_floorplan: pass (1 s)
  signoff: kit_check: pass (14 s)
  signoff: handoff: pass (145 s)
  signoff: faults: pass (39 s)
  signoff: scan_faults: pass (24 s)
  signoff: reset_faults: pass (11 s)
  signoff: eco_faults: pass (91 s)
  signoff: 35 passed, 0 failed

The steps ``engine_before``, ``top_before`` and ``flat_timing_before`` time
the frozen layouts on the new capacitance. They are measured and not counted,
and they fail because those layouts miss setup there: engine -0.135 ns, top
-0.050 ns, flat -0.135 ns.

Verdicts
========

=================== ===================================================
level               release run
=================== ===================================================
t1_engine           SIGNOFF PASS, 29 passed (2,014 s)
hinterland_t1       SIGNOFF PASS, 30 passed (1,093 s)
t1_engine_eco       SIGNOFF PASS, 30 passed (2,032 s)
hinterland_t1_eco   SIGNOFF PASS, 31 passed (1,148 s)
=================== ===================================================

Each release run compared its figures with ``runs/signoff.csv`` within 2%.
Every figure there came out equal to the digits recorded but the tops' power,
which the file keeps from run 16 (130.15 mW against 132.434 mW, and
131.65 mW against 133.926 mW at the ECO top, 1.7% under each), and the top's
synthesized cells, 6,233 against 6,224 recorded at RTL freeze. The layouts'
sign-off figures equal those of run 18.

Setup at the slow corner and hold at the fast corner, functional mode:

=================== ============ ============
level               setup        hold
=================== ============ ============
t1_engine           +0.107 ns    +0.035 ns
hinterland_t1       +0.204 ns    +0.070 ns
t1_engine_eco       +0.156 ns    +0.085 ns
hinterland_t1_eco   +0.243 ns    +0.070 ns
=================== ============ ============

Mutants, fixed draw: engine 28 of 30 and 15 of 20, top 27 of 30 and 19 of 20.
Coverage of the top's bench: 99.37% of lines and 99.04% of branches.

Strict antenna deck: no marker on the frozen top (1,506 s) and none on the
ECO top (1,558 s). Its bad input gave 182 markers and failed as it must
(2,327 s).

Own checks
==========

============================= ===============================================================
check                         result
============================= ===============================================================
flat timing, frozen           func slow +0.106 ns, func fast hold +0.037 ns, shift +6.417 ns
                              and +0.037 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 4.938 ns, slack +2.225 ns
flat timing, ECO              func slow +0.162 ns, func fast hold +0.070 ns, shift +6.402 ns
                              and +0.070 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 5.160 ns, slack +2.002 ns
``core_rst_n`` at             sign-off, slow corner: +1.924 ns against 6.6 ns (frozen),
``u_engine3``'s pin           +1.714 ns (ECO); read-back of the ECO top's hand-off:
                              arrival 4.896 ns, +1.704 ns
IR drop added                 frozen 0.486% / 0.472%, ECO 0.498% / 0.482% of 1.2 V
supply current, worst share   frozen 0.567 (engine) and 0.757 (top), ECO 0.604 and 0.767,
of the DC limit               each on Via1 to Via4
ECO changes                   engine 178 of 46,708 (0.381%), top 40 of 14,272 (0.280%), no
                              banned instance, SRAMs, engines and pins unchanged
derived kit extraction        47,027 engine nets, each 1.10000 times the kit's capacitance
hand-off                      22 files, every read-back check passed
============================= ===============================================================

::

  flat timing: core_rst_n into u_engine3's synchronizer, arrival 4.938 ns, slack 2.225 ns
  flat timing: func slow, setup 0.106 ns, TNS 0.000 ns, hold 0.089 ns, TNS 0.000 ns
  flat timing: func fast, setup 4.450 ns, TNS 0.000 ns, hold 0.037 ns, TNS 0.000 ns
  flat timing: PASS
  (frozen pair)
  flat timing: core_rst_n into u_engine3's synchronizer, arrival 5.160 ns, slack 2.002 ns
  flat timing: func slow, setup 0.162 ns, TNS 0.000 ns, hold 0.139 ns, TNS 0.000 ns
  flat timing: func fast, setup 4.448 ns, TNS 0.000 ns, hold 0.070 ns, TNS 0.000 ns
  flat timing: PASS
  (ECO pair)
  eco check: changed t1_engine: 178 of 46708 = 0.381%, must be under 5% (fails at 2336) PASS
  eco check: changed hinterland_t1: 40 of 14272 = 0.280%, must be under 5% (fails at 714) PASS

What was noticed and left
=========================

* The stop took 37 s, where run 18's took 7 s: a process outlived its
  terminate, and which one was not logged.
* The top's worst supply current rose to 0.757 (frozen) and 0.767 (ECO) of
  the DC limit, on a VDD via stack at (59.31, 899.64) on the west edge, where
  run 16 read 0.621 at the ECO top. It passes. The rows there hold six of the
  ``core_clk`` tree's sg13g2_buf_8 (levels 6, 23, 24, 25 and 28 and one leaf
  buffer) within 40 um of the stack, which switch every cycle;
  the layout was not compared with run 16's.
* The engine's hold at the fast corner is +0.035 ns, below the 0.05 ns that
  the flow's repair aims at.
