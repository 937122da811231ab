name,figure,value
fie_observer,bench_cycles,22873
fie_observer,bench_records_per_cycle,1
fie_observer,bench_refills_per_slice_cycle,1
fie_observer,bench_seg_bits_per_cycle,1024
fie_observer,bench_seg_latency_cycles,7
fie_observer,cell_area_um2,2937.3
fie_observer,core_area_um2,6954.95
fie_observer,die_area_um2,7329.95
fie_observer,excepted_endpoints,0
fie_observer,exceptions,2
fie_observer,hold_slack_ns,0.009731
fie_observer,period_ns,1
fie_observer,power_mw,14.564
fie_observer,setup_slack_ns,0.316566
fie_observer,synth_cells,13931
fie_observer,timed_endpoints,19556
fie_observer,wire_length_um,81705
fie_slice,bench_cycles,22873
fie_slice,bench_records_per_cycle,1
fie_slice,bench_refills_per_slice_cycle,1
fie_slice,bench_seg_bits_per_cycle,1024
fie_slice,bench_seg_latency_cycles,7
fie_slice,cell_area_um2,3246.76
fie_slice,core_area_um2,7983.72
fie_slice,die_area_um2,8384.96
fie_slice,excepted_endpoints,0
fie_slice,exceptions,2
fie_slice,hold_slack_ns,0.009314
fie_slice,period_ns,1
fie_slice,power_mw,19.5515
fie_slice,setup_slack_ns,0.232301
fie_slice,synth_cells,15719
fie_slice,timed_endpoints,22010
fie_slice,wire_length_um,118353
fie_top,bench_cycles,22873
fie_top,bench_records_per_cycle,1
fie_top,bench_refills_per_slice_cycle,1
fie_top,bench_seg_bits_per_cycle,1024
fie_top,bench_seg_latency_cycles,7
fie_top,cell_area_um2,3984.51
fie_top,core_area_um2,57726.6
fie_top,die_area_um2,58506
fie_top,excepted_endpoints,176
fie_top,exceptions,8
fie_top,hold_slack_ns,0.008461
fie_top,max_delays_ns,1
fie_top,period_ns,1
fie_top,power_mw,102.18
fie_top,setup_slack_ns,0.114083
fie_top,synth_cells,11522
fie_top,timed_endpoints,30566
fie_top,wire_length_um,356798
