name,figure,value
pfr_part,bench_counter_banks,16
pfr_part,bench_cycles,2682
pfr_part,bench_list_interval_cycles,16
pfr_part,bench_records_per_cycle,8
pfr_part,bench_shift_frame_to_ns_g0,13255.5
pfr_part,bench_shift_frame_to_ns_g1,13257.5
pfr_part,bench_shift_frame_to_ns_g2,13259.5
pfr_part,bench_shift_frame_to_ns_g3,13261.5
pfr_part,bench_shift_frame_to_ns_g4,13263.5
pfr_part,bench_shift_frames,1300
pfr_part,bench_shift_from_ns_g0,13245.5
pfr_part,bench_shift_from_ns_g1,13247.5
pfr_part,bench_shift_from_ns_g2,13249.5
pfr_part,bench_shift_from_ns_g3,13251.5
pfr_part,bench_shift_from_ns_g4,13253.5
pfr_part,bench_shift_to_ns_g0,13247.5
pfr_part,bench_shift_to_ns_g1,13249.5
pfr_part,bench_shift_to_ns_g2,13251.5
pfr_part,bench_shift_to_ns_g3,13253.5
pfr_part,bench_shift_to_ns_g4,13255.5
pfr_part,cell_area_um2,9016.97
pfr_part,core_area_um2,30053.3
pfr_part,die_area_um2,30053.3
pfr_part,excepted_endpoints,0
pfr_part,exceptions,1
pfr_part,hold_slack_ns,0.009475
pfr_part,period_ns,0.741
pfr_part,power_mw,132.704
pfr_part,setup_slack_ns,0.015634
pfr_part,synth_cells,49096
pfr_part,timed_endpoints,53713
pfr_part,wire_length_um,577897
pfr_top,bench_counter_banks,16
pfr_top,bench_cycles,2682
pfr_top,bench_list_interval_cycles,16
pfr_top,bench_records_per_cycle,8
pfr_top,bench_shift_frame_to_ns_g0,13255.5
pfr_top,bench_shift_frame_to_ns_g1,13257.5
pfr_top,bench_shift_frame_to_ns_g2,13259.5
pfr_top,bench_shift_frame_to_ns_g3,13261.5
pfr_top,bench_shift_frame_to_ns_g4,13263.5
pfr_top,bench_shift_frames,1300
pfr_top,bench_shift_from_ns_g0,13245.5
pfr_top,bench_shift_from_ns_g1,13247.5
pfr_top,bench_shift_from_ns_g2,13249.5
pfr_top,bench_shift_from_ns_g3,13251.5
pfr_top,bench_shift_from_ns_g4,13253.5
pfr_top,bench_shift_to_ns_g0,13247.5
pfr_top,bench_shift_to_ns_g1,13249.5
pfr_top,bench_shift_to_ns_g2,13251.5
pfr_top,bench_shift_to_ns_g3,13253.5
pfr_top,bench_shift_to_ns_g4,13255.5
pfr_top,cell_area_um2,2808.08
pfr_top,core_area_um2,151739
pfr_top,die_area_um2,155127
pfr_top,excepted_endpoints,16
pfr_top,exceptions,18
pfr_top,hold_slack_ns,0.007268
pfr_top,list_interval_by_banks,256
pfr_top,max_delays_ns,0.741
pfr_top,multicycles,9
pfr_top,period_ns,0.741
pfr_top,power_mw,572.561
pfr_top,setup_slack_ns,0.045185
pfr_top,synth_cells,12453
pfr_top,timed_endpoints,20920
pfr_top,wire_length_um,251170
