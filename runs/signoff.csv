name,figure,value
kse,bench_ghash_digit,16
kse,bench_hit_keys_per_kcycle,1000
kse,bench_hit_latency_cycles,6
kse,bench_unwrap_cycles,91
kse,bench_wrap_cycles,93
kse,cell_area_um2,8116.79
kse,core_area_um2,26519.3
kse,die_area_um2,27975.4
kse,excepted_endpoints,0
kse,exceptions,2
kse,hold_slack_ns,0.006352
kse,period_ns,1.176
kse,power_mw,56.9272
kse,setup_slack_ns,0.011026
kse,synth_cells,46947
kse,timed_endpoints,31904
kse,unwrap_cycles_over_bound,-21
kse,wire_length_um,564108
kse,wrap_cycles_over_bound,-19
