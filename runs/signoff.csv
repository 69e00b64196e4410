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
dpf_120fps,bench_mpixels_per_s,126.82
dpf_120fps,cell_area_um2,611340
dpf_120fps,core_area_um2,2.45369e+06
dpf_120fps,die_area_um2,2.52403e+06
dpf_120fps,excepted_endpoints,27
dpf_120fps,exceptions,7
dpf_120fps,hold_slack_ns,0.077327
dpf_120fps,max_delays_ns,7.014
dpf_120fps,period_ns,7.014
dpf_120fps,power_mw,94.1862
dpf_120fps,setup_slack_ns,0.116903
dpf_120fps,synth_cells,27516
dpf_120fps,timed_endpoints,28118
dpf_120fps,wire_length_um,2.17526e+06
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
dpf_hd,bench_hd_mpixels_per_s,108.05
dpf_hd,bench_mpixels_per_s,105.68
dpf_hd,cell_area_um2,633356
dpf_hd,core_area_um2,4.58959e+06
dpf_hd,die_area_um2,4.68391e+06
dpf_hd,excepted_endpoints,27
dpf_hd,exceptions,9
dpf_hd,hold_slack_ns,0.071135
dpf_hd,max_delays_ns,8.417
dpf_hd,period_ns,8.417
dpf_hd,power_mw,78.4106
dpf_hd,setup_slack_ns,0.837207
dpf_hd,synth_cells,27220
dpf_hd,timed_endpoints,45255
dpf_hd,wire_length_um,2.3062e+06
dpf_hd60,bench_hd_mpixels_per_s,129.67
dpf_hd60,bench_mpixels_per_s,126.82
dpf_hd60,cell_area_um2,636689
dpf_hd60,core_area_um2,4.58959e+06
dpf_hd60,die_area_um2,4.68391e+06
dpf_hd60,excepted_endpoints,27
dpf_hd60,exceptions,9
dpf_hd60,hold_slack_ns,0.107054
dpf_hd60,max_delays_ns,7.014
dpf_hd60,period_ns,7.014
dpf_hd60,power_mw,94.5614
dpf_hd60,setup_slack_ns,0.231811
dpf_hd60,synth_cells,27388
dpf_hd60,timed_endpoints,45255
dpf_hd60,wire_length_um,2.39401e+06
dpf_metal,bench_mpixels_per_s,126.82
dpf_metal,cell_area_um2,626616
dpf_metal,core_area_um2,2.45369e+06
dpf_metal,die_area_um2,2.52403e+06
dpf_metal,excepted_endpoints,27
dpf_metal,exceptions,9
dpf_metal,hold_slack_ns,0.069735
dpf_metal,max_delays_ns,7.014
dpf_metal,period_ns,7.014
dpf_metal,power_mw,94.7718
dpf_metal,setup_slack_ns,0.117471
dpf_metal,synth_cells,27601
dpf_metal,timed_endpoints,44928
dpf_metal,wire_length_um,2.20049e+06
dpf_power,bench_mpixels_per_s,126.82
dpf_power,cell_area_um2,625484
dpf_power,core_area_um2,2.45369e+06
dpf_power,die_area_um2,2.52403e+06
dpf_power,excepted_endpoints,27
dpf_power,exceptions,9
dpf_power,hold_slack_ns,0.090667
dpf_power,max_delays_ns,7.014
dpf_power,period_ns,7.014
dpf_power,power_mw,82.6493
dpf_power,setup_slack_ns,0.162612
dpf_power,synth_cells,27314
dpf_power,timed_endpoints,45122
dpf_power,wire_length_um,2.3409e+06
dpf_spares,bench_mpixels_per_s,126.82
dpf_spares,cell_area_um2,626616
dpf_spares,core_area_um2,2.45369e+06
dpf_spares,die_area_um2,2.52403e+06
dpf_spares,excepted_endpoints,27
dpf_spares,exceptions,9
dpf_spares,hold_slack_ns,0.069803
dpf_spares,max_delays_ns,7.014
dpf_spares,period_ns,7.014
dpf_spares,power_mw,94.7721
dpf_spares,setup_slack_ns,0.117471
dpf_spares,synth_cells,27516
dpf_spares,timed_endpoints,44928
dpf_spares,wire_length_um,2.2001e+06
