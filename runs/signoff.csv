name,figure,value
breda_rfc,bench_cycles_per_block,96
breda_rfc,bench_latency_cycles,398
breda_rfc,cell_area_um2,4739.83
breda_rfc,core_area_um2,56253.6
breda_rfc,die_area_um2,57318.7
breda_rfc,excepted_endpoints,12
breda_rfc,exceptions,6
breda_rfc,hold_slack_ns,0.004303
breda_rfc,max_delays_ns,0.943
breda_rfc,period_ns,0.943
breda_rfc,power_mw,112.031
breda_rfc,setup_slack_ns,0.048972
breda_rfc,synth_cells,21298
breda_rfc,timed_endpoints,26940
breda_rfc,wire_length_um,345372
breda_rfc_8k120,bench_cycles_per_block,48
breda_rfc_8k120,bench_latency_cycles,206
breda_rfc_8k120,cell_area_um2,4665.29
breda_rfc_8k120,core_area_um2,62684.7
breda_rfc_8k120,die_area_um2,63871.6
breda_rfc_8k120,excepted_endpoints,12
breda_rfc_8k120,exceptions,6
breda_rfc_8k120,hold_slack_ns,0.008551
breda_rfc_8k120,max_delays_ns,0.943
breda_rfc_8k120,period_ns,0.943
breda_rfc_8k120,power_mw,119.789
breda_rfc_8k120,setup_slack_ns,0.040644
breda_rfc_8k120,synth_cells,21329
breda_rfc_8k120,timed_endpoints,26940
breda_rfc_8k120,wire_length_um,344106
rfc_lane,bench_cycles_per_block,96
rfc_lane,bench_latency_cycles,398
rfc_lane,cell_area_um2,4023.92
rfc_lane,core_area_um2,8479.73
rfc_lane,die_area_um2,8800.14
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.006585
rfc_lane,period_ns,0.943
rfc_lane,power_mw,18.9773
rfc_lane,setup_slack_ns,0.034124
rfc_lane,synth_cells,20132
rfc_lane,timed_endpoints,25040
rfc_lane,wire_length_um,119947
rfc_lane_8k120,bench_cycles_per_block,48
rfc_lane_8k120,bench_latency_cycles,206
rfc_lane_8k120,cell_area_um2,4910.21
rfc_lane_8k120,core_area_um2,10001.9
rfc_lane_8k120,die_area_um2,10337.5
rfc_lane_8k120,excepted_endpoints,0
rfc_lane_8k120,exceptions,2
rfc_lane_8k120,hold_slack_ns,0.007037
rfc_lane_8k120,period_ns,0.943
rfc_lane_8k120,power_mw,20.7311
rfc_lane_8k120,setup_slack_ns,0.028288
rfc_lane_8k120,synth_cells,24347
rfc_lane_8k120,timed_endpoints,30350
rfc_lane_8k120,wire_length_um,151362
