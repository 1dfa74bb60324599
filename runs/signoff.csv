name,figure,value
kamet_ddc,bench_core_cycles_per_output,2
kamet_ddc,bench_idle_from_ns,51192
kamet_ddc,bench_idle_to_ns,164232
kamet_ddc,bench_latency_samples,14
kamet_ddc,bench_load_from_ns,43009.8
kamet_ddc,bench_load_to_ns,48660
kamet_ddc,cell_area_um2,6661.75
kamet_ddc,core_area_um2,27924
kamet_ddc,die_area_um2,29407
kamet_ddc,excepted_endpoints,1962
kamet_ddc,exceptions,11
kamet_ddc,hold_slack_ns,0.005451
kamet_ddc,max_delays_ns,0.9412
kamet_ddc,period_ns,0.9412
kamet_ddc,power_mw,41.7678
kamet_ddc,setup_slack_ns,0.023683
kamet_ddc,synth_cells,45149
kamet_ddc,timed_endpoints,26116
kamet_ddc,wire_length_um,226480
kamet_ddc_1200,bench_core_cycles_per_output,2
kamet_ddc_1200,bench_latency_samples,14
kamet_ddc_1200,bench_load_from_ns,42165.4
kamet_ddc_1200,bench_load_to_ns,47167.7
kamet_ddc_1200,cell_area_um2,6852.38
kamet_ddc_1200,core_area_um2,27924
kamet_ddc_1200,die_area_um2,29407
kamet_ddc_1200,excepted_endpoints,1964
kamet_ddc_1200,exceptions,11
kamet_ddc_1200,hold_slack_ns,0.006012
kamet_ddc_1200,max_delays_ns,0.8333
kamet_ddc_1200,period_ns,0.8333
kamet_ddc_1200,power_mw,47.8262
kamet_ddc_1200,setup_slack_ns,0.009078
kamet_ddc_1200,synth_cells,45305
kamet_ddc_1200,timed_endpoints,26128
kamet_ddc_1200,wire_length_um,229102
kamet_ddc_eco,bench_core_cycles_per_output,2
kamet_ddc_eco,bench_idle_from_ns,51192
kamet_ddc_eco,bench_idle_to_ns,164232
kamet_ddc_eco,bench_latency_samples,14
kamet_ddc_eco,bench_load_from_ns,43009.8
kamet_ddc_eco,bench_load_to_ns,48660
kamet_ddc_eco,cell_area_um2,6664.2
kamet_ddc_eco,core_area_um2,27924
kamet_ddc_eco,die_area_um2,29407
kamet_ddc_eco,excepted_endpoints,1964
kamet_ddc_eco,exceptions,11
kamet_ddc_eco,hold_slack_ns,0.006009
kamet_ddc_eco,max_delays_ns,0.9412
kamet_ddc_eco,period_ns,0.9412
kamet_ddc_eco,power_mw,41.7706
kamet_ddc_eco,setup_slack_ns,0.023638
kamet_ddc_eco,synth_cells,45305
kamet_ddc_eco,timed_endpoints,26128
kamet_ddc_eco,wire_length_um,226778
