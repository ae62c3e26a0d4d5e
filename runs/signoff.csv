name,figure,value
tmu,bench_alert_stop_cycles,3
tmu,bench_latency_cycles,13
tmu,bench_peak_warp_cycles,8
tmu,bench_taps_end_ns,6681
tmu,bench_taps_start_ns,4120
tmu,bench_warp_cycles,11.74
tmu,cell_area_um2,6357.13
tmu,core_area_um2,37389.1
tmu,die_area_um2,37389.1
tmu,excepted_endpoints,88
tmu,exceptions,14
tmu,hold_slack_ns,0.004167
tmu,max_delays_ns,1
tmu,period_ns,1
tmu,power_mw,78.5876
tmu,setup_slack_ns,0.01147
tmu,synth_cells,40850
tmu,timed_endpoints,27712
tmu,wire_length_um,435437
tmu_flat,bench_alert_stop_cycles,3
tmu_flat,bench_latency_cycles,13
tmu_flat,bench_peak_warp_cycles,8
tmu_flat,bench_taps_end_ns,6681
tmu_flat,bench_taps_start_ns,4120
tmu_flat,bench_warp_cycles,11.74
tmu_flat,cell_area_um2,13091.8
tmu_flat,core_area_um2,37389.1
tmu_flat,die_area_um2,37389.1
tmu_flat,excepted_endpoints,88
tmu_flat,exceptions,14
tmu_flat,hold_slack_ns,0.000737
tmu_flat,max_delays_ns,1
tmu_flat,period_ns,1
tmu_flat,power_mw,78.3451
tmu_flat,setup_slack_ns,0.001904
tmu_flat,synth_cells,94162
tmu_flat,timed_endpoints,40904
tmu_flat,wire_length_um,761948
tmu_flat_force_stop,bench_alert_stop_cycles,3
tmu_flat_force_stop,bench_force_resume_edge,4
tmu_flat_force_stop,bench_force_stop_edge,4
tmu_flat_force_stop,bench_latency_cycles,13
tmu_flat_force_stop,bench_peak_warp_cycles,8
tmu_flat_force_stop,bench_tap_after_reset_edges,5
tmu_flat_force_stop,bench_taps_end_ns,6681
tmu_flat_force_stop,bench_taps_start_ns,4120
tmu_flat_force_stop,bench_warp_cycles,11.74
tmu_flat_force_stop,cell_area_um2,13094.5
tmu_flat_force_stop,core_area_um2,37389.1
tmu_flat_force_stop,die_area_um2,37389.1
tmu_flat_force_stop,excepted_endpoints,92
tmu_flat_force_stop,exceptions,14
tmu_flat_force_stop,hold_slack_ns,0.005336
tmu_flat_force_stop,max_delays_ns,1
tmu_flat_force_stop,period_ns,1
tmu_flat_force_stop,power_mw,78.3485
tmu_flat_force_stop,setup_slack_ns,0.001904
tmu_flat_force_stop,synth_cells,94137
tmu_flat_force_stop,timed_endpoints,40916
tmu_flat_force_stop,wire_length_um,762083
tmu_flat_reset_alone,bench_alert_stop_cycles,3
tmu_flat_reset_alone,bench_force_resume_edge,4
tmu_flat_reset_alone,bench_force_stop_edge,4
tmu_flat_reset_alone,bench_latency_cycles,13
tmu_flat_reset_alone,bench_peak_warp_cycles,8
tmu_flat_reset_alone,bench_tap_after_reset_edges,5
tmu_flat_reset_alone,bench_taps_end_ns,6681
tmu_flat_reset_alone,bench_taps_start_ns,4120
tmu_flat_reset_alone,bench_warp_cycles,11.74
tmu_flat_reset_alone,cell_area_um2,13107.7
tmu_flat_reset_alone,core_area_um2,37389.1
tmu_flat_reset_alone,die_area_um2,37389.1
tmu_flat_reset_alone,excepted_endpoints,96
tmu_flat_reset_alone,exceptions,14
tmu_flat_reset_alone,hold_slack_ns,0.005015
tmu_flat_reset_alone,max_delays_ns,1
tmu_flat_reset_alone,period_ns,1
tmu_flat_reset_alone,power_mw,78.3609
tmu_flat_reset_alone,setup_slack_ns,0.001904
tmu_flat_reset_alone,synth_cells,94219
tmu_flat_reset_alone,timed_endpoints,40988
tmu_flat_reset_alone,wire_length_um,763499
tmu_force_stop,bench_alert_stop_cycles,3
tmu_force_stop,bench_force_resume_edge,4
tmu_force_stop,bench_force_stop_edge,4
tmu_force_stop,bench_latency_cycles,13
tmu_force_stop,bench_peak_warp_cycles,8
tmu_force_stop,bench_tap_after_reset_edges,5
tmu_force_stop,bench_taps_end_ns,6681
tmu_force_stop,bench_taps_start_ns,4120
tmu_force_stop,bench_warp_cycles,11.74
tmu_force_stop,cell_area_um2,6359.81
tmu_force_stop,core_area_um2,37389.1
tmu_force_stop,die_area_um2,37389.1
tmu_force_stop,excepted_endpoints,92
tmu_force_stop,exceptions,14
tmu_force_stop,hold_slack_ns,0.005336
tmu_force_stop,max_delays_ns,1
tmu_force_stop,period_ns,1
tmu_force_stop,power_mw,78.5909
tmu_force_stop,setup_slack_ns,0.012694
tmu_force_stop,synth_cells,40825
tmu_force_stop,timed_endpoints,27724
tmu_force_stop,wire_length_um,435572
tmu_reset_alone,bench_alert_stop_cycles,3
tmu_reset_alone,bench_force_resume_edge,4
tmu_reset_alone,bench_force_stop_edge,4
tmu_reset_alone,bench_latency_cycles,13
tmu_reset_alone,bench_peak_warp_cycles,8
tmu_reset_alone,bench_tap_after_reset_edges,5
tmu_reset_alone,bench_taps_end_ns,6681
tmu_reset_alone,bench_taps_start_ns,4120
tmu_reset_alone,bench_warp_cycles,11.74
tmu_reset_alone,cell_area_um2,6372.98
tmu_reset_alone,core_area_um2,37389.1
tmu_reset_alone,die_area_um2,37389.1
tmu_reset_alone,excepted_endpoints,96
tmu_reset_alone,exceptions,14
tmu_reset_alone,hold_slack_ns,0.005015
tmu_reset_alone,max_delays_ns,1
tmu_reset_alone,period_ns,1
tmu_reset_alone,power_mw,78.6038
tmu_reset_alone,setup_slack_ns,0.012648
tmu_reset_alone,synth_cells,40907
tmu_reset_alone,timed_endpoints,27796
tmu_reset_alone,wire_length_um,436988
tmu_slice,cell_area_um2,1683.67
tmu_slice,core_area_um2,5585.66
tmu_slice,die_area_um2,5721.89
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.014158
tmu_slice,period_ns,1
tmu_slice,power_mw,12.3724
tmu_slice,setup_slack_ns,0.003158
tmu_slice,synth_cells,13328
tmu_slice,timed_endpoints,4358
tmu_slice,wire_length_um,81567.2
