name,figure,value
csu_tile,bench_tile_samples,120
csu_tile,cell_area_um2,1491.37
csu_tile,core_area_um2,2433.93
csu_tile,die_area_um2,2654.84
csu_tile,excepted_endpoints,0
csu_tile,exceptions,2
csu_tile,hold_slack_ns,0.007674
csu_tile,period_ns,0.941
csu_tile,power_mw,5.88722
csu_tile,setup_slack_ns,0.037032
csu_tile,synth_cells,9180
csu_tile,timed_endpoints,5176
csu_tile,wire_length_um,40515.2
