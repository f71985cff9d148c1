name,figure,value
lowland_tpf,bench_cycles,33508
lowland_tpf,bench_hit_latency_cycles,6
lowland_tpf,bench_lookups_per_cycle,1
lowland_tpf,bench_miss_entries,32
lowland_tpf,bench_translations_per_us,126.77
lowland_tpf,cell_area_um2,7140.64
lowland_tpf,core_area_um2,39490.3
lowland_tpf,die_area_um2,40362.4
lowland_tpf,excepted_endpoints,8
lowland_tpf,exceptions,6
lowland_tpf,hold_slack_ns,0.005903
lowland_tpf,logic_power_mw,2.62291
lowland_tpf,max_delays_ns,0.5
lowland_tpf,period_ns,1.176
lowland_tpf,power_mw,49.6991
lowland_tpf,setup_slack_ns,0.031625
lowland_tpf,synth_cells,39096
lowland_tpf,timed_endpoints,36750
lowland_tpf,translations_per_us_per_entry,3.96156
lowland_tpf,wire_length_um,522159
lowland_tpf_reserve_range,bench_cycles,33508
lowland_tpf_reserve_range,bench_hit_latency_cycles,6
lowland_tpf_reserve_range,bench_lookups_per_cycle,1
lowland_tpf_reserve_range,bench_miss_entries,32
lowland_tpf_reserve_range,bench_translations_per_us,126.77
lowland_tpf_reserve_range,cell_area_um2,7140.77
lowland_tpf_reserve_range,core_area_um2,39490.3
lowland_tpf_reserve_range,die_area_um2,40362.4
lowland_tpf_reserve_range,excepted_endpoints,8
lowland_tpf_reserve_range,exceptions,6
lowland_tpf_reserve_range,hold_slack_ns,0.005903
lowland_tpf_reserve_range,logic_power_mw,2.62291
lowland_tpf_reserve_range,max_delays_ns,0.5
lowland_tpf_reserve_range,period_ns,1.176
lowland_tpf_reserve_range,power_mw,49.6991
lowland_tpf_reserve_range,setup_slack_ns,0.031625
lowland_tpf_reserve_range,synth_cells,39099
lowland_tpf_reserve_range,timed_endpoints,36750
lowland_tpf_reserve_range,translations_per_us_per_entry,3.96156
lowland_tpf_reserve_range,wire_length_um,522165
