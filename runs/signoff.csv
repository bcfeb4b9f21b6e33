name,figure,value
mir_slice,cell_area_um2,3784.44
mir_slice,core_area_um2,8127.77
mir_slice,die_area_um2,8323.72
mir_slice,excepted_endpoints,0
mir_slice,exceptions,2
mir_slice,hold_slack_ns,-8e-06
mir_slice,period_ns,1.176
mir_slice,power_mw,21.1467
mir_slice,setup_slack_ns,-0.016209
mir_slice,synth_cells,22890
mir_slice,timed_endpoints,21199
mir_slice,wire_length_um,165470
