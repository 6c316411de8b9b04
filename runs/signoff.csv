name,figure,value
vfe_slice,bench_cycles_per_vector,16
vfe_slice,cell_area_um2,396900
vfe_slice,core_area_um2,613323
vfe_slice,die_area_um2,647333
vfe_slice,excepted_endpoints,0
vfe_slice,exceptions,4
vfe_slice,hold_slack_ns,0.018359
vfe_slice,period_ns,8.68
vfe_slice,power_mw,24.2532
vfe_slice,setup_slack_ns,0.639005
vfe_slice,synth_cells,19703
vfe_slice,timed_endpoints,11776
vfe_slice,wire_length_um,934126
vfe_top,bench_cycles_per_vector,16
vfe_top,cell_area_um2,415472
vfe_top,core_area_um2,7.41042e+06
vfe_top,die_area_um2,7.53202e+06
vfe_top,excepted_endpoints,2058
vfe_top,exceptions,10
vfe_top,hold_slack_ns,0.03301
vfe_top,max_delays_ns,18.68
vfe_top,period_ns,8.68
vfe_top,power_mw,138.816
vfe_top,setup_slack_ns,0.078388
vfe_top,synth_cells,7667
vfe_top,timed_endpoints,15021
vfe_top,wire_length_um,3.0769e+06
