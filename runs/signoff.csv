name,figure,value
desna_fex,bench_latency_cycles,14
desna_fex,bench_pixels_per_cycle,1.6
desna_fex,cell_area_um2,8613.5
desna_fex,core_area_um2,38028.4
desna_fex,die_area_um2,39780.8
desna_fex,excepted_endpoints,120
desna_fex,exceptions,15
desna_fex,hold_slack_ns,0.009156
desna_fex,max_delays_ns,1
desna_fex,period_ns,1
desna_fex,power_mw,169.767
desna_fex,setup_slack_ns,0.048351
desna_fex,synth_cells,52068
desna_fex,timed_endpoints,43996
desna_fex,wire_length_um,517986
desna_fex_eco,bench_latency_cycles,14
desna_fex_eco,bench_pixels_per_cycle,1.6
desna_fex_eco,cell_area_um2,8614.67
desna_fex_eco,core_area_um2,38028.4
desna_fex_eco,die_area_um2,39780.8
desna_fex_eco,excepted_endpoints,120
desna_fex_eco,exceptions,15
desna_fex_eco,hold_slack_ns,0.009297
desna_fex_eco,max_delays_ns,1
desna_fex_eco,period_ns,1
desna_fex_eco,power_mw,170.446
desna_fex_eco,setup_slack_ns,0.039477
desna_fex_eco,synth_cells,52068
desna_fex_eco,timed_endpoints,43996
desna_fex_eco,wire_length_um,517934
