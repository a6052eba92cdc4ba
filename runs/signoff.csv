name,figure,value
rfc_lane,bench_cycles_per_block,96
rfc_lane,bench_latency_cycles,397
rfc_lane,cell_area_um2,3913.67
rfc_lane,core_area_um2,8479.73
rfc_lane,die_area_um2,8800.14
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,2
rfc_lane,hold_slack_ns,0.006883
rfc_lane,period_ns,0.943
rfc_lane,power_mw,18.9943
rfc_lane,setup_slack_ns,0.041046
rfc_lane,synth_cells,20132
rfc_lane,timed_endpoints,25040
rfc_lane,wire_length_um,116311
