name,figure,value
hinterland_t1,bench_coefficients_per_cycle,1.0499
hinterland_t1,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1,cell_area_um2,302869
hinterland_t1,core_area_um2,1.0244e+07
hinterland_t1,die_area_um2,1.04234e+07
hinterland_t1,excepted_endpoints,362
hinterland_t1,exceptions,16
hinterland_t1,hold_slack_ns,0.029385
hinterland_t1,max_delays_ns,7.4
hinterland_t1,multicycles,12
hinterland_t1,period_ns,7.407
hinterland_t1,power_mw,132.434
hinterland_t1,setup_slack_ns,0.124594
hinterland_t1,synth_cells,6224
hinterland_t1,timed_endpoints,12834
hinterland_t1,wire_length_um,2.19415e+06
hinterland_t1_eco,bench_coefficients_per_cycle,1.0499
hinterland_t1_eco,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1_eco,cell_area_um2,303440
hinterland_t1_eco,core_area_um2,1.0244e+07
hinterland_t1_eco,die_area_um2,1.04234e+07
hinterland_t1_eco,excepted_endpoints,362
hinterland_t1_eco,exceptions,16
hinterland_t1_eco,hold_slack_ns,0.078374
hinterland_t1_eco,max_delays_ns,7.4
hinterland_t1_eco,multicycles,12
hinterland_t1_eco,period_ns,7.407
hinterland_t1_eco,power_mw,133.926
hinterland_t1_eco,setup_slack_ns,0.1839
hinterland_t1_eco,synth_cells,6224
hinterland_t1_eco,timed_endpoints,12834
hinterland_t1_eco,wire_length_um,2.19729e+06
t1_engine,bench_coefficients_per_cycle,1.0499
t1_engine,bench_small_block_coefficients_per_cycle,0.8383
t1_engine,cell_area_um2,998312
t1_engine,core_area_um2,2.22859e+06
t1_engine,die_area_um2,2.26591e+06
t1_engine,excepted_endpoints,2532
t1_engine,exceptions,8
t1_engine,hold_slack_ns,0.058627
t1_engine,max_delays_ns,7.4
t1_engine,multicycles,9
t1_engine,period_ns,7.407
t1_engine,power_mw,31.2572
t1_engine,setup_slack_ns,0.118706
t1_engine,synth_cells,34546
t1_engine,timed_endpoints,43387
t1_engine,wire_length_um,3.93738e+06
t1_engine_eco,bench_coefficients_per_cycle,1.0499
t1_engine_eco,bench_small_block_coefficients_per_cycle,0.8383
t1_engine_eco,cell_area_um2,995469
t1_engine_eco,core_area_um2,2.22859e+06
t1_engine_eco,die_area_um2,2.26591e+06
t1_engine_eco,excepted_endpoints,2532
t1_engine_eco,exceptions,8
t1_engine_eco,hold_slack_ns,0.111616
t1_engine_eco,max_delays_ns,7.4
t1_engine_eco,multicycles,9
t1_engine_eco,period_ns,7.407
t1_engine_eco,power_mw,31.5868
t1_engine_eco,setup_slack_ns,0.058143
t1_engine_eco,synth_cells,34546
t1_engine_eco,timed_endpoints,43387
t1_engine_eco,wire_length_um,3.88058e+06
