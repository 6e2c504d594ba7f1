name,figure,value
kholm_ti,bench_cells_per_kcycle,1000
kholm_ti,cell_area_um2,645651
kholm_ti,core_area_um2,9.2305e+06
kholm_ti,die_area_um2,1.38224e+07
kholm_ti,excepted_endpoints,307
kholm_ti,exceptions,21
kholm_ti,hold_slack_ns,-0.374266
kholm_ti,max_delays_ns,21.428
kholm_ti,period_ns,11.428
kholm_ti,power_mw,79.8802
kholm_ti,setup_slack_ns,-1.7627
kholm_ti,synth_cells,31781
kholm_ti,timed_endpoints,35618
kholm_ti,wire_length_um,3.0166e+06
