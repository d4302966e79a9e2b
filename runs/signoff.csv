name,figure,value
btrx,bench_d4_cycles_per_output,33.1811
btrx,cell_area_um2,13604.5
btrx,core_area_um2,39576
btrx,die_area_um2,40033.2
btrx,excepted_endpoints,1379
btrx,exceptions,38
btrx,hold_slack_ns,0.005641
btrx,max_delays_ns,31.4007
btrx,period_ns,0.941176
btrx,power_mw,59.647
btrx,setup_slack_ns,0.016456
btrx,synth_cells,110070
btrx,timed_endpoints,23495
btrx,wire_length_um,488082
btrx40,bench_d4_cycles_per_output,33.1811
btrx40,cell_area_um2,14383.6
btrx40,core_area_um2,42357.8
btrx40,die_area_um2,42830.8
btrx40,excepted_endpoints,1379
btrx40,exceptions,38
btrx40,hold_slack_ns,0.005249
btrx40,max_delays_ns,31.4007
btrx40,period_ns,0.941176
btrx40,power_mw,65.0143
btrx40,setup_slack_ns,0.015687
btrx40,synth_cells,116497
btrx40,timed_endpoints,24021
btrx40,wire_length_um,519397
btrx_eco1,bench_d4_cycles_per_output,33.1811
btrx_eco1,cell_area_um2,13632.1
btrx_eco1,core_area_um2,39576
btrx_eco1,die_area_um2,40033.2
btrx_eco1,excepted_endpoints,1323
btrx_eco1,exceptions,38
btrx_eco1,hold_slack_ns,0.008104
btrx_eco1,max_delays_ns,31.4007
btrx_eco1,period_ns,0.941176
btrx_eco1,power_mw,59.5756
btrx_eco1,setup_slack_ns,0.024236
btrx_eco1,synth_cells,109397
btrx_eco1,timed_endpoints,23415
btrx_eco1,wire_length_um,492088
