name,figure,value
csu_tile,bench_tile_samples,128
csu_tile,cell_area_um2,1971.39
csu_tile,core_area_um2,3176.75
csu_tile,die_area_um2,3425.08
csu_tile,excepted_endpoints,0
csu_tile,exceptions,2
csu_tile,hold_slack_ns,0.006589
csu_tile,period_ns,0.941
csu_tile,power_mw,8.8645
csu_tile,setup_slack_ns,0.0345
csu_tile,synth_cells,12133
csu_tile,timed_endpoints,6472
csu_tile,wire_length_um,57381.1
csu_top,bench_cycles,15982
csu_top,bench_sample_interval_cycles,11
csu_top,bench_trigger_latency_cycles,35
csu_top,bench_workload_from_ns,4383
csu_top,bench_workload_to_ns,15007
csu_top,cell_area_um2,8086.2
csu_top,core_area_um2,114131
csu_top,die_area_um2,115737
csu_top,excepted_endpoints,318
csu_top,exceptions,14
csu_top,hold_slack_ns,0.00809
csu_top,max_delays_ns,2.941
csu_top,period_ns,0.941
csu_top,power_mw,425.929
csu_top,setup_slack_ns,0.017503
csu_top,synth_cells,30808
csu_top,timed_endpoints,56046
csu_top,wire_length_um,768819
csu_top_trigger_edge,bench_cycles,15980
csu_top_trigger_edge,bench_sample_interval_cycles,11
csu_top_trigger_edge,bench_trigger_latency_cycles,35
csu_top_trigger_edge,bench_workload_from_ns,4381
csu_top_trigger_edge,bench_workload_to_ns,15005
csu_top_trigger_edge,cell_area_um2,8084.01
csu_top_trigger_edge,core_area_um2,114131
csu_top_trigger_edge,die_area_um2,115737
csu_top_trigger_edge,excepted_endpoints,310
csu_top_trigger_edge,exceptions,14
csu_top_trigger_edge,hold_slack_ns,0.007678
csu_top_trigger_edge,max_delays_ns,2.941
csu_top_trigger_edge,period_ns,0.941
csu_top_trigger_edge,power_mw,425.764
csu_top_trigger_edge,setup_slack_ns,0.031976
csu_top_trigger_edge,synth_cells,30756
csu_top_trigger_edge,timed_endpoints,56022
csu_top_trigger_edge,wire_length_um,771621
