name,figure,value
paisley_mvr,bench_cycles_per_pu,9
paisley_mvr,bench_mpu_per_s,266.8
paisley_mvr,cell_area_um2,18741
paisley_mvr,core_area_um2,45180.6
paisley_mvr,die_area_um2,47032.8
paisley_mvr,die_aspect,1.58606
paisley_mvr,excepted_endpoints,1086
paisley_mvr,exceptions,12
paisley_mvr,hold_slack_ns,0.00965
paisley_mvr,max_delays_ns,15.833
paisley_mvr,period_ns,0.833
paisley_mvr,power_mw,51.1582
paisley_mvr,setup_slack_ns,0.020449
paisley_mvr,synth_cells,96602
paisley_mvr,timed_endpoints,155754
paisley_mvr,wire_length_um,1.32965e+06
