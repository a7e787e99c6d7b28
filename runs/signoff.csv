name,figure,value
abomey_iqp,bench_converge_cycles,17323
abomey_iqp,bench_iteration_cycles,1339
abomey_iqp,bench_latency_cycles,7
abomey_iqp,bench_samples_per_clock,8
abomey_iqp,bench_workload_from_ns,701
abomey_iqp,bench_workload_to_ns,3209
