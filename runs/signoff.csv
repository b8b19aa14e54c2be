name,figure,value
fdd_tile,cell_area_um2,3402.51
fdd_tile,core_area_um2,5843.66
fdd_tile,die_area_um2,6183.09
fdd_tile,excepted_endpoints,0
fdd_tile,exceptions,2
fdd_tile,hold_slack_ns,0.001161
fdd_tile,period_ns,0.888
fdd_tile,power_mw,9.41281
fdd_tile,setup_slack_ns,0.002178
fdd_tile,synth_cells,26526
fdd_tile,timed_endpoints,6962
fdd_tile,wire_length_um,143019
godwit_fdd,bench_knot_cycles,11229
godwit_fdd,cell_area_um2,5429.83
godwit_fdd,core_area_um2,162587
godwit_fdd,die_area_um2,166301
godwit_fdd,excepted_endpoints,2536
godwit_fdd,exceptions,16
godwit_fdd,hold_slack_ns,0.001252
godwit_fdd,max_delays_ns,10.888
godwit_fdd,period_ns,0.888
godwit_fdd,power_mw,182.114
godwit_fdd,setup_slack_ns,0.002112
godwit_fdd,synth_cells,26335
godwit_fdd,timed_endpoints,27758
godwit_fdd,wire_length_um,576119
