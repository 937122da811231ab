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
fie_observer-drop,bench_cycles,23658
fie_observer-drop,bench_records_per_cycle,1
fie_observer-drop,bench_refills_per_slice_cycle,1
fie_observer-drop,bench_seg_bits_per_cycle,1024
fie_observer-drop,bench_seg_latency_cycles,7
fie_observer-drop,cell_area_um2,3000.81
fie_observer-drop,core_area_um2,6954.95
fie_observer-drop,die_area_um2,7329.95
fie_observer-drop,excepted_endpoints,0
fie_observer-drop,exceptions,2
fie_observer-drop,hold_slack_ns,0.007657
fie_observer-drop,period_ns,1
fie_observer-drop,power_mw,14.5811
fie_observer-drop,setup_slack_ns,0.312402
fie_observer-drop,synth_cells,14486
fie_observer-drop,timed_endpoints,20116
fie_observer-drop,wire_length_um,83466.5
fie_slice,bench_cycles,22873
fie_slice,bench_records_per_cycle,1
fie_slice,bench_refills_per_slice_cycle,1
fie_slice,bench_seg_bits_per_cycle,1024
fie_slice,bench_seg_latency_cycles,7
fie_slice,cell_area_um2,3239.79
fie_slice,core_area_um2,7681.47
fie_slice,die_area_um2,8075.13
fie_slice,excepted_endpoints,0
fie_slice,exceptions,2
fie_slice,hold_slack_ns,0.008778
fie_slice,period_ns,1
fie_slice,power_mw,19.6315
fie_slice,setup_slack_ns,0.222274
fie_slice,synth_cells,15719
fie_slice,timed_endpoints,22010
fie_slice,wire_length_um,118405
fie_slice-drop,bench_cycles,23658
fie_slice-drop,bench_records_per_cycle,1
fie_slice-drop,bench_refills_per_slice_cycle,1
fie_slice-drop,bench_seg_bits_per_cycle,1024
fie_slice-drop,bench_seg_latency_cycles,7
fie_slice-drop,cell_area_um2,3436.68
fie_slice-drop,core_area_um2,7681.47
fie_slice-drop,die_area_um2,8075.13
fie_slice-drop,excepted_endpoints,0
fie_slice-drop,exceptions,2
fie_slice-drop,hold_slack_ns,0.009857
fie_slice-drop,period_ns,1
fie_slice-drop,power_mw,19.7345
fie_slice-drop,setup_slack_ns,0.256043
fie_slice-drop,synth_cells,16618
fie_slice-drop,timed_endpoints,23114
fie_slice-drop,wire_length_um,121929
fie_top,bench_cycles,22873
fie_top,bench_records_per_cycle,1
fie_top,bench_refills_per_slice_cycle,1
fie_top,bench_seg_bits_per_cycle,1024
fie_top,bench_seg_latency_cycles,7
fie_top,cell_area_um2,3711.57
fie_top,core_area_um2,56096.2
fie_top,die_area_um2,56864.8
fie_top,excepted_endpoints,176
fie_top,exceptions,8
fie_top,hold_slack_ns,0.009241
fie_top,max_delays_ns,1
fie_top,period_ns,1
fie_top,power_mw,102.121
fie_top,setup_slack_ns,0.114895
fie_top,synth_cells,11520
fie_top,timed_endpoints,30566
fie_top,wire_length_um,337858
fie_top-drop,bench_cycles,23658
fie_top-drop,bench_records_per_cycle,1
fie_top-drop,bench_refills_per_slice_cycle,1
fie_top-drop,bench_seg_bits_per_cycle,1024
fie_top-drop,bench_seg_latency_cycles,7
fie_top-drop,cell_area_um2,3728.6
fie_top-drop,core_area_um2,56096.2
fie_top-drop,die_area_um2,56864.8
fie_top-drop,excepted_endpoints,176
fie_top-drop,exceptions,8
fie_top-drop,hold_slack_ns,0.006535
fie_top-drop,max_delays_ns,1
fie_top-drop,period_ns,1
fie_top-drop,power_mw,102.539
fie_top-drop,setup_slack_ns,0.100219
fie_top-drop,synth_cells,11525
fie_top-drop,timed_endpoints,30582
fie_top-drop,wire_length_um,336552
