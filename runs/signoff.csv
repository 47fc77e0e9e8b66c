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
csu_top,bench_cycles,21113
csu_top,bench_sample_interval_cycles,16
csu_top,bench_trigger_latency_cycles,40
csu_top,bench_workload_from_ns,4379
csu_top,bench_workload_to_ns,19821
csu_top,cell_area_um2,6288.66
csu_top,core_area_um2,102548
csu_top,die_area_um2,104106
csu_top,excepted_endpoints,305
csu_top,exceptions,13
csu_top,hold_slack_ns,0.006223
csu_top,max_delays_ns,0.941
csu_top,period_ns,0.941
csu_top,power_mw,284.875
csu_top,setup_slack_ns,-0.133042
csu_top,synth_cells,24310
csu_top,timed_endpoints,43526
csu_top,wire_length_um,527556
