name,figure,value
das_channel,bench_trace_rate_hz,9765.62
das_channel,cell_area_um2,305614
das_channel,core_area_um2,1.17781e+06
das_channel,die_area_um2,1.21142e+06
das_channel,excepted_endpoints,0
das_channel,exceptions,2
das_channel,hold_slack_ns,0.046677
das_channel,period_ns,8.695
das_channel,power_mw,19.65
das_channel,setup_slack_ns,0.065053
das_channel,synth_cells,18017
das_channel,timed_endpoints,8590
das_channel,wire_length_um,804670
das_channel_r2,bench_trace_rate_hz,9765.62
das_channel_r2,cell_area_um2,322595
das_channel_r2,core_area_um2,1.17781e+06
das_channel_r2,die_area_um2,1.21142e+06
das_channel_r2,excepted_endpoints,0
das_channel_r2,exceptions,2
das_channel_r2,hold_slack_ns,0.065865
das_channel_r2,period_ns,8.695
das_channel_r2,power_mw,14.187
das_channel_r2,setup_slack_ns,0.184052
das_channel_r2,synth_cells,19128
das_channel_r2,timed_endpoints,9417
das_channel_r2,wire_length_um,872624
das_channel_spares,bench_trace_rate_hz,9765.62
das_channel_spares,cell_area_um2,317966
das_channel_spares,core_area_um2,1.17781e+06
das_channel_spares,die_area_um2,1.21142e+06
das_channel_spares,excepted_endpoints,0
das_channel_spares,exceptions,2
das_channel_spares,hold_slack_ns,0.046715
das_channel_spares,period_ns,8.695
das_channel_spares,power_mw,19.6576
das_channel_spares,setup_slack_ns,0.066893
das_channel_spares,synth_cells,18017
das_channel_spares,timed_endpoints,8590
das_channel_spares,wire_length_um,818251
das_top,bench_trace_rate_hz,9765.62
das_top,cell_area_um2,648145
das_top,core_area_um2,6.60601e+06
das_top,die_area_um2,6.63196e+06
das_top,excepted_endpoints,3896
das_top,exceptions,14
das_top,hold_slack_ns,0.067312
das_top,max_delays_ns,48.695
das_top,period_ns,8.695
das_top,power_mw,105.492
das_top,setup_slack_ns,0.096435
das_top,synth_cells,20536
das_top,timed_endpoints,28519
das_top,wire_length_um,2.57389e+06
das_top_eco,bench_trace_rate_hz,9765.62
das_top_eco,cell_area_um2,649310
das_top_eco,core_area_um2,6.60601e+06
das_top_eco,die_area_um2,6.63196e+06
das_top_eco,excepted_endpoints,3932
das_top_eco,exceptions,14
das_top_eco,hold_slack_ns,0.071497
das_top_eco,max_delays_ns,48.695
das_top_eco,period_ns,8.695
das_top_eco,power_mw,105.54
das_top_eco,setup_slack_ns,0.098161
das_top_eco,synth_cells,20428
das_top_eco,timed_endpoints,28589
das_top_eco,wire_length_um,2.59138e+06
das_top_metal,bench_trace_rate_hz,9765.62
das_top_metal,cell_area_um2,668369
das_top_metal,core_area_um2,6.60601e+06
das_top_metal,die_area_um2,6.63196e+06
das_top_metal,excepted_endpoints,3932
das_top_metal,exceptions,14
das_top_metal,hold_slack_ns,0.084507
das_top_metal,max_delays_ns,48.695
das_top_metal,period_ns,8.695
das_top_metal,power_mw,105.591
das_top_metal,setup_slack_ns,0.14297
das_top_metal,synth_cells,20479
das_top_metal,timed_endpoints,28589
das_top_metal,wire_length_um,2.6464e+06
das_top_r14,bench_trace_rate_hz,9765.62
das_top_r14,cell_area_um2,680935
das_top_r14,core_area_um2,6.60601e+06
das_top_r14,die_area_um2,6.63196e+06
das_top_r14,excepted_endpoints,2716
das_top_r14,exceptions,10
das_top_r14,hold_slack_ns,0.06457
das_top_r14,max_delays_ns,48.695
das_top_r14,period_ns,8.695
das_top_r14,power_mw,105.753
das_top_r14,setup_slack_ns,0.130001
das_top_r14,synth_cells,20528
das_top_r14,timed_endpoints,28601
das_top_r14,wire_length_um,2.62142e+06
das_top_r15,bench_trace_rate_hz,9765.62
das_top_r15,cell_area_um2,683145
das_top_r15,core_area_um2,6.60601e+06
das_top_r15,die_area_um2,6.63196e+06
das_top_r15,excepted_endpoints,2798
das_top_r15,exceptions,10
das_top_r15,hold_slack_ns,0.052887
das_top_r15,max_delays_ns,48.695
das_top_r15,period_ns,8.695
das_top_r15,power_mw,105.611
das_top_r15,setup_slack_ns,0.149461
das_top_r15,synth_cells,20611
das_top_r15,timed_endpoints,28603
das_top_r15,wire_length_um,2.61972e+06
das_top_r2,bench_trace_rate_hz,9765.62
das_top_r2,cell_area_um2,643802
das_top_r2,core_area_um2,6.60601e+06
das_top_r2,die_area_um2,6.63196e+06
das_top_r2,excepted_endpoints,2842
das_top_r2,exceptions,10
das_top_r2,hold_slack_ns,-0.111186
das_top_r2,max_delays_ns,48.695
das_top_r2,period_ns,8.695
das_top_r2,power_mw,73.2208
das_top_r2,setup_slack_ns,0.124387
das_top_r2,synth_cells,20601
das_top_r2,timed_endpoints,28658
das_top_r2,wire_length_um,2.56523e+06
das_top_spares,bench_trace_rate_hz,9765.62
das_top_spares,cell_area_um2,668369
das_top_spares,core_area_um2,6.60601e+06
das_top_spares,die_area_um2,6.63196e+06
das_top_spares,excepted_endpoints,3932
das_top_spares,exceptions,14
das_top_spares,hold_slack_ns,0.084507
das_top_spares,max_delays_ns,48.695
das_top_spares,period_ns,8.695
das_top_spares,power_mw,105.59
das_top_spares,setup_slack_ns,0.14297
das_top_spares,synth_cells,20445
das_top_spares,timed_endpoints,28589
das_top_spares,wire_length_um,2.64572e+06
