name,figure,value
gde_cal,bench_fd_latency_cycles,8
gde_cal,bench_samples_per_cycle,1
gde_cal,bench_td_latency_cycles,14
gde_cal,bench_window_from_ns,23737.3
gde_cal,bench_window_to_ns,24666.4
gde_cal,cell_area_um2,2876.52
gde_cal,core_area_um2,6199.65
gde_cal,die_area_um2,6544.67
gde_cal,excepted_endpoints,0
gde_cal,exceptions,3
gde_cal,hold_slack_ns,0.010305
gde_cal,period_ns,0.93
gde_cal,power_mw,12.7381
gde_cal,setup_slack_ns,0.06947
gde_cal,synth_cells,15357
gde_cal,timed_endpoints,14270
gde_cal,wire_length_um,85199.9
gde_slice,bench_fd_latency_cycles,8
gde_slice,bench_samples_per_cycle,1
gde_slice,bench_td_latency_cycles,14
gde_slice,bench_window_from_ns,23737.3
gde_slice,bench_window_to_ns,24666.4
gde_slice,cell_area_um2,4434.96
gde_slice,core_area_um2,9653.59
gde_slice,die_area_um2,10112.5
gde_slice,excepted_endpoints,0
gde_slice,exceptions,3
gde_slice,hold_slack_ns,0.012138
gde_slice,period_ns,0.93
gde_slice,power_mw,25.7441
gde_slice,setup_slack_ns,0.011266
gde_slice,synth_cells,22365
gde_slice,timed_endpoints,23450
gde_slice,wire_length_um,123607
gde_top,bench_fd_latency_cycles,8
gde_top,bench_samples_per_cycle,1
gde_top,bench_td_latency_cycles,14
gde_top,bench_window_from_ns,23737.3
gde_top,bench_window_to_ns,24666.4
gde_top,cell_area_um2,2642.74
gde_top,core_area_um2,64160.6
gde_top,die_area_um2,65381.2
gde_top,excepted_endpoints,8510
gde_top,exceptions,9
gde_top,hold_slack_ns,0.013639
gde_top,max_delays_ns,10.93
gde_top,period_ns,0.93
gde_top,setup_slack_ns,0.041097
gde_top,synth_cells,7292
gde_top,timed_endpoints,16667
gde_top,wire_length_um,185859
