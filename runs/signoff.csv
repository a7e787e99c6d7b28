name,figure,value
abomey_iqp,bench_converge_cycles,17323
abomey_iqp,bench_iteration_cycles,1339
abomey_iqp,bench_latency_cycles,7
abomey_iqp,bench_samples_per_clock,8
abomey_iqp,bench_workload_from_ns,701
abomey_iqp,bench_workload_to_ns,3209
abomey_iqp,cell_area_um2,12792
abomey_iqp,core_area_um2,35618.5
abomey_iqp,die_area_um2,37315.2
abomey_iqp,excepted_endpoints,1660
abomey_iqp,exceptions,18
abomey_iqp,hold_slack_ns,0.008508
abomey_iqp,max_delays_ns,1
abomey_iqp,period_ns,1
abomey_iqp,power_mw,54.6829
abomey_iqp,setup_slack_ns,0.03157
abomey_iqp,synth_cells,77201
abomey_iqp,timed_endpoints,50710
abomey_iqp,wire_length_um,567002
