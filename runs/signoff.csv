name,figure,value
talc_fas,bench_bist_cycles,5231
talc_fas,bench_egress_gbps,144.14
talc_fas,bench_ingress_gbps,144.14
talc_fas,bench_ingress_to_write_cycles,6
talc_fas,bench_read_to_egress_cycles,8
talc_fas,cell_area_um2,2276.05
talc_fas,core_area_um2,148983
talc_fas,die_area_um2,149409
talc_fas,excepted_endpoints,730
talc_fas,exceptions,17
talc_fas,hold_slack_ns,0.007341
talc_fas,max_delays_ns,0.888
talc_fas,period_ns,0.888
talc_fas,power_mw,208.066
talc_fas,setup_slack_ns,0.033729
talc_fas,synth_cells,12062
talc_fas,timed_endpoints,22028
talc_fas,wire_length_um,197132
talc_slice,bench_bist_cycles,5231
talc_slice,bench_egress_gbps,144.14
talc_slice,bench_ingress_gbps,144.14
talc_slice,bench_ingress_to_write_cycles,6
talc_slice,bench_read_to_egress_cycles,8
talc_slice,cell_area_um2,5080.42
talc_slice,core_area_um2,29717.5
talc_slice,die_area_um2,30097.6
talc_slice,excepted_endpoints,20
talc_slice,exceptions,5
talc_slice,hold_slack_ns,0.008021
talc_slice,period_ns,0.888
talc_slice,power_mw,78.781
talc_slice,setup_slack_ns,0.00053
talc_slice,synth_cells,34322
talc_slice,timed_endpoints,34523
talc_slice,wire_length_um,494954
