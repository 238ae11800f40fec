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
pontedera,cell_area_um2,666572
pontedera,core_area_um2,3.00811e+06
pontedera,die_area_um2,6.0025e+06
pontedera,excepted_endpoints,638
pontedera,exceptions,13
pontedera,hold_slack_ns,0.096755
pontedera,max_delays_ns,10
pontedera,period_ns,10
pontedera,power_mw,56.9149
pontedera,setup_slack_ns,0.06643
pontedera,synth_cells,41685
pontedera,timed_endpoints,26691
pontedera,wire_length_um,2.662e+06
