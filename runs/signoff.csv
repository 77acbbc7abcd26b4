name,figure,value
hinterland_t1,bench_coefficients_per_cycle,1.0499
hinterland_t1,bench_small_block_coefficients_per_cycle,0.8383
hinterland_t1,cell_area_um2,323649
hinterland_t1,core_area_um2,1.0244e+07
hinterland_t1,die_area_um2,1.04234e+07
hinterland_t1,excepted_endpoints,362
hinterland_t1,exceptions,16
hinterland_t1,hold_slack_ns,0.066361
hinterland_t1,max_delays_ns,7.4
hinterland_t1,multicycles,12
hinterland_t1,period_ns,7.407
hinterland_t1,power_mw,128.124
hinterland_t1,setup_slack_ns,0.267422
hinterland_t1,synth_cells,6224
hinterland_t1,timed_endpoints,12834
hinterland_t1,wire_length_um,2.03235e+06
t1_engine,bench_coefficients_per_cycle,1.0499
t1_engine,bench_small_block_coefficients_per_cycle,0.8383
t1_engine,cell_area_um2,992740
t1_engine,core_area_um2,2.22859e+06
t1_engine,die_area_um2,2.26591e+06
t1_engine,excepted_endpoints,2532
t1_engine,exceptions,8
t1_engine,hold_slack_ns,0.041722
t1_engine,max_delays_ns,7.4
t1_engine,multicycles,9
t1_engine,period_ns,7.407
t1_engine,power_mw,30.0728
t1_engine,setup_slack_ns,0.301104
t1_engine,synth_cells,34546
t1_engine,timed_endpoints,43387
t1_engine,wire_length_um,3.99094e+06
