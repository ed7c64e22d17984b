name,figure,value
mnr_quad,bench_bits_per_cycle,1024
mnr_quad,bench_hop_latency_cycles,3
mnr_quad,bench_workload_end_ns,18249
mnr_quad,bench_workload_start_ns,17680
mnr_quad,cell_area_um2,1027.34
mnr_quad,core_area_um2,291522
mnr_quad,die_area_um2,291551
mnr_quad,excepted_endpoints,30
mnr_quad,exceptions,8
mnr_quad,hold_slack_ns,0.001696
mnr_quad,max_delays_ns,0.943
mnr_quad,period_ns,0.943
mnr_quad,power_mw,472.154
mnr_quad,setup_slack_ns,0.009028
mnr_quad,synth_cells,4017
mnr_quad,timed_endpoints,11823
mnr_quad,wire_length_um,167577
mnr_tile,bench_bits_per_cycle,128
mnr_tile,bench_hop_latency_cycles,3
mnr_tile,cell_area_um2,4004.22
mnr_tile,core_area_um2,7867.37
mnr_tile,die_area_um2,8280.51
mnr_tile,excepted_endpoints,1152
mnr_tile,exceptions,4
mnr_tile,hold_slack_ns,0.003632
mnr_tile,max_delays_ns,0.943
mnr_tile,period_ns,0.943
mnr_tile,power_mw,11.507
mnr_tile,setup_slack_ns,0.007341
mnr_tile,synth_cells,23264
mnr_tile,timed_endpoints,32544
mnr_tile,wire_length_um,195103
