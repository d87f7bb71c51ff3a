name,figure,value
vlsu_tile,bench_cycles,1560
vlsu_tile,bench_ld_bytes_per_cycle,512
vlsu_tile,bench_ld_latency_max,5
vlsu_tile,bench_ld_latency_min,5
vlsu_tile,bench_st_bytes_per_cycle,512
vlsu_tile,bench_st_latency_max,4
vlsu_tile,bench_st_latency_min,4
vlsu_tile,bench_workload_from_ns,181.527
vlsu_tile,bench_workload_to_ns,1296.62
vlsu_tile,cell_area_um2,6387
vlsu_tile,core_area_um2,9757.75
vlsu_tile,die_area_um2,10338.4
vlsu_tile,excepted_endpoints,0
vlsu_tile,exceptions,3
vlsu_tile,hold_slack_ns,0.003887
vlsu_tile,period_ns,0.943
vlsu_tile,power_mw,32.9777
vlsu_tile,setup_slack_ns,0.034651
vlsu_tile,synth_cells,35936
vlsu_tile,timed_endpoints,38065
vlsu_tile,wire_length_um,446412
vlsu_top,bench_cycles,1560
vlsu_top,bench_ld_bytes_per_cycle,512
vlsu_top,bench_ld_latency_max,5
vlsu_top,bench_ld_latency_min,5
vlsu_top,bench_st_bytes_per_cycle,512
vlsu_top,bench_st_latency_max,4
vlsu_top,bench_st_latency_min,4
vlsu_top,bench_workload_from_ns,181.527
vlsu_top,bench_workload_to_ns,1296.62
vlsu_top,cell_area_um2,3850.1
vlsu_top,core_area_um2,151153
vlsu_top,die_area_um2,152503
vlsu_top,excepted_endpoints,236
vlsu_top,exceptions,16
vlsu_top,hold_slack_ns,0.00398
vlsu_top,ld_latency_spread,0
vlsu_top,max_delays_ns,0.943
vlsu_top,period_ns,0.943
vlsu_top,power_mw,287.643
vlsu_top,setup_slack_ns,0.004584
vlsu_top,st_latency_spread,0
vlsu_top,synth_cells,18937
vlsu_top,timed_endpoints,52400
vlsu_top,wire_length_um,597841
