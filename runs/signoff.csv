name,figure,value
qev_cluster,bench_cycles_per_point,942
qev_cluster,cell_area_um2,3320.19
qev_cluster,core_area_um2,145636
qev_cluster,die_area_um2,147300
qev_cluster,excepted_endpoints,754
qev_cluster,exceptions,31
qev_cluster,hold_slack_ns,0.009267
qev_cluster,max_delays_ns,23.176
qev_cluster,period_ns,1.176
qev_cluster,power_mw,214.614
qev_cluster,setup_slack_ns,0.023081
qev_cluster,synth_cells,19209
qev_cluster,timed_endpoints,47445
qev_cluster,wire_length_um,334338
qev_lane,bench_cycles_per_product,144
qev_lane,cell_area_um2,7729.79
qev_lane,core_area_um2,21812.3
qev_lane,die_area_um2,22455
qev_lane,excepted_endpoints,0
qev_lane,exceptions,6
qev_lane,hold_slack_ns,0.009707
qev_lane,period_ns,1.176
qev_lane,power_mw,45.9945
qev_lane,setup_slack_ns,0.015439
qev_lane,synth_cells,47667
qev_lane,timed_endpoints,71508
qev_lane,wire_length_um,524617
