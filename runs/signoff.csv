name,figure,value
btrx,bench_d4_cycles_per_output,33.1811
btrx,cell_area_um2,13630.7
btrx,core_area_um2,39576
btrx,die_area_um2,40033.2
btrx,excepted_endpoints,1323
btrx,exceptions,38
btrx,hold_slack_ns,0.005473
btrx,max_delays_ns,31.4007
btrx,period_ns,0.941176
btrx,power_mw,59.5747
btrx,setup_slack_ns,0.024236
btrx,synth_cells,110032
btrx,timed_endpoints,23415
btrx,wire_length_um,492043
