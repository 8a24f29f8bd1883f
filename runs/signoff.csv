name,figure,value
wfe,bench_weight_gbps,201.1
wfe,cell_area_um2,4139.86
wfe,core_area_um2,253382
wfe,die_area_um2,256078
wfe,excepted_endpoints,80
wfe,exceptions,17
wfe,hold_slack_ns,0.006142
wfe,max_delays_ns,0.8
wfe,period_ns,1
wfe,power_mw,366.574
wfe,setup_slack_ns,0.023914
wfe,synth_cells,15055
wfe,timed_endpoints,33877
wfe,wire_length_um,684989
wfe_chan,bench_weight_gbps,201.1
wfe_chan,cell_area_um2,2305.03
wfe_chan,core_area_um2,9235.26
wfe_chan,die_area_um2,9659.83
wfe_chan,excepted_endpoints,196
wfe_chan,exceptions,27
wfe_chan,hold_slack_ns,0.009365
wfe_chan,max_delays_ns,0.8
wfe_chan,period_ns,1
wfe_chan,power_mw,43.4507
wfe_chan,setup_slack_ns,0.048336
wfe_chan,synth_cells,12986
wfe_chan,timed_endpoints,17078
wfe_chan,wire_length_um,121665
