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
