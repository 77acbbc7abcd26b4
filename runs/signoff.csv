name,figure,value
hinterland_t1,bench_coefficients_per_cycle,1.0499
hinterland_t1,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1,cell_area_um2,312180
hinterland_t1,core_area_um2,1.0244e+07
hinterland_t1,die_area_um2,1.04234e+07
hinterland_t1,excepted_endpoints,366
hinterland_t1,exceptions,17
hinterland_t1,hold_slack_ns,0.070143
hinterland_t1,max_delays_ns,14
hinterland_t1,multicycles,12
hinterland_t1,period_ns,7.407
hinterland_t1,power_mw,130.15
hinterland_t1,setup_slack_ns,0.204079
hinterland_t1,synth_cells,6233
hinterland_t1,timed_endpoints,12834
hinterland_t1,wire_length_um,1.97025e+06
hinterland_t1_eco,bench_coefficients_per_cycle,1.0499
hinterland_t1_eco,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1_eco,cell_area_um2,310195
hinterland_t1_eco,core_area_um2,1.0244e+07
hinterland_t1_eco,die_area_um2,1.04234e+07
hinterland_t1_eco,excepted_endpoints,366
hinterland_t1_eco,exceptions,17
hinterland_t1_eco,hold_slack_ns,0.070282
hinterland_t1_eco,max_delays_ns,14
hinterland_t1_eco,multicycles,12
hinterland_t1_eco,period_ns,7.407
hinterland_t1_eco,power_mw,131.653
hinterland_t1_eco,setup_slack_ns,0.243476
hinterland_t1_eco,synth_cells,6233
hinterland_t1_eco,timed_endpoints,12834
hinterland_t1_eco,wire_length_um,1.97106e+06
hinterland_t1_eco2,bench_coefficients_per_cycle,1.0499
hinterland_t1_eco2,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1_eco2,cell_area_um2,310195
hinterland_t1_eco2,core_area_um2,1.0244e+07
hinterland_t1_eco2,die_area_um2,1.04234e+07
hinterland_t1_eco2,excepted_endpoints,366
hinterland_t1_eco2,exceptions,17
hinterland_t1_eco2,hold_slack_ns,0.070282
hinterland_t1_eco2,max_delays_ns,14
hinterland_t1_eco2,multicycles,12
hinterland_t1_eco2,period_ns,7.407
hinterland_t1_eco2,power_mw,133.531
hinterland_t1_eco2,setup_slack_ns,0.243476
hinterland_t1_eco2,synth_cells,6233
hinterland_t1_eco2,timed_endpoints,12834
hinterland_t1_eco2,wire_length_um,1.97106e+06
hinterland_t1_lp,bench_coefficients_per_cycle,1.0578
hinterland_t1_lp,bench_small_block_coefficients_per_cycle,0.8523
hinterland_t1_lp,cell_area_um2,359275
hinterland_t1_lp,core_area_um2,1.0244e+07
hinterland_t1_lp,die_area_um2,1.04234e+07
hinterland_t1_lp,excepted_endpoints,370
hinterland_t1_lp,exceptions,17
hinterland_t1_lp,hold_slack_ns,0.082498
hinterland_t1_lp,max_delays_ns,14
hinterland_t1_lp,multicycles,12
hinterland_t1_lp,period_ns,7.407
hinterland_t1_lp,power_mw,74.7988
hinterland_t1_lp,setup_slack_ns,0.164095
hinterland_t1_lp,synth_cells,7725
hinterland_t1_lp,timed_endpoints,15551
hinterland_t1_lp,wire_length_um,1.98451e+06
t1_engine,bench_coefficients_per_cycle,1.0499
t1_engine,bench_small_block_coefficients_per_cycle,0.8383
t1_engine,cell_area_um2,980830
t1_engine,core_area_um2,2.22859e+06
t1_engine,die_area_um2,2.26591e+06
t1_engine,excepted_endpoints,16
t1_engine,exceptions,8
t1_engine,hold_slack_ns,0.034732
t1_engine,max_delays_ns,7.4
t1_engine,multicycles,9
t1_engine,period_ns,7.407
t1_engine,power_mw,30.6256
t1_engine,setup_slack_ns,0.106829
t1_engine,synth_cells,34546
t1_engine,timed_endpoints,52825
t1_engine,wire_length_um,3.65845e+06
t1_engine_eco,bench_coefficients_per_cycle,1.0499
t1_engine_eco,bench_small_block_coefficients_per_cycle,0.8383
t1_engine_eco,cell_area_um2,979268
t1_engine_eco,core_area_um2,2.22859e+06
t1_engine_eco,die_area_um2,2.26591e+06
t1_engine_eco,excepted_endpoints,16
t1_engine_eco,exceptions,8
t1_engine_eco,hold_slack_ns,0.084702
t1_engine_eco,max_delays_ns,7.4
t1_engine_eco,multicycles,9
t1_engine_eco,period_ns,7.407
t1_engine_eco,power_mw,30.961
t1_engine_eco,setup_slack_ns,0.155802
t1_engine_eco,synth_cells,34546
t1_engine_eco,timed_endpoints,52825
t1_engine_eco,wire_length_um,3.63391e+06
t1_engine_eco2,bench_coefficients_per_cycle,1.0499
t1_engine_eco2,bench_small_block_coefficients_per_cycle,0.8383
t1_engine_eco2,cell_area_um2,988833
t1_engine_eco2,core_area_um2,2.22859e+06
t1_engine_eco2,die_area_um2,2.26591e+06
t1_engine_eco2,excepted_endpoints,16
t1_engine_eco2,exceptions,8
t1_engine_eco2,hold_slack_ns,0.084818
t1_engine_eco2,max_delays_ns,7.4
t1_engine_eco2,multicycles,9
t1_engine_eco2,period_ns,7.407
t1_engine_eco2,power_mw,31.4305
t1_engine_eco2,setup_slack_ns,0.125896
t1_engine_eco2,synth_cells,34260
t1_engine_eco2,timed_endpoints,53075
t1_engine_eco2,wire_length_um,3.69662e+06
t1_engine_lp,bench_coefficients_per_cycle,1.0578
t1_engine_lp,bench_small_block_coefficients_per_cycle,0.8523
t1_engine_lp,cell_area_um2,1.02518e+06
t1_engine_lp,core_area_um2,2.22859e+06
t1_engine_lp,die_area_um2,2.26591e+06
t1_engine_lp,excepted_endpoints,16
t1_engine_lp,exceptions,8
t1_engine_lp,hold_slack_ns,0.080907
t1_engine_lp,max_delays_ns,7.4
t1_engine_lp,multicycles,9
t1_engine_lp,period_ns,7.407
t1_engine_lp,power_mw,16.6969
t1_engine_lp,setup_slack_ns,0.159264
t1_engine_lp,synth_cells,36094
t1_engine_lp,timed_endpoints,54173
t1_engine_lp,wire_length_um,4.27456e+06
