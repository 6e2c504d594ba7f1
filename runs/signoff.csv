name,figure,value
kholm_ti,bench_cells_per_kcycle,1000
kholm_ti,cell_area_um2,715685
kholm_ti,core_area_um2,9.2305e+06
kholm_ti,die_area_um2,1.38224e+07
kholm_ti,excepted_endpoints,331
kholm_ti,exceptions,27
kholm_ti,hold_slack_ns,0.053362
kholm_ti,max_delays_ns,21.428
kholm_ti,period_ns,11.428
kholm_ti,power_mw,74.5072
kholm_ti,power_without_clock_mw,67.7085
kholm_ti,setup_slack_ns,0
kholm_ti,synth_cells,39649
kholm_ti,timed_endpoints,51438
kholm_ti,wire_length_um,3.52131e+06
kholm_ti_eco,bench_cells_per_kcycle,1000
kholm_ti_eco,cell_area_um2,688706
kholm_ti_eco,core_area_um2,9.2305e+06
kholm_ti_eco,die_area_um2,1.38224e+07
kholm_ti_eco,excepted_endpoints,329
kholm_ti_eco,exceptions,27
kholm_ti_eco,hold_slack_ns,0.046124
kholm_ti_eco,max_delays_ns,21.428
kholm_ti_eco,period_ns,11.428
kholm_ti_eco,power_mw,80.8554
kholm_ti_eco,setup_slack_ns,0.146593
kholm_ti_eco,synth_cells,31813
kholm_ti_eco,timed_endpoints,35792
kholm_ti_eco,wire_length_um,3.04247e+06
