name,figure,value
granville_trq,bench_group_interval_cycles,8
granville_trq,bench_idle_end_ns,23028.9
granville_trq,bench_idle_start_ns,7748.9
granville_trq,bench_latency_cycles,55
granville_trq,bench_quarter_end_ns,41062.2
granville_trq,bench_quarter_start_ns,28263.1
granville_trq,bench_workload_end_ns,63658.9
granville_trq,bench_workload_start_ns,28318.9
granville_trq,cell_area_um2,12516.5
granville_trq,core_area_um2,35536.1
granville_trq,die_area_um2,36372
granville_trq,excepted_endpoints,6877
granville_trq,exceptions,16
granville_trq,hold_slack_ns,0.00805
granville_trq,max_delays_ns,17.25
granville_trq,period_ns,1.25
granville_trq,power_mw,46.8729
granville_trq,setup_slack_ns,0.00812
granville_trq,synth_cells,81697
granville_trq,timed_endpoints,54742
granville_trq,wire_length_um,668293
granville_trq_eco,bench_group_interval_cycles,8
granville_trq_eco,bench_idle_end_ns,23028.9
granville_trq_eco,bench_idle_start_ns,7748.9
granville_trq_eco,bench_latency_cycles,55
granville_trq_eco,bench_quarter_end_ns,41062.2
granville_trq_eco,bench_quarter_start_ns,28263.1
granville_trq_eco,bench_workload_end_ns,63658.9
granville_trq_eco,bench_workload_start_ns,28318.9
granville_trq_eco,cell_area_um2,12523
granville_trq_eco,core_area_um2,35536.1
granville_trq_eco,die_area_um2,36372
granville_trq_eco,excepted_endpoints,6883
granville_trq_eco,exceptions,16
granville_trq_eco,hold_slack_ns,0.008115
granville_trq_eco,max_delays_ns,17.25
granville_trq_eco,period_ns,1.25
granville_trq_eco,power_mw,46.8764
granville_trq_eco,setup_slack_ns,0.008075
granville_trq_eco,synth_cells,81292
granville_trq_eco,timed_endpoints,54747
granville_trq_eco,wire_length_um,669641
