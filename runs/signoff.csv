name,figure,value
fdd_tile,cell_area_um2,3255.03
fdd_tile,core_area_um2,5843.66
fdd_tile,die_area_um2,6183.09
fdd_tile,excepted_endpoints,0
fdd_tile,exceptions,2
fdd_tile,hold_slack_ns,-0.013689
fdd_tile,period_ns,0.888
fdd_tile,power_mw,8.79583
fdd_tile,setup_slack_ns,-0.021125
fdd_tile,synth_cells,25620
fdd_tile,timed_endpoints,6942
fdd_tile,wire_length_um,137350
