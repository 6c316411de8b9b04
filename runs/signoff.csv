name,figure,value
vfe_slice,bench_cycles_per_vector,8
vfe_slice,cell_area_um2,591886
vfe_slice,core_area_um2,905770
vfe_slice,die_area_um2,946997
vfe_slice,excepted_endpoints,0
vfe_slice,exceptions,4
vfe_slice,hold_slack_ns,0.070522
vfe_slice,period_ns,8.68
vfe_slice,power_mw,34.8899
vfe_slice,setup_slack_ns,-0.503653
vfe_slice,synth_cells,40223
vfe_slice,timed_endpoints,15300
vfe_slice,wire_length_um,1.40768e+06
