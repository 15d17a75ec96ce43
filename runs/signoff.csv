name,figure,value
rxdsp_tile,bench_latency_cycles,8
rxdsp_tile,cell_area_um2,3180.32
rxdsp_tile,core_area_um2,5054.83
rxdsp_tile,die_area_um2,5211.01
rxdsp_tile,excepted_endpoints,0
rxdsp_tile,exceptions,2
rxdsp_tile,hold_slack_ns,0.018567
rxdsp_tile,period_ns,0.889
rxdsp_tile,power_mw,14.1316
rxdsp_tile,setup_slack_ns,0.013782
rxdsp_tile,synth_cells,20138
rxdsp_tile,timed_endpoints,11570
rxdsp_tile,wire_length_um,95506.5
