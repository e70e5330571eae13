name,figure,value
granville_trq,bench_group_interval_cycles,8
granville_trq,bench_idle_end_ns,23028.9
granville_trq,bench_idle_start_ns,7748.9
granville_trq,bench_latency_cycles,55
granville_trq,bench_quarter_end_ns,41062.2
granville_trq,bench_quarter_start_ns,28263.1
granville_trq,bench_workload_end_ns,63658.9
granville_trq,bench_workload_start_ns,28318.9
granville_trq,cell_area_um2,12644.3
granville_trq,core_area_um2,38591.3
granville_trq,die_area_um2,39462.1
granville_trq,excepted_endpoints,6628
granville_trq,exceptions,16
granville_trq,hold_slack_ns,0.001801
granville_trq,max_delays_ns,7.25
granville_trq,period_ns,1.25
granville_trq,power_mw,46.7986
granville_trq,setup_slack_ns,0.007698
granville_trq,synth_cells,81697
granville_trq,timed_endpoints,44310
granville_trq,wire_length_um,680309
