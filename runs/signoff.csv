name,figure,value
vfe_slice,bench_cycles_per_vector,16
vfe_slice,cell_area_um2,360233
vfe_slice,core_area_um2,555099
vfe_slice,die_area_um2,587476
vfe_slice,excepted_endpoints,0
vfe_slice,exceptions,4
vfe_slice,hold_slack_ns,0.047313
vfe_slice,period_ns,8.68
vfe_slice,power_mw,23.2618
vfe_slice,setup_slack_ns,0.715692
vfe_slice,synth_cells,19407
vfe_slice,timed_endpoints,10214
vfe_slice,wire_length_um,895410
vfe_top,bench_cycles_per_vector,16
vfe_top,cell_area_um2,385809
vfe_top,core_area_um2,6.82315e+06
vfe_top,die_area_um2,6.93972e+06
vfe_top,excepted_endpoints,2094
vfe_top,exceptions,10
vfe_top,hold_slack_ns,0.028349
vfe_top,max_delays_ns,18.68
vfe_top,period_ns,8.68
vfe_top,power_mw,138.706
vfe_top,setup_slack_ns,0.271006
vfe_top,synth_cells,8521
vfe_top,timed_endpoints,16146
vfe_top,wire_length_um,2.9553e+06
vfe_top_eco1,bench_cycles_per_vector,16
vfe_top_eco1,cell_area_um2,383029
vfe_top_eco1,core_area_um2,6.82315e+06
vfe_top_eco1,die_area_um2,6.93972e+06
vfe_top_eco1,excepted_endpoints,2090
vfe_top_eco1,exceptions,10
vfe_top_eco1,hold_slack_ns,0.030926
vfe_top_eco1,max_delays_ns,18.68
vfe_top_eco1,period_ns,8.68
vfe_top_eco1,power_mw,136.649
vfe_top_eco1,setup_slack_ns,0.142214
vfe_top_eco1,synth_cells,8553
vfe_top_eco1,timed_endpoints,16141
vfe_top_eco1,wire_length_um,2.9402e+06
