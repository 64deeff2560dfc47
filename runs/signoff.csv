name,figure,value
kse,bench_ghash_digit,16
kse,bench_hit_keys_per_kcycle,1000
kse,bench_hit_latency_cycles,6
kse,bench_unwrap_cycles,91
kse,bench_wrap_cycles,93
kse,cell_area_um2,8257.63
kse,core_area_um2,26436.6
kse,die_area_um2,27890.7
kse,excepted_endpoints,0
kse,exceptions,2
kse,hold_slack_ns,-0.008518
kse,period_ns,1.176
kse,power_mw,58.3468
kse,setup_slack_ns,0.00523
kse,synth_cells,46947
kse,timed_endpoints,31904
kse,unwrap_cycles_over_bound,-21
kse,wire_length_um,556714
kse,wrap_cycles_over_bound,-19
