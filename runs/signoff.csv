name,figure,value
qev_lane,bench_cycles_per_product,144
qev_lane,cell_area_um2,7929.93
qev_lane,core_area_um2,20865.8
qev_lane,die_area_um2,21494.5
qev_lane,excepted_endpoints,0
qev_lane,exceptions,6
qev_lane,hold_slack_ns,0.008269
qev_lane,period_ns,1.176
qev_lane,power_mw,45.5274
qev_lane,setup_slack_ns,0.023388
qev_lane,synth_cells,47667
qev_lane,timed_endpoints,71508
qev_lane,wire_length_um,512267
