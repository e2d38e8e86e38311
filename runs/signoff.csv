name,figure,value
paisley_mvr,bench_cycles_per_pu,9
paisley_mvr,bench_mpu_per_s,289
paisley_mvr,cell_area_um2,17595.4
paisley_mvr,core_area_um2,42887.4
paisley_mvr,die_area_um2,44684.4
paisley_mvr,die_aspect,1.5857
paisley_mvr,excepted_endpoints,2105
paisley_mvr,exceptions,13
paisley_mvr,hold_slack_ns,0.010405
paisley_mvr,max_delays_ns,15.769
paisley_mvr,period_ns,0.769
paisley_mvr,power_mw,41.2375
paisley_mvr,setup_slack_ns,0.008368
paisley_mvr,standard_cell_power_mw,12.6158
paisley_mvr,synth_cells,87019
paisley_mvr,timed_endpoints,147903
paisley_mvr,wire_length_um,1.30648e+06
