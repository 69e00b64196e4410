name,figure,value
dpf,bench_mpixels_per_s,105.68
dpf,cell_area_um2,620264
dpf,core_area_um2,3.1222e+06
dpf,die_area_um2,3.20037e+06
dpf,excepted_endpoints,27
dpf,exceptions,7
dpf,hold_slack_ns,0.079782
dpf,max_delays_ns,8.417
dpf,period_ns,8.417
dpf,power_mw,78.0136
dpf,setup_slack_ns,1.04778
dpf,synth_cells,27517
dpf,timed_endpoints,28118
dpf,wire_length_um,2.12044e+06
