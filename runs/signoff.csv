name,figure,value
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
