name,figure,value
dinslaken_svc,bench_hitch_cycles,937
dinslaken_svc,bench_latency_cycles,2056
dinslaken_svc,bench_min_latency_cycles,2056
dinslaken_svc,bench_pairs_per_kcycle,1000
dinslaken_svc,bench_search_end_ns,155928
dinslaken_svc,bench_search_start_ns,149883
dinslaken_svc,bench_underrun_pixels,0
dinslaken_svc,cell_area_um2,2.51184e+06
dinslaken_svc,core_area_um2,6.15613e+06
dinslaken_svc,die_area_um2,6.28451e+06
dinslaken_svc,die_aspect,2
dinslaken_svc,excepted_endpoints,10162
dinslaken_svc,exceptions,30
dinslaken_svc,hold_slack_ns,0.063285
dinslaken_svc,latency_spread_cycles,0
dinslaken_svc,max_delays_ns,80.9032
dinslaken_svc,period_ns,6.4516
dinslaken_svc,power_mw,251.407
dinslaken_svc,setup_slack_ns,0.078322
dinslaken_svc,synth_cells,105039
dinslaken_svc,timed_endpoints,207631
dinslaken_svc,wire_length_um,8.51347e+06
