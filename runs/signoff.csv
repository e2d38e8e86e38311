name,figure,value
mvr_engine_pair,bench_cycles_per_pu,9
mvr_engine_pair,bench_mpu_per_s,533.5
mvr_engine_pair,cell_area_um2,17194.9
mvr_engine_pair,core_area_um2,34228.9
mvr_engine_pair,die_area_um2,35141.6
mvr_engine_pair,excepted_endpoints,0
mvr_engine_pair,exceptions,2
mvr_engine_pair,hold_slack_ns,0.002623
mvr_engine_pair,period_ns,0.833
mvr_engine_pair,power_mw,32.6019
mvr_engine_pair,setup_slack_ns,-0.001661
mvr_engine_pair,synth_cells,84766
mvr_engine_pair,timed_endpoints,93648
mvr_engine_pair,wire_length_um,1.15991e+06
paisley_mvr,bench_cycles_per_pu,9
paisley_mvr,bench_mpu_per_s,533.5
paisley_mvr,cell_area_um2,3522.63
paisley_mvr,core_area_um2,83342.9
paisley_mvr,die_area_um2,83986.9
paisley_mvr,die_aspect,1.57968
paisley_mvr,excepted_endpoints,2750
paisley_mvr,exceptions,13
paisley_mvr,hold_slack_ns,0.002516
paisley_mvr,max_delays_ns,15.833
paisley_mvr,period_ns,0.833
paisley_mvr,power_mw,75.8752
paisley_mvr,setup_slack_ns,-0.006307
paisley_mvr,synth_cells,13218
paisley_mvr,timed_endpoints,34047
paisley_mvr,wire_length_um,226173
