name,figure,value
rxdsp_tile,bench_latency_cycles,8
rxdsp_tile,cell_area_um2,3180.18
rxdsp_tile,core_area_um2,5054.83
rxdsp_tile,die_area_um2,5211.01
rxdsp_tile,excepted_endpoints,0
rxdsp_tile,exceptions,2
rxdsp_tile,hold_slack_ns,0.0183
rxdsp_tile,period_ns,0.889
rxdsp_tile,power_mw,14.1332
rxdsp_tile,setup_slack_ns,0.015596
rxdsp_tile,synth_cells,20138
rxdsp_tile,timed_endpoints,11570
rxdsp_tile,wire_length_um,95813.5
rxdsp_tile_1250,bench_latency_cycles,8
rxdsp_tile_1250,cell_area_um2,3217.19
rxdsp_tile_1250,core_area_um2,5054.83
rxdsp_tile_1250,die_area_um2,5211.01
rxdsp_tile_1250,excepted_endpoints,0
rxdsp_tile_1250,exceptions,2
rxdsp_tile_1250,hold_slack_ns,0.000576
rxdsp_tile_1250,period_ns,0.8
rxdsp_tile_1250,power_mw,15.8033
rxdsp_tile_1250,setup_slack_ns,0.001074
rxdsp_tile_1250,synth_cells,20372
rxdsp_tile_1250,timed_endpoints,11570
rxdsp_tile_1250,wire_length_um,90053.6
rxdsp_tile_1_3,bench_latency_cycles,8
rxdsp_tile_1_3,cell_area_um2,3290.11
rxdsp_tile_1_3,core_area_um2,5054.83
rxdsp_tile_1_3,die_area_um2,5211.01
rxdsp_tile_1_3,excepted_endpoints,0
rxdsp_tile_1_3,exceptions,2
rxdsp_tile_1_3,hold_slack_ns,0.001463
rxdsp_tile_1_3,period_ns,0.8
rxdsp_tile_1_3,power_mw,16.0352
rxdsp_tile_1_3,setup_slack_ns,0.000801
rxdsp_tile_1_3,synth_cells,20372
rxdsp_tile_1_3,timed_endpoints,11730
rxdsp_tile_1_3,wire_length_um,92150.8
rxdsp_top,bench_bits_per_cycle,192
rxdsp_top,bench_cycles,9963
rxdsp_top,bench_full_load_end_ns,3990
rxdsp_top,bench_full_load_start_ns,2212
rxdsp_top,bench_standby_end_ns,7200
rxdsp_top,bench_standby_start_ns,5422
rxdsp_top,cell_area_um2,5253.41
rxdsp_top,core_area_um2,111342
rxdsp_top,die_area_um2,111342
rxdsp_top,excepted_endpoints,288
rxdsp_top,exceptions,14
rxdsp_top,hold_slack_ns,0.009784
rxdsp_top,max_delays_ns,13.389
rxdsp_top,period_ns,0.889
rxdsp_top,power_mw,244.015
rxdsp_top,setup_slack_ns,0.019743
rxdsp_top,synth_cells,23564
rxdsp_top,timed_endpoints,31240
rxdsp_top,wire_length_um,214706
rxdsp_top_1250,bench_bits_per_cycle,192
rxdsp_top_1250,bench_cycles,10291
rxdsp_top_1250,bench_full_load_end_ns,3712
rxdsp_top_1250,bench_full_load_start_ns,2112
rxdsp_top_1250,bench_standby_end_ns,6667
rxdsp_top_1250,bench_standby_start_ns,5067
rxdsp_top_1250,cell_area_um2,5274.1
rxdsp_top_1250,core_area_um2,111342
rxdsp_top_1250,die_area_um2,111342
rxdsp_top_1250,excepted_endpoints,288
rxdsp_top_1250,exceptions,14
rxdsp_top_1250,hold_slack_ns,0.011228
rxdsp_top_1250,max_delays_ns,13.3
rxdsp_top_1250,period_ns,0.8
rxdsp_top_1250,power_mw,272.914
rxdsp_top_1250,setup_slack_ns,0.024154
rxdsp_top_1250,synth_cells,23892
rxdsp_top_1250,timed_endpoints,31560
rxdsp_top_1250,wire_length_um,238561
rxdsp_top_1_3,bench_bits_per_cycle,192
rxdsp_top_1_3,bench_cycles,10291
rxdsp_top_1_3,bench_full_load_end_ns,3712
rxdsp_top_1_3,bench_full_load_start_ns,2112
rxdsp_top_1_3,bench_standby_end_ns,6667
rxdsp_top_1_3,bench_standby_start_ns,5067
rxdsp_top_1_3,cell_area_um2,5296.8
rxdsp_top_1_3,core_area_um2,111342
rxdsp_top_1_3,die_area_um2,111342
rxdsp_top_1_3,excepted_endpoints,288
rxdsp_top_1_3,exceptions,14
rxdsp_top_1_3,hold_slack_ns,0.009712
rxdsp_top_1_3,max_delays_ns,13.3
rxdsp_top_1_3,period_ns,0.8
rxdsp_top_1_3,power_mw,276.675
rxdsp_top_1_3,setup_slack_ns,0.038362
rxdsp_top_1_3,synth_cells,23963
rxdsp_top_1_3,timed_endpoints,31848
rxdsp_top_1_3,wire_length_um,235380
rxdsp_top_1_4,bench_bits_per_cycle,192
rxdsp_top_1_4,bench_cycles,10291
rxdsp_top_1_4,bench_full_load_end_ns,3712
rxdsp_top_1_4,bench_full_load_start_ns,2112
rxdsp_top_1_4,bench_standby_end_ns,6667
rxdsp_top_1_4,bench_standby_start_ns,5067
rxdsp_top_1_4,cell_area_um2,5296.8
rxdsp_top_1_4,core_area_um2,111342
rxdsp_top_1_4,die_area_um2,111342
rxdsp_top_1_4,excepted_endpoints,288
rxdsp_top_1_4,exceptions,14
rxdsp_top_1_4,hold_slack_ns,0.009944
rxdsp_top_1_4,max_delays_ns,13.3
rxdsp_top_1_4,period_ns,0.8
rxdsp_top_1_4,power_mw,276.678
rxdsp_top_1_4,setup_slack_ns,0.025489
rxdsp_top_1_4,synth_cells,24102
rxdsp_top_1_4,timed_endpoints,31880
rxdsp_top_1_4,wire_length_um,237555
rxdsp_top_eco,bench_bits_per_cycle,192
rxdsp_top_eco,bench_cycles,9963
rxdsp_top_eco,bench_full_load_end_ns,3990
rxdsp_top_eco,bench_full_load_start_ns,2212
rxdsp_top_eco,bench_standby_end_ns,7200
rxdsp_top_eco,bench_standby_start_ns,5422
rxdsp_top_eco,cell_area_um2,5333.6
rxdsp_top_eco,core_area_um2,111342
rxdsp_top_eco,die_area_um2,111342
rxdsp_top_eco,excepted_endpoints,288
rxdsp_top_eco,exceptions,14
rxdsp_top_eco,hold_slack_ns,0.009494
rxdsp_top_eco,max_delays_ns,13.389
rxdsp_top_eco,period_ns,0.889
rxdsp_top_eco,power_mw,244.16
rxdsp_top_eco,setup_slack_ns,0.017494
rxdsp_top_eco,synth_cells,23898
rxdsp_top_eco,timed_endpoints,31560
rxdsp_top_eco,wire_length_um,236668
