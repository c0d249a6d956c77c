name,figure,value
mou_slice,bench_credit18_ops_per_kcycle_per_slice,926
mou_slice,bench_cross_slice_latency_cycles,10
mou_slice,bench_cycles,2927
mou_slice,bench_lowest_slice_ops_per_kcycle,923
mou_slice,bench_one_link_ops_per_kcycle,1000
mou_slice,bench_ops_per_kcycle_per_slice,923
mou_slice,bench_ot_entries,24
mou_slice,bench_out_of_step_ops_per_kcycle_per_slice,928
mou_slice,bench_phases_after_random_ops_per_kcycle_per_slice,924
mou_slice,bench_random_ops_per_kcycle_per_slice,924
mou_slice,bench_round_trip_cycles,28
mou_slice,bench_single_class_ops_per_kcycle_per_slice,924
mou_slice,bench_span_clear_20_cycles,20
mou_slice,bench_span_local_ops_per_kcycle,927
mou_slice,bench_span_pair_ops_per_kcycle,36
mou_slice,bench_span_release_cycles,10
mou_slice,bench_span_release_together_cycles,10
mou_slice,bench_steady_end_ns,2550
mou_slice,bench_steady_start_ns,646
mou_slice,cell_area_um2,8302.38
mou_slice,core_area_um2,12724.1
mou_slice,die_area_um2,13236.7
mou_slice,excepted_endpoints,0
mou_slice,exceptions,4
mou_slice,hold_slack_ns,0.014308
mou_slice,period_ns,0.952
mou_slice,power_mw,66.9645
mou_slice,setup_slack_ns,0.062729
mou_slice,synth_cells,47360
mou_slice,timed_endpoints,41920
mou_slice,wire_length_um,477349
mou_slice56,bench_credit18_ops_per_kcycle_per_slice,2000
mou_slice56,bench_cross_slice_latency_cycles,10
mou_slice56,bench_cycles,2987
mou_slice56,bench_lowest_slice_ops_per_kcycle,2000
mou_slice56,bench_one_link_ops_per_kcycle,1000
mou_slice56,bench_ops_per_kcycle_per_slice,2000
mou_slice56,bench_ot_entries,56
mou_slice56,bench_out_of_step_ops_per_kcycle_per_slice,1997
mou_slice56,bench_phases_after_random_ops_per_kcycle_per_slice,1995
mou_slice56,bench_random_ops_per_kcycle_per_slice,1781
mou_slice56,bench_round_trip_cycles,28
mou_slice56,bench_single_class_ops_per_kcycle_per_slice,1000
mou_slice56,bench_span_clear_20_cycles,20
mou_slice56,bench_span_local_ops_per_kcycle,1000
mou_slice56,bench_span_pair_ops_per_kcycle,36
mou_slice56,bench_span_release_cycles,10
mou_slice56,bench_span_release_together_cycles,10
mou_slice56,bench_steady_end_ns,2550
mou_slice56,bench_steady_start_ns,646
mou_slice56,cell_area_um2,13833.8
mou_slice56,core_area_um2,19701.9
mou_slice56,die_area_um2,20392.9
mou_slice56,synth_cells,76453
mou_slice56,wire_length_um,862608
mou_top,bench_credit18_ops_per_kcycle_per_slice,926
mou_top,bench_cross_slice_latency_cycles,10
mou_top,bench_cycles,2927
mou_top,bench_lowest_slice_ops_per_kcycle,923
mou_top,bench_one_link_ops_per_kcycle,1000
mou_top,bench_ops_per_kcycle_per_slice,923
mou_top,bench_ot_entries,24
mou_top,bench_out_of_step_ops_per_kcycle_per_slice,928
mou_top,bench_phases_after_random_ops_per_kcycle_per_slice,924
mou_top,bench_random_ops_per_kcycle_per_slice,924
mou_top,bench_round_trip_cycles,28
mou_top,bench_single_class_ops_per_kcycle_per_slice,924
mou_top,bench_span_clear_20_cycles,20
mou_top,bench_span_local_ops_per_kcycle,927
mou_top,bench_span_pair_ops_per_kcycle,36
mou_top,bench_span_release_cycles,10
mou_top,bench_span_release_together_cycles,10
mou_top,bench_steady_end_ns,2550
mou_top,bench_steady_start_ns,646
mou_top,cell_area_um2,13567.2
mou_top,core_area_um2,195873
mou_top,die_area_um2,197876
mou_top,excepted_endpoints,3692
mou_top,exceptions,12
mou_top,hold_slack_ns,0.008595
mou_top,max_delays_ns,13.809
mou_top,period_ns,0.952
mou_top,power_mw,443.432
mou_top,setup_slack_ns,0.00799
mou_top,synth_cells,51690
mou_top,throughput_of_target,1.07683
mou_top,timed_endpoints,88614
mou_top,wire_length_um,2.08926e+06
