name,figure,value
mld_tile,bench_full_end_ns,1175.7
mld_tile,bench_full_filled_ns,444
mld_tile,bench_full_start_ns,266.4
mld_tile,bench_half_end_ns,1220.1
mld_tile,bench_half_start_ns,311.7
mld_tile,bench_idle_end_ns,1356.9
mld_tile,bench_idle_start_ns,468.9
mld_tile,bench_latency_cycles,148
mld_tile,bench_vectors_per_cycle,6
mld_tile,cell_area_um2,4912.91
mld_tile,core_area_um2,8808.42
mld_tile,die_area_um2,9025.14
mld_tile,excepted_endpoints,0
mld_tile,exceptions,2
mld_tile,hold_slack_ns,0.000565
mld_tile,period_ns,0.8888
mld_tile,power_mw,27.9622
mld_tile,setup_slack_ns,0.014402
mld_tile,synth_cells,30059
mld_tile,timed_endpoints,19206
mld_tile,wire_length_um,152237
mld_top,bench_full_end_ns,1175.7
mld_top,bench_full_filled_ns,444
mld_top,bench_full_start_ns,266.4
mld_top,bench_half_end_ns,1220.1
mld_top,bench_half_start_ns,311.7
mld_top,bench_idle_end_ns,1356.9
mld_top,bench_idle_start_ns,468.9
mld_top,bench_latency_cycles,148
mld_top,bench_vectors_per_cycle,6
mld_top,cell_area_um2,8930.41
mld_top,core_area_um2,104606
mld_top,die_area_um2,106142
mld_top,excepted_endpoints,1612
mld_top,exceptions,16
mld_top,hold_slack_ns,0.002363
mld_top,max_delays_ns,2.5888
mld_top,period_ns,0.8888
mld_top,power_mw,250.928
mld_top,setup_slack_ns,-0.141624
mld_top,synth_cells,37520
mld_top,timed_endpoints,41625
mld_top,wire_length_um,738627
