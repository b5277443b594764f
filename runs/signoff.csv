name,figure,value
westerly_chest,bench_cycles,175205
westerly_chest,bench_throughput_pct,100.01
westerly_chest,cell_area_um2,18114.4
westerly_chest,core_area_um2,57561.7
westerly_chest,die_area_um2,59695.7
westerly_chest,excepted_endpoints,8
westerly_chest,exceptions,4
westerly_chest,hold_slack_ns,0.005679
westerly_chest,max_delays_ns,1
westerly_chest,period_ns,1
westerly_chest,power_mw,64.6862
westerly_chest,setup_slack_ns,0.005058
westerly_chest,synth_cells,121842
westerly_chest,timed_endpoints,71024
westerly_chest,wire_length_um,713062
