name,figure,value
dinslaken_svc,bench_hitch_cycles,937
dinslaken_svc,bench_latency_cycles,2056
dinslaken_svc,bench_min_latency_cycles,2056
dinslaken_svc,bench_pairs_per_kcycle,1000
dinslaken_svc,bench_search_end_ns,155928
dinslaken_svc,bench_search_start_ns,149883
dinslaken_svc,bench_underrun_pixels,0
dinslaken_svc,cell_area_um2,3.17536e+06
dinslaken_svc,core_area_um2,6.15613e+06
dinslaken_svc,die_area_um2,6.28451e+06
dinslaken_svc,die_aspect,2
dinslaken_svc,excepted_endpoints,11435
dinslaken_svc,exceptions,29
dinslaken_svc,hold_slack_ns,0.061999
dinslaken_svc,latency_spread_cycles,0
dinslaken_svc,max_delays_ns,73.8516
dinslaken_svc,period_ns,6.4516
dinslaken_svc,power_mw,312.691
dinslaken_svc,setup_slack_ns,0.007668
dinslaken_svc,synth_cells,135392
dinslaken_svc,timed_endpoints,246608
dinslaken_svc,wire_length_um,1.11091e+07
