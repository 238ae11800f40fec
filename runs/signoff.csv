name,figure,value
pontedera,bench_decision_latency_cycles,2.96
pontedera,bench_dump_throughput_mtag_s,99.983
pontedera,bench_measure_end_ns,467573
pontedera,bench_measure_start_ns,403993
pontedera,bench_restart_idle_start_ns,1050.1
pontedera,bench_restart_lost_after_release,0
pontedera,bench_restart_ns,715.7
pontedera,bench_throughput_mtag_s,99.959
pontedera,bench_tie_throughput_mtag_s,99.888
pontedera,synth_cells,38064
