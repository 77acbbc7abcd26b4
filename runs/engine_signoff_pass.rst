=========================
Engine sign-off, run 12
=========================

Run 12 rebuilt the engine from the frozen RTL in the project's own build
folder, with the settings of run 11, and gave the same flow figures to the
picosecond. The whole ``signoff run signoff/t1_engine.toml --record`` on it
ended in ``SIGNOFF PASS`` and wrote the engine's figures to
``runs/signoff.csv``. The design-rule deck ran without the kit's extra rules
and without density, as the configuration sets for a design of this size,
and the SRAMs are black boxes to DRC and LVS.

::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 1155 s
  PASS  rtl          6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_coefficients_per_cycle=1.0499 bench_small_block_coefficients_per_cycle=0.8383
    synth_cells=34546 die_area_um2=2.2659e+06 core_area_um2=2.2286e+06 cell_area_um2=9.9274e+05
    wire_length_um=3.9909e+06 power_mw=30.073 period_ns=7.407 setup_slack_ns=0.3011
    hold_slack_ns=0.041722 timed_endpoints=43387 exceptions=8 excepted_endpoints=2532
  SIGNOFF PASS t1_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================== =========== ===========
mode and corner                    setup       hold
================================== =========== ===========
func, slow (1.08 V, 125 C)         +0.301 ns   +0.123 ns
func, typical (1.2 V, 25 C)        +2.790 ns   +0.092 ns
func, fast (1.32 V, -40 C)         +3.110 ns   +0.042 ns
shift, slow                        +1.227 ns   +0.123 ns
shift, fast                        +4.810 ns   +0.042 ns
================================== =========== ===========

The worst setup path is the SRAM read of bank 0 into its capture flop
(``A_DOUT[2]`` to ``rdata[2]``), and the worst hold end is a bank input
register at an SRAM mask pin at the fast corner.

========================================== =================================
figure                                     value
========================================== =================================
IR drop, VDD and VSS                       0.065% and 0.064% (limit 1.5%)
power, workload, typical corner            30.07 mW, 14.48 mW of it clock
coverage, lines and branches               99.26% and 98.89%
mutants caught                             27 of 30 and 14 of 20
supply current, worst of the limit         Via1 to Via4 0.563, Metal1 0.147
========================================== =================================

The supply-current figure comes from the project's own current check
(``make check-current-t1_engine``), which reads sign-off's currents of this
run against the technology LEF's DC limits.
