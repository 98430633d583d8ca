name,figure,value
dmod_tile,bench_row_cycles,32
dmod_tile,cell_area_um2,3841
dmod_tile,core_area_um2,7086.46
dmod_tile,die_area_um2,7277.84
dmod_tile,excepted_endpoints,0
dmod_tile,exceptions,2
dmod_tile,hold_slack_ns,0.009012
dmod_tile,period_ns,0.941
dmod_tile,power_mw,10.7522
dmod_tile,setup_slack_ns,0.052286
dmod_tile,synth_cells,21118
dmod_tile,timed_endpoints,19298
dmod_tile,wire_length_um,112680
dmod_top,bench_row_cycles,32
dmod_top,cell_area_um2,7664.81
dmod_top,core_area_um2,93431.4
dmod_top,die_area_um2,94835.6
dmod_top,excepted_endpoints,360
dmod_top,exceptions,15
dmod_top,hold_slack_ns,-0.002002
dmod_top,max_delays_ns,0.941
dmod_top,period_ns,0.941
dmod_top,power_mw,177.228
dmod_top,setup_slack_ns,0.06428
dmod_top,synth_cells,36045
dmod_top,timed_endpoints,51343
dmod_top,wire_length_um,409987
