name,figure,value
pfr_part,bench_counter_banks,16
pfr_part,bench_cycles,16868
pfr_part,bench_list_interval_cycles,16
pfr_part,bench_records_per_cycle,8
pfr_part,bench_shift_frame_to_ns_g0,13246.5
pfr_part,bench_shift_frame_to_ns_g1,13248.5
pfr_part,bench_shift_frame_to_ns_g2,13250.5
pfr_part,bench_shift_frame_to_ns_g3,13252.5
pfr_part,bench_shift_frame_to_ns_g4,13254.5
pfr_part,bench_shift_frames,1300
pfr_part,bench_shift_from_ns_g0,13236.5
pfr_part,bench_shift_from_ns_g1,13238.5
pfr_part,bench_shift_from_ns_g2,13240.5
pfr_part,bench_shift_from_ns_g3,13242.5
pfr_part,bench_shift_from_ns_g4,13244.5
pfr_part,bench_shift_to_ns_g0,13238.5
pfr_part,bench_shift_to_ns_g1,13240.5
pfr_part,bench_shift_to_ns_g2,13242.5
pfr_part,bench_shift_to_ns_g3,13244.5
pfr_part,bench_shift_to_ns_g4,13246.5
pfr_part,cell_area_um2,10810.8
pfr_part,core_area_um2,33160.6
pfr_part,die_area_um2,33160.6
pfr_part,excepted_endpoints,0
pfr_part,exceptions,1
pfr_part,hold_slack_ns,0.007688
pfr_part,period_ns,0.741
pfr_part,power_mw,137.011
pfr_part,setup_slack_ns,0.025527
pfr_part,synth_cells,56426
pfr_part,timed_endpoints,71377
pfr_part,wire_length_um,613548
pfr_top,bench_counter_banks,16
pfr_top,bench_cycles,16868
pfr_top,bench_list_interval_cycles,16
pfr_top,bench_records_per_cycle,8
pfr_top,bench_shift_frame_to_ns_g0,13246.5
pfr_top,bench_shift_frame_to_ns_g1,13248.5
pfr_top,bench_shift_frame_to_ns_g2,13250.5
pfr_top,bench_shift_frame_to_ns_g3,13252.5
pfr_top,bench_shift_frame_to_ns_g4,13254.5
pfr_top,bench_shift_frames,1300
pfr_top,bench_shift_from_ns_g0,13236.5
pfr_top,bench_shift_from_ns_g1,13238.5
pfr_top,bench_shift_from_ns_g2,13240.5
pfr_top,bench_shift_from_ns_g3,13242.5
pfr_top,bench_shift_from_ns_g4,13244.5
pfr_top,bench_shift_to_ns_g0,13238.5
pfr_top,bench_shift_to_ns_g1,13240.5
pfr_top,bench_shift_to_ns_g2,13242.5
pfr_top,bench_shift_to_ns_g3,13244.5
pfr_top,bench_shift_to_ns_g4,13246.5
pfr_top,cell_area_um2,2814.52
pfr_top,core_area_um2,164588
pfr_top,die_area_um2,168126
pfr_top,excepted_endpoints,26
pfr_top,exceptions,20
pfr_top,hold_slack_ns,0.014569
pfr_top,list_interval_by_banks,256
pfr_top,max_delays_ns,0.741
pfr_top,multicycles,12
pfr_top,period_ns,0.741
pfr_top,power_mw,590.218
pfr_top,setup_slack_ns,0.022051
pfr_top,synth_cells,12667
pfr_top,timed_endpoints,20940
pfr_top,wire_length_um,267955
