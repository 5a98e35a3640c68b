name,figure,value
monazite_dem,bench_cycles,14606
monazite_dem,bench_late_pair_frames,7
monazite_dem,bench_latency_max_cycles,1816
monazite_dem,bench_symbols_per_cycle,1
monazite_dem,bench_window_end_ns,88382.3
monazite_dem,bench_window_start_ns,7941.9
monazite_dem,cell_area_um2,1.16811e+06
monazite_dem,core_area_um2,3.15978e+06
monazite_dem,die_area_um2,3.24316e+06
monazite_dem,excepted_endpoints,334
monazite_dem,exceptions,10
monazite_dem,hold_slack_ns,0.041231
monazite_dem,max_delays_ns,7.142
monazite_dem,period_ns,7.142
monazite_dem,power_mw,56.1921
monazite_dem,setup_slack_ns,1.23999
monazite_dem,synth_cells,46368
monazite_dem,timed_endpoints,49313
monazite_dem,wire_length_um,3.36274e+06
monazite_dem_eco,bench_cycles,14606
monazite_dem_eco,bench_late_pair_frames,7
monazite_dem_eco,bench_latency_max_cycles,1816
monazite_dem_eco,bench_symbols_per_cycle,1
monazite_dem_eco,bench_window_end_ns,88382.3
monazite_dem_eco,bench_window_start_ns,7941.9
monazite_dem_eco,cell_area_um2,1.20628e+06
monazite_dem_eco,core_area_um2,3.15978e+06
monazite_dem_eco,die_area_um2,3.24316e+06
monazite_dem_eco,excepted_endpoints,334
monazite_dem_eco,exceptions,10
monazite_dem_eco,hold_slack_ns,0.07621
monazite_dem_eco,max_delays_ns,7.142
monazite_dem_eco,period_ns,7.142
monazite_dem_eco,power_mw,65.9415
monazite_dem_eco,setup_slack_ns,0.504379
monazite_dem_eco,synth_cells,50726
monazite_dem_eco,timed_endpoints,49115
monazite_dem_eco,wire_length_um,3.57154e+06
monazite_dem_160,bench_cycles,14613
monazite_dem_160,bench_late_pair_frames,7
monazite_dem_160,bench_latency_max_cycles,1816
monazite_dem_160,bench_symbols_per_cycle,1
monazite_dem_160,bench_window_end_ns,77362.5
monazite_dem_160,bench_window_start_ns,6968.75
monazite_dem_160,cell_area_um2,1.16811e+06
monazite_dem_160,core_area_um2,3.15978e+06
monazite_dem_160,die_area_um2,3.24316e+06
monazite_dem_160,excepted_endpoints,334
monazite_dem_160,exceptions,10
monazite_dem_160,hold_slack_ns,0.041231
monazite_dem_160,max_delays_ns,6.25
monazite_dem_160,period_ns,6.25
monazite_dem_160,power_mw,64.1456
monazite_dem_160,setup_slack_ns,0.374795
monazite_dem_160,synth_cells,46368
monazite_dem_160,timed_endpoints,49313
monazite_dem_160,wire_length_um,3.36274e+06
monazite_dem_compact,bench_cycles,14613
monazite_dem_compact,bench_late_pair_frames,7
monazite_dem_compact,bench_latency_max_cycles,1816
monazite_dem_compact,bench_symbols_per_cycle,1
monazite_dem_compact,bench_window_end_ns,77362.5
monazite_dem_compact,bench_window_start_ns,6968.75
monazite_dem_compact,cell_area_um2,1.16507e+06
monazite_dem_compact,core_area_um2,2.45437e+06
monazite_dem_compact,die_area_um2,2.535e+06
monazite_dem_compact,excepted_endpoints,334
monazite_dem_compact,exceptions,10
monazite_dem_compact,hold_slack_ns,0.070991
monazite_dem_compact,max_delays_ns,6.25
monazite_dem_compact,period_ns,6.25
monazite_dem_compact,power_mw,62.6468
monazite_dem_compact,setup_slack_ns,0.318606
monazite_dem_compact,synth_cells,46368
monazite_dem_compact,timed_endpoints,49313
monazite_dem_compact,wire_length_um,3.10241e+06
