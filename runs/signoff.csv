name,figure,value
mir_slice,bench_alternating_writes_per_cycle,0.256
mir_slice,bench_fwd_per_cycle,1
mir_slice,bench_req_latency_cycles,6
mir_slice,bench_req_latency_inner_cycles,5
mir_slice,bench_req_latency_outer_cycles,6
mir_slice,bench_resp_latency_cycles,5
mir_slice,bench_resp_per_cycle,1
mir_slice,cell_area_um2,3825.02
mir_slice,core_area_um2,8127.77
mir_slice,die_area_um2,8323.72
mir_slice,excepted_endpoints,0
mir_slice,exceptions,2
mir_slice,hold_slack_ns,0.008673
mir_slice,period_ns,1.176
mir_slice,power_mw,21.1547
mir_slice,setup_slack_ns,0.005853
mir_slice,synth_cells,22584
mir_slice,timed_endpoints,21199
mir_slice,wire_length_um,165909
mir_slice.prod,bench_alternating_writes_per_cycle,0.256
mir_slice.prod,bench_fwd_per_cycle,1
mir_slice.prod,bench_req_latency_cycles,6
mir_slice.prod,bench_req_latency_inner_cycles,5
mir_slice.prod,bench_req_latency_outer_cycles,6
mir_slice.prod,bench_resp_latency_cycles,5
mir_slice.prod,bench_resp_per_cycle,1
mir_slice.prod,cell_area_um2,3955.22
mir_slice.prod,core_area_um2,8127.77
mir_slice.prod,die_area_um2,8323.72
mir_slice.prod,excepted_endpoints,0
mir_slice.prod,exceptions,2
mir_slice.prod,hold_slack_ns,0.006313
mir_slice.prod,period_ns,1.176
mir_slice.prod,power_mw,21.2282
mir_slice.prod,setup_slack_ns,0.007046
mir_slice.prod,synth_cells,22890
mir_slice.prod,timed_endpoints,21199
mir_slice.prod,wire_length_um,167935
mir_top,bench_alternating_writes_per_cycle,0.256
mir_top,bench_fwd_per_cycle,1
mir_top,bench_req_latency_cycles,6
mir_top,bench_req_latency_inner_cycles,5
mir_top,bench_req_latency_outer_cycles,6
mir_top,bench_resp_latency_cycles,5
mir_top,bench_resp_per_cycle,1
mir_top,cell_area_um2,17742.4
mir_top,core_area_um2,128897
mir_top,die_area_um2,130926
mir_top,excepted_endpoints,87
mir_top,exceptions,10
mir_top,hold_slack_ns,0.01176
mir_top,max_delays_ns,3.528
mir_top,period_ns,1.176
mir_top,power_mw,187.022
mir_top,setup_slack_ns,-0.052871
mir_top,synth_cells,74295
mir_top,timed_endpoints,88118
mir_top,wire_length_um,1.89183e+06
