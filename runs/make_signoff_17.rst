===============================================
make signoff, run 17: release bars, four levels
===============================================

``make signoff`` ran on a fresh clone of commit 39583f8 with an empty build
folder. It synthesized and laid out the frozen engine and top, derived the
kit update, timed the frozen levels on the new capacitance, built both ECO
levels, ran the four sign-offs with ``--release`` (the frozen pair and the ECO
pair side by side, each level in its own folder) beside the strict antenna
deck, then every own check on both pairs and every bad input. It started at
05:21 and ended after 106 minutes on the shared machine. All four layouts
equal those of run 16, DEF for DEF.

::

  signoff: engine_layout: pass (341 s)
  signoff: top_layout: pass (103 s)
  signoff: kit: pass (3 s)
  signoff: engine_before: FAIL (152 s)
  signoff: top_before: FAIL (43 s)
  signoff: flat_timing_before: FAIL (51 s)
  signoff: banned_before: pass (1 s)
  signoff: engine_eco_layout: pass (128 s)
  signoff: top_eco_layout: pass (46 s)
  signoff: antenna_strict: pass (2303 s)
  signoff: engine_signoff: pass (3111 s)
  signoff: engine_eco_signoff: pass (3176 s)
  signoff: top_eco_signoff: FAIL (1 s)
  signoff: antenna_strict_fault: pass (3504 s)
  signoff: eco_antenna_strict: pass (2288 s)
  signoff: top_signoff: pass (1567 s)
  signoff: power_sources: pass (5 s)
  signoff: flat_timing: FAIL (63 s)
  signoff: scan_shift: pass (30 s)
  signoff: reset_four_state: pass (10 s)
  signoff: ir_sum: pass (3 s)
  signoff: current: pass (40 s)
  signoff: top_floorplan: pass (1 s)
  signoff: correlation: pass (25 s)
  signoff: eco_changes_engine: pass (6 s)
  signoff: eco_changes_top: pass (5 s)
  signoff: eco_power_sources: pass (4 s)
  signoff: eco_flat_timing: FAIL (63 s)
  signoff: eco_scan_shift: pass (27 s)
  signoff: eco_reset_four_state: pass (8 s)
  signoff: eco_ir_sum: FAIL (2 s)
  signoff: eco_current: FAIL (38 s)
  signoff: eco_top_floorplan: pass (2 s)
  signoff: kit_check: pass (24 s)
  signoff: handoff: pass (201 s)
  signoff: faults: pass (46 s)
  signoff: scan_faults: pass (31 s)
  signoff: reset_faults: pass (13 s)
  signoff: eco_faults: pass (140 s)
  signoff: failed: top_eco_signoff flat_timing eco_flat_timing eco_ir_sum eco_current
  signoff: 30 passed, 5 failed

The steps ``engine_before``, ``top_before`` and ``flat_timing_before`` time
the frozen layouts on the new capacitance. They are measured and not counted,
and they fail because those layouts miss setup there (run record eco).

What failed
===========

The ECO top's release run stopped at its start: its folder held files that an
interrupted earlier run of ``make signoff`` in the same clone path had left
(the run was stopped when the ECO levels' corner rules were found unscaled).
The same command was run again by hand in the same clone, on the same layouts,
after the folder was emptied: ``SIGNOFF PASS hinterland_t1_eco: 32 passed``. The own checks that read its
report (the IR sum and the supply current of the ECO levels, and their flat timing) were run again after it, with the commands of
``scripts/signoff.sh``: the IR sum (VDD 0.501%, VSS 0.493%) and the current check passed, and flat timing failed as it had.

Verdicts
========

=================== ===================================================
level               release run
=================== ===================================================
t1_engine           SIGNOFF PASS, 30 passed (3,111 s)
hinterland_t1       SIGNOFF PASS, 31 passed (1,567 s)
t1_engine_eco       SIGNOFF PASS, 31 passed (3,176 s)
hinterland_t1_eco   SIGNOFF PASS, 32 passed (run again by hand)
=================== ===================================================

The goals on ``die_area_um2`` pass at both levels: the engine's die is
2,265,912 um2 against at most 2,266,000, and the top's 10,423,407 um2 against
at most 10,424,000. Each release run compared its figures with
``runs/signoff.csv`` within 2%.

Mutants, fixed draw: engine 28 of 30 and 15 of 20, top 27 of 30 and 19 of 20.

Strict antenna deck: no marker on the frozen top (2,301 s) and none on the ECO top (2,288 s). Its bad
input, with the diodes and drivers at the upper edge of ``u_engine0`` removed,
gave 175 markers and failed as it must (3,504 s).

Own checks
==========

Every own check passed with its bad input but flat timing, at both pairs:

============================= ===============================================================
check                         result
============================= ===============================================================
flat timing, frozen           func slow -0.026 ns (TNS -0.051 ns), hold +0.060 ns at the fast
                              corner; the miss is ``core_rst_n`` into ``u_engine3``'s reset
                              synchronizer
flat timing, ECO              func slow -0.397 ns (TNS -0.946 ns), the same path; hold
                              +0.078 ns
flat timing, frozen on the    func slow -0.465 ns (TNS -1.601 ns), measured, not judged
new capacitance
IR drop added                 frozen 0.492% / 0.483%, ECO 0.501% / 0.493% of 1.2 V
ECO changes                   engine 66 of 48,182 (0.14%), top 279 of 14,082 (1.98%), no
                              banned instance, SRAMs, engines and pins unchanged
derived kit extraction        every engine net 1.10000 times the kit's capacitance
hand-off                      22 files, every read-back check passed
============================= ===============================================================

Both flat misses stand in ``signoff/pending`` (run record eco gives the
cause). The own checks' other figures equal run 16's.
