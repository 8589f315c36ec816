name,figure,value
icache,bench_cycles,4027
icache,bench_fetch_latency_cycles,5
icache,bench_fill_snoops_per_cycle,1
icache,bench_hit_windows_per_cycle,1
icache,bench_mixed_hit_windows_per_cycle,0.941
icache,bench_same_bank_hit_windows_per_cycle,0.878
icache,bench_snoop_latency_cycles,5
icache,bench_snoops_per_cycle,1
icache,bench_steady_end_ns,4547.6
icache,bench_steady_start_ns,539.8
icache,bench_windows_counted,3040
icache,cell_area_um2,3439.31
icache,core_area_um2,313005
icache,die_area_um2,313432
icache,excepted_endpoints,0
icache,exceptions,2
icache,hold_slack_ns,0.01705
icache,period_ns,1.176
icache,power_mw,566.025
icache,setup_slack_ns,0.070697
icache,synth_cells,10135
icache,timed_endpoints,16530
icache,wire_length_um,1.3169e+06
icache_bank,bench_cycles,4027
icache_bank,bench_fetch_latency_cycles,5
icache_bank,bench_fill_snoops_per_cycle,1
icache_bank,bench_hit_windows_per_cycle,1
icache_bank,bench_mixed_hit_windows_per_cycle,0.941
icache_bank,bench_same_bank_hit_windows_per_cycle,0.878
icache_bank,bench_snoop_latency_cycles,5
icache_bank,bench_snoops_per_cycle,1
icache_bank,bench_steady_end_ns,4547.6
icache_bank,bench_steady_start_ns,539.8
icache_bank,bench_windows_counted,3040
icache_bank,cell_area_um2,1791.46
icache_bank,core_area_um2,27649.5
icache_bank,die_area_um2,27750.1
icache_bank,excepted_endpoints,0
icache_bank,exceptions,2
icache_bank,hold_slack_ns,0.012623
icache_bank,period_ns,1.176
icache_bank,power_mw,69.1072
icache_bank,setup_slack_ns,0.025571
icache_bank,synth_cells,10795
icache_bank,timed_endpoints,11402
icache_bank,wire_length_um,347485
