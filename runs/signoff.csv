name,figure,value
tusk_eq,bench_conversion_cycles,1447
tusk_eq,bench_window_cycles,67061
tusk_eq,cell_area_um2,691807
tusk_eq,core_area_um2,1.67759e+06
tusk_eq,die_area_um2,1.75049e+06
tusk_eq,die_aspect,4.00036
tusk_eq,excepted_endpoints,474
tusk_eq,exceptions,16
tusk_eq,hold_slack_ns,0.06288
tusk_eq,max_delays_ns,47.14
tusk_eq,period_ns,7.14
tusk_eq,power_mw,38.8504
tusk_eq,setup_slack_ns,0.23289
tusk_eq,synth_cells,42746
tusk_eq,timed_endpoints,20009
tusk_eq,wire_length_um,1.7721e+06
tusk_eq_compact,bench_conversion_cycles,1447
tusk_eq_compact,bench_window_cycles,67061
tusk_eq_compact,cell_area_um2,690007
tusk_eq_compact,core_area_um2,1.37886e+06
tusk_eq_compact,die_area_um2,1.44504e+06
tusk_eq_compact,die_aspect,4.0004
tusk_eq_compact,excepted_endpoints,474
tusk_eq_compact,exceptions,16
tusk_eq_compact,hold_slack_ns,0.059726
tusk_eq_compact,max_delays_ns,47.14
tusk_eq_compact,period_ns,7.14
tusk_eq_compact,power_mw,38.583
tusk_eq_compact,setup_slack_ns,0.303107
tusk_eq_compact,synth_cells,42734
tusk_eq_compact,timed_endpoints,20009
tusk_eq_compact,wire_length_um,1.77894e+06
tusk_eq_eco,bench_conversion_cycles,1447
tusk_eq_eco,bench_window_cycles,67061
tusk_eq_eco,cell_area_um2,691807
tusk_eq_eco,core_area_um2,1.67759e+06
tusk_eq_eco,die_area_um2,1.75049e+06
tusk_eq_eco,die_aspect,4.00036
tusk_eq_eco,excepted_endpoints,474
tusk_eq_eco,exceptions,16
tusk_eq_eco,hold_slack_ns,0.062879
tusk_eq_eco,max_delays_ns,47.14
tusk_eq_eco,period_ns,7.14
tusk_eq_eco,power_mw,38.8542
tusk_eq_eco,setup_slack_ns,0.232883
tusk_eq_eco,synth_cells,42734
tusk_eq_eco,timed_endpoints,20009
tusk_eq_eco,wire_length_um,1.77344e+06
tusk_eq_lp,bench_conversion_cycles,1447
tusk_eq_lp,bench_window_cycles,67061
tusk_eq_lp,cell_area_um2,673901
tusk_eq_lp,core_area_um2,1.67759e+06
tusk_eq_lp,die_area_um2,1.75049e+06
tusk_eq_lp,die_aspect,4.00036
tusk_eq_lp,excepted_endpoints,474
tusk_eq_lp,exceptions,16
tusk_eq_lp,hold_slack_ns,0.048595
tusk_eq_lp,max_delays_ns,47.14
tusk_eq_lp,period_ns,7.14
tusk_eq_lp,power_mw,28.1546
tusk_eq_lp,setup_slack_ns,0.28522
tusk_eq_lp,synth_cells,36126
tusk_eq_lp,timed_endpoints,21623
tusk_eq_lp,wire_length_um,1.72999e+06
