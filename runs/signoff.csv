name,figure,value
rob_slice,bench_issue_per_kcycle,996
rob_slice,cell_area_um2,3914.13
rob_slice,core_area_um2,7521.44
rob_slice,die_area_um2,7521.44
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.004692
rob_slice,period_ns,1.111
rob_slice,power_mw,20.3612
rob_slice,setup_slack_ns,0.00698
rob_slice,synth_cells,23248
rob_slice,timed_endpoints,18560
rob_slice,wire_length_um,189995
rob_top,bench_completion_latency_max,11
rob_top,bench_completion_per_kcycle,1000
rob_top,bench_cycles,12672
rob_top,bench_fence_release_latency_max,9
rob_top,bench_idle_end_ns,14067
rob_top,bench_idle_start_ns,11790
rob_top,bench_issue_per_kcycle,1000
rob_top,bench_issue_per_kcycle_grouped,1000
rob_top,bench_workload_end_ns,7479
rob_top,bench_workload_start_ns,411
rob_top,cell_area_um2,1212.24
rob_top,core_area_um2,69472.9
rob_top,die_area_um2,69472.9
rob_top,excepted_endpoints,296
rob_top,exceptions,22
rob_top,hold_slack_ns,0.015177
rob_top,max_delays_ns,1.111
rob_top,period_ns,1.111
rob_top,power_mw,165.579
rob_top,setup_slack_ns,0.019177
rob_top,synth_cells,4601
rob_top,timed_endpoints,7646
rob_top,wire_length_um,123555
rob_top_eco,bench_completion_latency_max,11
rob_top_eco,bench_completion_per_kcycle,1000
rob_top_eco,bench_cycles,12672
rob_top_eco,bench_fence_release_latency_max,9
rob_top_eco,bench_idle_end_ns,14067
rob_top_eco,bench_idle_start_ns,11790
rob_top_eco,bench_issue_per_kcycle,1000
rob_top_eco,bench_issue_per_kcycle_grouped,1000
rob_top_eco,bench_workload_end_ns,7479
rob_top_eco,bench_workload_start_ns,411
rob_top_eco,cell_area_um2,1211.03
rob_top_eco,core_area_um2,69472.9
rob_top_eco,die_area_um2,69472.9
rob_top_eco,excepted_endpoints,296
rob_top_eco,exceptions,22
rob_top_eco,hold_slack_ns,0.016966
rob_top_eco,max_delays_ns,1.111
rob_top_eco,period_ns,1.111
rob_top_eco,power_mw,163.49
rob_top_eco,setup_slack_ns,0.029125
rob_top_eco,synth_cells,4589
rob_top_eco,timed_endpoints,7646
rob_top_eco,wire_length_um,123235
