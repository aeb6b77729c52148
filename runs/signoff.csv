name,figure,value
gde_cal,bench_fd_latency_cycles,8
gde_cal,bench_samples_per_cycle,1
gde_cal,bench_td_latency_cycles,14
gde_cal,bench_window_from_ns,23737.3
gde_cal,bench_window_to_ns,24666.4
gde_cal,cell_area_um2,2905.62
gde_cal,core_area_um2,6199.65
gde_cal,die_area_um2,6544.67
gde_cal,excepted_endpoints,0
gde_cal,exceptions,3
gde_cal,hold_slack_ns,0.011649
gde_cal,period_ns,0.93
gde_cal,power_mw,12.7313
gde_cal,setup_slack_ns,0.066339
gde_cal,synth_cells,15357
gde_cal,timed_endpoints,14270
gde_cal,wire_length_um,86604.7
gde_cal-revb,bench_fd_latency_cycles,8
gde_cal-revb,bench_samples_per_cycle,1
gde_cal-revb,bench_td_latency_cycles,14
gde_cal-revb,bench_window_from_ns,23737.3
gde_cal-revb,bench_window_to_ns,24666.4
gde_cal-revb,cell_area_um2,2905.81
gde_cal-revb,core_area_um2,6199.65
gde_cal-revb,die_area_um2,6544.67
gde_cal-revb,excepted_endpoints,0
gde_cal-revb,exceptions,3
gde_cal-revb,hold_slack_ns,0.011656
gde_cal-revb,period_ns,0.893
gde_cal-revb,power_mw,12.9896
gde_cal-revb,setup_slack_ns,0.042387
gde_cal-revb,synth_cells,15357
gde_cal-revb,timed_endpoints,14270
gde_cal-revb,touched_pct,0.0972414
gde_cal-revb,wire_length_um,86603.6
gde_cal-revc,bench_fd_latency_cycles,8
gde_cal-revc,bench_samples_per_cycle,1
gde_cal-revc,bench_td_latency_cycles,14
gde_cal-revc,bench_window_from_ns,23737.3
gde_cal-revc,bench_window_to_ns,24666.4
gde_cal-revc,cell_area_um2,2905.82
gde_cal-revc,core_area_um2,6199.65
gde_cal-revc,die_area_um2,6544.67
gde_cal-revc,excepted_endpoints,0
gde_cal-revc,exceptions,3
gde_cal-revc,hold_slack_ns,0.011655
gde_cal-revc,period_ns,0.87
gde_cal-revc,power_mw,13.1737
gde_cal-revc,setup_slack_ns,0.021163
gde_cal-revc,synth_cells,15357
gde_cal-revc,timed_endpoints,14270
gde_cal-revc,touched_pct,0.138185
gde_cal-revc,wire_length_um,86604.2
gde_cal-revd,bench_fd_latency_cycles,8
gde_cal-revd,bench_samples_per_cycle,1
gde_cal-revd,bench_td_latency_cycles,14
gde_cal-revd,bench_window_from_ns,23737.3
gde_cal-revd,bench_window_to_ns,24666.4
gde_cal-revd,cell_area_um2,2931.32
gde_cal-revd,core_area_um2,6199.65
gde_cal-revd,die_area_um2,6544.67
gde_cal-revd,excepted_endpoints,0
gde_cal-revd,exceptions,3
gde_cal-revd,hold_slack_ns,0.011467
gde_cal-revd,period_ns,0.87
gde_cal-revd,power_mw,13.2223
gde_cal-revd,setup_slack_ns,0.021163
gde_cal-revd,synth_cells,15357
gde_cal-revd,timed_endpoints,14314
gde_cal-revd,wire_length_um,87275.1
gde_cal-revd2,bench_fd_latency_cycles,8
gde_cal-revd2,bench_samples_per_cycle,1
gde_cal-revd2,bench_td_latency_cycles,14
gde_cal-revd2,bench_window_from_ns,23737.3
gde_cal-revd2,bench_window_to_ns,24666.4
gde_cal-revd2,cell_area_um2,2916.22
gde_cal-revd2,core_area_um2,6199.65
gde_cal-revd2,die_area_um2,6544.67
gde_cal-revd2,excepted_endpoints,0
gde_cal-revd2,exceptions,3
gde_cal-revd2,hold_slack_ns,0.011287
gde_cal-revd2,period_ns,0.87
gde_cal-revd2,power_mw,13.2478
gde_cal-revd2,setup_slack_ns,0.048805
gde_cal-revd2,synth_cells,15386
gde_cal-revd2,timed_endpoints,14322
gde_cal-revd2,wire_length_um,87243.6
gde_cal-revd3,bench_fd_latency_cycles,8
gde_cal-revd3,bench_samples_per_cycle,1
gde_cal-revd3,bench_td_latency_cycles,14
gde_cal-revd3,bench_window_from_ns,23737.3
gde_cal-revd3,bench_window_to_ns,24666.4
gde_cal-revd3,cell_area_um2,2935.62
gde_cal-revd3,core_area_um2,6199.65
gde_cal-revd3,die_area_um2,6544.67
gde_cal-revd3,excepted_endpoints,0
gde_cal-revd3,exceptions,3
gde_cal-revd3,hold_slack_ns,0.011426
gde_cal-revd3,period_ns,0.87
gde_cal-revd3,power_mw,13.2706
gde_cal-revd3,setup_slack_ns,0.057502
gde_cal-revd3,synth_cells,15618
gde_cal-revd3,timed_endpoints,14374
gde_cal-revd3,wire_length_um,91279.1
gde_cal_wide,bench_fd_latency_cycles,8
gde_cal_wide,bench_samples_per_cycle,1
gde_cal_wide,bench_td_latency_cycles,14
gde_cal_wide,bench_window_from_ns,23737.3
gde_cal_wide,bench_window_to_ns,24666.4
gde_cal_wide,cell_area_um2,2918.06
gde_cal_wide,core_area_um2,6204.87
gde_cal_wide,die_area_um2,6610.43
gde_cal_wide,excepted_endpoints,0
gde_cal_wide,exceptions,3
gde_cal_wide,hold_slack_ns,0.009534
gde_cal_wide,period_ns,0.87
gde_cal_wide,power_mw,13.2133
gde_cal_wide,setup_slack_ns,0.037236
gde_cal_wide,synth_cells,15452
gde_cal_wide,timed_endpoints,14326
gde_cal_wide,wire_length_um,97321.9
gde_slice,bench_fd_latency_cycles,8
gde_slice,bench_samples_per_cycle,1
gde_slice,bench_td_latency_cycles,14
gde_slice,bench_window_from_ns,23737.3
gde_slice,bench_window_to_ns,24666.4
gde_slice,cell_area_um2,4430.75
gde_slice,core_area_um2,9653.59
gde_slice,die_area_um2,10112.5
gde_slice,excepted_endpoints,0
gde_slice,exceptions,3
gde_slice,hold_slack_ns,0.011569
gde_slice,period_ns,0.93
gde_slice,power_mw,25.8359
gde_slice,setup_slack_ns,0.017385
gde_slice,synth_cells,22365
gde_slice,timed_endpoints,23450
gde_slice,wire_length_um,125126
gde_slice-revb,bench_fd_latency_cycles,8
gde_slice-revb,bench_samples_per_cycle,1
gde_slice-revb,bench_td_latency_cycles,14
gde_slice-revb,bench_window_from_ns,23737.3
gde_slice-revb,bench_window_to_ns,24666.4
gde_slice-revb,cell_area_um2,4430.75
gde_slice-revb,core_area_um2,9653.59
gde_slice-revb,die_area_um2,10112.5
gde_slice-revb,excepted_endpoints,0
gde_slice-revb,exceptions,3
gde_slice-revb,hold_slack_ns,0.011569
gde_slice-revb,period_ns,0.893
gde_slice-revb,power_mw,26.4407
gde_slice-revb,setup_slack_ns,0.013423
gde_slice-revb,synth_cells,22365
gde_slice-revb,timed_endpoints,23450
gde_slice-revb,touched_pct,0.0107813
gde_slice-revb,wire_length_um,125127
gde_slice-revc,bench_fd_latency_cycles,8
gde_slice-revc,bench_samples_per_cycle,1
gde_slice-revc,bench_td_latency_cycles,14
gde_slice-revc,bench_window_from_ns,23737.3
gde_slice-revc,bench_window_to_ns,24666.4
gde_slice-revc,cell_area_um2,4432.66
gde_slice-revc,core_area_um2,9653.59
gde_slice-revc,die_area_um2,10112.5
gde_slice-revc,excepted_endpoints,0
gde_slice-revc,exceptions,3
gde_slice-revc,hold_slack_ns,0.011557
gde_slice-revc,period_ns,0.87
gde_slice-revc,power_mw,26.892
gde_slice-revc,setup_slack_ns,0.011331
gde_slice-revc,synth_cells,22365
gde_slice-revc,timed_endpoints,23450
gde_slice-revc,touched_pct,0.592971
gde_slice-revc,wire_length_um,125152
gde_slice-revd,bench_fd_latency_cycles,8
gde_slice-revd,bench_samples_per_cycle,1
gde_slice-revd,bench_td_latency_cycles,14
gde_slice-revd,bench_window_from_ns,23737.3
gde_slice-revd,bench_window_to_ns,24666.4
gde_slice-revd,cell_area_um2,4467.43
gde_slice-revd,core_area_um2,9653.59
gde_slice-revd,die_area_um2,10112.5
gde_slice-revd,excepted_endpoints,0
gde_slice-revd,exceptions,3
gde_slice-revd,hold_slack_ns,0.011557
gde_slice-revd,period_ns,0.87
gde_slice-revd,power_mw,26.9521
gde_slice-revd,setup_slack_ns,0.012438
gde_slice-revd,synth_cells,22365
gde_slice-revd,timed_endpoints,23510
gde_slice-revd,wire_length_um,125688
gde_top,bench_fd_latency_cycles,8
gde_top,bench_samples_per_cycle,1
gde_top,bench_td_latency_cycles,14
gde_top,bench_window_from_ns,23737.3
gde_top,bench_window_to_ns,24666.4
gde_top,cell_area_um2,2712.61
gde_top,core_area_um2,64160.6
gde_top,die_area_um2,65381.2
gde_top,excepted_endpoints,8510
gde_top,exceptions,9
gde_top,hold_slack_ns,0.01301
gde_top,max_delays_ns,10.93
gde_top,period_ns,0.93
gde_top,power_mw,117.902
gde_top,setup_slack_ns,0.063341
gde_top,synth_cells,7292
gde_top,timed_endpoints,16667
gde_top,wire_length_um,190889
gde_top-revb,bench_fd_latency_cycles,8
gde_top-revb,bench_samples_per_cycle,1
gde_top-revb,bench_td_latency_cycles,14
gde_top-revb,bench_window_from_ns,23737.3
gde_top-revb,bench_window_to_ns,24666.4
gde_top-revb,cell_area_um2,2713.19
gde_top-revb,core_area_um2,64160.6
gde_top-revb,die_area_um2,65381.2
gde_top-revb,excepted_endpoints,8510
gde_top-revb,exceptions,9
gde_top-revb,hold_slack_ns,0.01301
gde_top-revb,max_delays_ns,10.893
gde_top-revb,period_ns,0.893
gde_top-revb,power_mw,120.646
gde_top-revb,setup_slack_ns,0.042432
gde_top-revb,synth_cells,7292
gde_top-revb,timed_endpoints,16667
gde_top-revb,touched_pct,0.164294
gde_top-revb,wire_length_um,190901
gde_top-revc,bench_fd_latency_cycles,8
gde_top-revc,bench_samples_per_cycle,1
gde_top-revc,bench_td_latency_cycles,14
gde_top-revc,bench_window_from_ns,23737.3
gde_top-revc,bench_window_to_ns,24666.4
gde_top-revc,cell_area_um2,2713.16
gde_top-revc,core_area_um2,64160.6
gde_top-revc,die_area_um2,65381.2
gde_top-revc,excepted_endpoints,8510
gde_top-revc,exceptions,9
gde_top-revc,hold_slack_ns,0.01301
gde_top-revc,max_delays_ns,10.87
gde_top-revc,period_ns,0.87
gde_top-revc,power_mw,122.68
gde_top-revc,setup_slack_ns,0.020737
gde_top-revc,synth_cells,7292
gde_top-revc,timed_endpoints,16667
gde_top-revc,touched_pct,0.16977
gde_top-revc,wire_length_um,190901
gde_top-revd,bench_fd_latency_cycles,8
gde_top-revd,bench_samples_per_cycle,1
gde_top-revd,bench_td_latency_cycles,14
gde_top-revd,bench_window_from_ns,23737.3
gde_top-revd,bench_window_to_ns,24666.4
gde_top-revd,cell_area_um2,2738.66
gde_top-revd,core_area_um2,64160.6
gde_top-revd,die_area_um2,65381.2
gde_top-revd,excepted_endpoints,8510
gde_top-revd,exceptions,9
gde_top-revd,hold_slack_ns,0.012187
gde_top-revd,max_delays_ns,10.87
gde_top-revd,period_ns,0.87
gde_top-revd,power_mw,123.003
gde_top-revd,setup_slack_ns,0.020478
gde_top-revd,synth_cells,7292
gde_top-revd,timed_endpoints,16711
gde_top-revd,wire_length_um,191474
gde_top-revd1,bench_fd_latency_cycles,8
gde_top-revd1,bench_samples_per_cycle,1
gde_top-revd1,bench_td_latency_cycles,14
gde_top-revd1,bench_window_from_ns,23737.3
gde_top-revd1,bench_window_to_ns,24666.4
gde_top-revd1,cell_area_um2,2738.66
gde_top-revd1,core_area_um2,64160.6
gde_top-revd1,die_area_um2,65381.2
gde_top-revd1,excepted_endpoints,8510
gde_top-revd1,exceptions,9
gde_top-revd1,hold_slack_ns,0.012187
gde_top-revd1,max_delays_ns,10.87
gde_top-revd1,period_ns,0.87
gde_top-revd1,power_mw,123.004
gde_top-revd1,setup_slack_ns,0.020473
gde_top-revd1,synth_cells,7328
gde_top-revd1,timed_endpoints,16711
gde_top-revd1,wire_length_um,191872
gde_top-revd2,bench_fd_latency_cycles,8
gde_top-revd2,bench_samples_per_cycle,1
gde_top-revd2,bench_td_latency_cycles,14
gde_top-revd2,bench_window_from_ns,23737.3
gde_top-revd2,bench_window_to_ns,24666.4
gde_top-revd2,cell_area_um2,2689
gde_top-revd2,core_area_um2,64160.6
gde_top-revd2,die_area_um2,65381.2
gde_top-revd2,excepted_endpoints,8580
gde_top-revd2,exceptions,9
gde_top-revd2,hold_slack_ns,0.008903
gde_top-revd2,max_delays_ns,10.87
gde_top-revd2,period_ns,0.87
gde_top-revd2,power_mw,123.074
gde_top-revd2,setup_slack_ns,0.036529
gde_top-revd2,synth_cells,7593
gde_top-revd2,timed_endpoints,16868
gde_top-revd2,wire_length_um,191576
gde_top-revd3,bench_fd_latency_cycles,8
gde_top-revd3,bench_samples_per_cycle,1
gde_top-revd3,bench_td_latency_cycles,14
gde_top-revd3,bench_window_from_ns,23737.3
gde_top-revd3,bench_window_to_ns,24666.4
gde_top-revd3,cell_area_um2,2713.37
gde_top-revd3,core_area_um2,64160.6
gde_top-revd3,die_area_um2,65381.2
gde_top-revd3,excepted_endpoints,8582
gde_top-revd3,exceptions,9
gde_top-revd3,hold_slack_ns,0.012038
gde_top-revd3,max_delays_ns,10.87
gde_top-revd3,period_ns,0.87
gde_top-revd3,power_mw,123.132
gde_top-revd3,setup_slack_ns,0.041263
gde_top-revd3,synth_cells,7578
gde_top-revd3,timed_endpoints,16904
gde_top-revd3,wire_length_um,188920
gde_top_compact,bench_fd_latency_cycles,8
gde_top_compact,bench_samples_per_cycle,1
gde_top_compact,bench_td_latency_cycles,14
gde_top_compact,bench_window_from_ns,23737.3
gde_top_compact,bench_window_to_ns,24666.4
gde_top_compact,cell_area_um2,2648.95
gde_top_compact,core_area_um2,67624.5
gde_top_compact,die_area_um2,68775.3
gde_top_compact,excepted_endpoints,8512
gde_top_compact,exceptions,9
gde_top_compact,hold_slack_ns,0.009069
gde_top_compact,max_delays_ns,10.87
gde_top_compact,period_ns,0.87
gde_top_compact,power_mw,122.891
gde_top_compact,setup_slack_ns,0.037119
gde_top_compact,synth_cells,7283
gde_top_compact,timed_endpoints,16696
gde_top_compact,wire_length_um,159144
