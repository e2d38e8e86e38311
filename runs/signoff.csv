name,figure,value
paisley_mvr,bench_cycles_per_pu,9
paisley_mvr,bench_mpu_per_s,289
paisley_mvr,cell_area_um2,17990.6
paisley_mvr,core_area_um2,42887.4
paisley_mvr,die_area_um2,44684.4
paisley_mvr,die_aspect,1.5857
paisley_mvr,excepted_endpoints,2435
paisley_mvr,exceptions,13
paisley_mvr,hold_slack_ns,0.010747
paisley_mvr,max_delays_ns,15.769
paisley_mvr,period_ns,0.769
paisley_mvr,power_mw,46.392
paisley_mvr,setup_slack_ns,0.010765
paisley_mvr,synth_cells,87910
paisley_mvr,timed_endpoints,148599
paisley_mvr,wire_length_um,1.30161e+06
