name,figure,value
talc_fas,bench_bist_cycles,5177
talc_fas,bench_egress_gbps,144.14
talc_fas,bench_ingress_gbps,144.14
talc_fas,bench_ingress_to_write_cycles,6
talc_fas,bench_read_to_egress_cycles,8
talc_fas,cell_area_um2,2276.35
talc_fas,core_area_um2,148983
talc_fas,die_area_um2,149409
talc_fas,excepted_endpoints,546
talc_fas,exceptions,15
talc_fas,hold_slack_ns,0.00278
talc_fas,max_delays_ns,0.888
talc_fas,period_ns,0.888
talc_fas,power_mw,208
talc_fas,setup_slack_ns,0.000335
talc_fas,synth_cells,12009
talc_fas,timed_endpoints,22196
talc_fas,wire_length_um,196299
talc_slice,bench_bist_cycles,5179
talc_slice,bench_egress_gbps,144.14
talc_slice,bench_ingress_gbps,144.14
talc_slice,bench_ingress_to_write_cycles,6
talc_slice,bench_read_to_egress_cycles,8
talc_slice,cell_area_um2,4753.53
talc_slice,core_area_um2,29717.5
talc_slice,die_area_um2,30097.6
talc_slice,excepted_endpoints,0
talc_slice,exceptions,4
talc_slice,hold_slack_ns,0.011181
talc_slice,period_ns,0.888
talc_slice,power_mw,76.7198
talc_slice,setup_slack_ns,-0.002991
talc_slice,synth_cells,31396
talc_slice,timed_endpoints,33223
talc_slice,wire_length_um,398804
