name,figure,value
das_channel,bench_trace_rate_hz,9765.62
das_channel,cell_area_um2,305781
das_channel,core_area_um2,1.17781e+06
das_channel,die_area_um2,1.21142e+06
das_channel,excepted_endpoints,0
das_channel,exceptions,2
das_channel,hold_slack_ns,0.053324
das_channel,period_ns,8.695
das_channel,power_mw,19.7364
das_channel,setup_slack_ns,0.285919
das_channel,synth_cells,18017
das_channel,timed_endpoints,8590
das_channel,wire_length_um,805067
