name,figure,value
breda_rfc,bench_cycles_per_block,96
breda_rfc,bench_latency_cycles,398
breda_rfc,cell_area_um2,4617.43
breda_rfc,core_area_um2,56253.6
breda_rfc,die_area_um2,57318.7
breda_rfc,excepted_endpoints,12
breda_rfc,exceptions,6
breda_rfc,hold_slack_ns,0.009903
breda_rfc,max_delays_ns,0.943
breda_rfc,period_ns,0.943
breda_rfc,power_mw,111.915
breda_rfc,setup_slack_ns,0.01483
breda_rfc,synth_cells,21027
breda_rfc,timed_endpoints,26652
breda_rfc,wire_length_um,348122
breda_rfc_8k120,bench_cycles_per_block,48
breda_rfc_8k120,bench_latency_cycles,206
breda_rfc_8k120,cell_area_um2,4572.05
breda_rfc_8k120,core_area_um2,62684.7
breda_rfc_8k120,die_area_um2,63871.6
breda_rfc_8k120,excepted_endpoints,12
breda_rfc_8k120,exceptions,6
breda_rfc_8k120,hold_slack_ns,0.008275
breda_rfc_8k120,max_delays_ns,0.943
breda_rfc_8k120,period_ns,0.943
breda_rfc_8k120,power_mw,119.849
breda_rfc_8k120,setup_slack_ns,0.029772
breda_rfc_8k120,synth_cells,20992
breda_rfc_8k120,timed_endpoints,26652
breda_rfc_8k120,wire_length_um,338307
breda_rfc_8k120_eco1,bench_cycles_per_block,48
breda_rfc_8k120_eco1,bench_latency_cycles,206
breda_rfc_8k120_eco1,cell_area_um2,4605.56
breda_rfc_8k120_eco1,core_area_um2,62684.7
breda_rfc_8k120_eco1,die_area_um2,63871.6
breda_rfc_8k120_eco1,excepted_endpoints,12
breda_rfc_8k120_eco1,exceptions,6
breda_rfc_8k120_eco1,hold_slack_ns,0.008273
breda_rfc_8k120_eco1,max_delays_ns,0.943
breda_rfc_8k120_eco1,period_ns,0.943
breda_rfc_8k120_eco1,power_mw,119.915
breda_rfc_8k120_eco1,setup_slack_ns,0.020472
breda_rfc_8k120_eco1,synth_cells,21254
breda_rfc_8k120_eco1,timed_endpoints,26780
breda_rfc_8k120_eco1,wire_length_um,342250
breda_rfc_eco1,bench_cycles_per_block,96
breda_rfc_eco1,bench_latency_cycles,398
breda_rfc_eco1,cell_area_um2,4650.82
breda_rfc_eco1,core_area_um2,56253.6
breda_rfc_eco1,die_area_um2,57318.7
breda_rfc_eco1,excepted_endpoints,12
breda_rfc_eco1,exceptions,6
breda_rfc_eco1,hold_slack_ns,0.010181
breda_rfc_eco1,max_delays_ns,0.943
breda_rfc_eco1,period_ns,0.943
breda_rfc_eco1,power_mw,111.979
breda_rfc_eco1,setup_slack_ns,0.01302
breda_rfc_eco1,synth_cells,21187
breda_rfc_eco1,timed_endpoints,26780
breda_rfc_eco1,wire_length_um,351154
rfc_lane,bench_cycles_per_block,96
rfc_lane,bench_latency_cycles,398
rfc_lane,cell_area_um2,3983.11
rfc_lane,core_area_um2,8479.73
rfc_lane,die_area_um2,8800.14
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.006569
rfc_lane,period_ns,0.943
rfc_lane,power_mw,18.9816
rfc_lane,setup_slack_ns,0.043365
rfc_lane,synth_cells,20132
rfc_lane,timed_endpoints,25040
rfc_lane,wire_length_um,119808
rfc_lane_8k120,bench_cycles_per_block,48
rfc_lane_8k120,bench_latency_cycles,206
rfc_lane_8k120,cell_area_um2,4877.56
rfc_lane_8k120,core_area_um2,10001.9
rfc_lane_8k120,die_area_um2,10337.5
rfc_lane_8k120,excepted_endpoints,0
rfc_lane_8k120,exceptions,2
rfc_lane_8k120,hold_slack_ns,0.006818
rfc_lane_8k120,period_ns,0.943
rfc_lane_8k120,power_mw,20.7649
rfc_lane_8k120,setup_slack_ns,0.036806
rfc_lane_8k120,synth_cells,24347
rfc_lane_8k120,timed_endpoints,30350
rfc_lane_8k120,wire_length_um,151168
