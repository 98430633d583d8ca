name,figure,value
dmod_tile,bench_row_cycles,32
dmod_tile,cell_area_um2,3842.79
dmod_tile,core_area_um2,6548.17
dmod_tile,die_area_um2,6747.47
dmod_tile,excepted_endpoints,0
dmod_tile,exceptions,2
dmod_tile,hold_slack_ns,0.011551
dmod_tile,period_ns,0.941
dmod_tile,power_mw,10.8705
dmod_tile,setup_slack_ns,0.040728
dmod_tile,synth_cells,21118
dmod_tile,timed_endpoints,19298
dmod_tile,wire_length_um,110002
dmod_top,bench_row_cycles,32
dmod_top,cell_area_um2,12794.5
dmod_top,core_area_um2,88664.9
dmod_top,die_area_um2,90059.5
dmod_top,excepted_endpoints,362
dmod_top,exceptions,15
dmod_top,hold_slack_ns,0.007134
dmod_top,max_delays_ns,0.941
dmod_top,period_ns,0.941
dmod_top,power_mw,191.543
dmod_top,setup_slack_ns,0.049668
dmod_top,synth_cells,67027
dmod_top,timed_endpoints,80052
dmod_top,wire_length_um,597448
dmod_top_eco,bench_row_cycles,32
dmod_top_eco,cell_area_um2,9368.39
dmod_top_eco,core_area_um2,85866.1
dmod_top_eco,die_area_um2,87232.5
dmod_top_eco,excepted_endpoints,360
dmod_top_eco,exceptions,15
dmod_top_eco,hold_slack_ns,0.012509
dmod_top_eco,max_delays_ns,0.941
dmod_top_eco,period_ns,0.941
dmod_top_eco,power_mw,182.035
dmod_top_eco,setup_slack_ns,0.036908
dmod_top_eco,synth_cells,47347
dmod_top_eco,timed_endpoints,58439
dmod_top_eco,wire_length_um,442327
