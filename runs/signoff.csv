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
dpf_compact,bench_mpixels_per_s,105.68
dpf_compact,cell_area_um2,616678
dpf_compact,core_area_um2,2.45369e+06
dpf_compact,die_area_um2,2.52403e+06
dpf_compact,excepted_endpoints,27
dpf_compact,exceptions,7
dpf_compact,hold_slack_ns,0.059911
dpf_compact,max_delays_ns,8.417
dpf_compact,period_ns,8.417
dpf_compact,power_mw,78.4468
dpf_compact,setup_slack_ns,0.791396
dpf_compact,synth_cells,27517
dpf_compact,timed_endpoints,28118
dpf_compact,wire_length_um,2.19316e+06
dpf_eco,bench_mpixels_per_s,105.68
dpf_eco,cell_area_um2,616756
dpf_eco,core_area_um2,2.45369e+06
dpf_eco,die_area_um2,2.52403e+06
dpf_eco,excepted_endpoints,27
dpf_eco,exceptions,7
dpf_eco,hold_slack_ns,0.059929
dpf_eco,max_delays_ns,8.417
dpf_eco,period_ns,8.417
dpf_eco,power_mw,78.4504
dpf_eco,setup_slack_ns,0.791396
dpf_eco,synth_cells,27542
dpf_eco,timed_endpoints,28118
dpf_eco,wire_length_um,2.19402e+06
