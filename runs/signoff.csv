name,figure,value
westerly_chest,bench_cycles,174941
westerly_chest,bench_throughput_pct,100
westerly_chest,cell_area_um2,19754.7
westerly_chest,core_area_um2,61127.2
westerly_chest,die_area_um2,63325.9
westerly_chest,excepted_endpoints,8
westerly_chest,exceptions,4
westerly_chest,hold_slack_ns,0.005093
westerly_chest,max_delays_ns,1
westerly_chest,period_ns,1
westerly_chest,power_mw,66.6695
westerly_chest,setup_slack_ns,0.005247
westerly_chest,synth_cells,136441
westerly_chest,timed_endpoints,70716
westerly_chest,wire_length_um,732879
