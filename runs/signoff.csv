name,figure,value
kse,bench_ghash_digit,16
kse,bench_hit_keys_per_kcycle,1000
kse,bench_hit_latency_cycles,6
kse,bench_unwrap_cycles,91
kse,bench_wrap_cycles,93
kse,cell_area_um2,8511.92
kse,core_area_um2,26519.3
kse,die_area_um2,27975.4
kse,excepted_endpoints,0
kse,exceptions,1
kse,hold_slack_ns,0.009183
kse,period_ns,1.176
kse,power_mw,58.1566
kse,setup_slack_ns,0.012705
kse,synth_cells,49961
kse,timed_endpoints,39828
kse,unwrap_cycles_over_bound,-21
kse,wire_length_um,593045
kse,wrap_cycles_over_bound,-19
kse_metal_rev1,bench_ghash_digit,16
kse_metal_rev1,bench_hit_keys_per_kcycle,1000
kse_metal_rev1,bench_hit_latency_cycles,6
kse_metal_rev1,bench_unwrap_cycles,91
kse_metal_rev1,bench_wrap_cycles,93
kse_metal_rev1,cell_area_um2,8511.92
kse_metal_rev1,core_area_um2,26519.3
kse_metal_rev1,die_area_um2,27975.4
kse_metal_rev1,excepted_endpoints,0
kse_metal_rev1,exceptions,1
kse_metal_rev1,hold_slack_ns,0.009183
kse_metal_rev1,period_ns,1.176
kse_metal_rev1,power_mw,58.1567
kse_metal_rev1,setup_slack_ns,0.012705
kse_metal_rev1,synth_cells,49961
kse_metal_rev1,timed_endpoints,39828
kse_metal_rev1,unwrap_cycles_over_bound,-21
kse_metal_rev1,wire_length_um,593087
kse_metal_rev1,wrap_cycles_over_bound,-19
kse_por_clear,bench_ghash_digit,16
kse_por_clear,bench_hit_keys_per_kcycle,1000
kse_por_clear,bench_hit_latency_cycles,6
kse_por_clear,bench_unwrap_cycles,91
kse_por_clear,bench_wrap_cycles,93
kse_por_clear,cell_area_um2,8564.25
kse_por_clear,core_area_um2,26519.3
kse_por_clear,die_area_um2,27975.4
kse_por_clear,excepted_endpoints,0
kse_por_clear,exceptions,2
kse_por_clear,hold_slack_ns,0.008675
kse_por_clear,period_ns,1.176
kse_por_clear,power_mw,57.1094
kse_por_clear,setup_slack_ns,0.008282
kse_por_clear,synth_cells,49354
kse_por_clear,timed_endpoints,39834
kse_por_clear,unwrap_cycles_over_bound,-21
kse_por_clear,wire_length_um,587937
kse_por_clear,wrap_cycles_over_bound,-19
