name,figure,value
fie_observer,bench_cycles,22643
fie_observer,bench_records_per_cycle,1
fie_observer,bench_refills_per_slice_cycle,1
fie_observer,bench_seg_bits_per_cycle,1024
fie_observer,bench_seg_latency_cycles,7
fie_observer,cell_area_um2,2933.34
fie_observer,core_area_um2,6990.53
fie_observer,die_area_um2,7271.77
fie_observer,excepted_endpoints,0
fie_observer,exceptions,2
fie_observer,hold_slack_ns,0.008312
fie_observer,period_ns,1
fie_observer,power_mw,14.5652
fie_observer,setup_slack_ns,0.314377
fie_observer,synth_cells,14006
fie_observer,timed_endpoints,19602
fie_observer,wire_length_um,80501.1
fie_observer-drop,bench_cycles,23428
fie_observer-drop,bench_records_per_cycle,1
fie_observer-drop,bench_refills_per_slice_cycle,1
fie_observer-drop,bench_seg_bits_per_cycle,1024
fie_observer-drop,bench_seg_latency_cycles,7
fie_observer-drop,cell_area_um2,3036.49
fie_observer-drop,core_area_um2,6990.53
fie_observer-drop,die_area_um2,7271.77
fie_observer-drop,excepted_endpoints,0
fie_observer-drop,exceptions,2
fie_observer-drop,hold_slack_ns,0.009271
fie_observer-drop,period_ns,1
fie_observer-drop,power_mw,14.8136
fie_observer-drop,setup_slack_ns,0.321171
fie_observer-drop,synth_cells,14505
fie_observer-drop,timed_endpoints,20162
fie_observer-drop,wire_length_um,84345.9
fie_slice,bench_cycles,22643
fie_slice,bench_records_per_cycle,1
fie_slice,bench_refills_per_slice_cycle,1
fie_slice,bench_seg_bits_per_cycle,1024
fie_slice,bench_seg_latency_cycles,7
fie_slice,cell_area_um2,2623.5
fie_slice,core_area_um2,6452.41
fie_slice,die_area_um2,6813.64
fie_slice,excepted_endpoints,0
fie_slice,exceptions,2
fie_slice,hold_slack_ns,0.009805
fie_slice,period_ns,1
fie_slice,power_mw,18.6406
fie_slice,setup_slack_ns,0.236414
fie_slice,synth_cells,12547
fie_slice,timed_endpoints,18738
fie_slice,wire_length_um,89903
fie_slice-drop,bench_cycles,23428
fie_slice-drop,bench_records_per_cycle,1
fie_slice-drop,bench_refills_per_slice_cycle,1
fie_slice-drop,bench_seg_bits_per_cycle,1024
fie_slice-drop,bench_seg_latency_cycles,7
fie_slice-drop,cell_area_um2,2750.97
fie_slice-drop,core_area_um2,6452.41
fie_slice-drop,die_area_um2,6813.64
fie_slice-drop,excepted_endpoints,0
fie_slice-drop,exceptions,2
fie_slice-drop,hold_slack_ns,0.007274
fie_slice-drop,period_ns,1
fie_slice-drop,power_mw,18.7159
fie_slice-drop,setup_slack_ns,0.26488
fie_slice-drop,synth_cells,13267
fie_slice-drop,timed_endpoints,19490
fie_slice-drop,wire_length_um,99408.7
fie_top,bench_cycles,22643
fie_top,bench_records_per_cycle,1
fie_top,bench_refills_per_slice_cycle,1
fie_top,bench_seg_bits_per_cycle,1024
fie_top,bench_seg_latency_cycles,7
fie_top,cell_area_um2,3677.59
fie_top,core_area_um2,50551.8
fie_top,die_area_um2,51278.2
fie_top,excepted_endpoints,180
fie_top,exceptions,8
fie_top,hold_slack_ns,0.008722
fie_top,max_delays_ns,1
fie_top,period_ns,1
fie_top,power_mw,98.002
fie_top,setup_slack_ns,0.084677
fie_top,synth_cells,11603
fie_top,timed_endpoints,30668
fie_top,wire_length_um,325738
fie_top-drop,bench_cycles,23428
fie_top-drop,bench_records_per_cycle,1
fie_top-drop,bench_refills_per_slice_cycle,1
fie_top-drop,bench_seg_bits_per_cycle,1024
fie_top-drop,bench_seg_latency_cycles,7
fie_top-drop,cell_area_um2,3674.92
fie_top-drop,core_area_um2,50551.8
fie_top-drop,die_area_um2,51278.2
fie_top-drop,excepted_endpoints,180
fie_top-drop,exceptions,8
fie_top-drop,hold_slack_ns,0.007649
fie_top-drop,max_delays_ns,1
fie_top-drop,period_ns,1
fie_top-drop,power_mw,98.1996
fie_top-drop,setup_slack_ns,0.10378
fie_top-drop,synth_cells,11602
fie_top-drop,timed_endpoints,30684
fie_top-drop,wire_length_um,324018
