name,figure,value
pickaxe_mmu,bench_hit_latency_cycles,6
pickaxe_mmu,bench_lookup_rate_pct,100
pickaxe_mmu,bench_walk_step_cycles,5
pickaxe_mmu,cell_area_um2,6511.34
pickaxe_mmu,core_area_um2,35427.9
pickaxe_mmu,die_area_um2,36268.7
pickaxe_mmu,excepted_endpoints,1496
pickaxe_mmu,exceptions,30
pickaxe_mmu,hold_slack_ns,0.00223
pickaxe_mmu,max_delays_ns,11.111
pickaxe_mmu,period_ns,1.111
pickaxe_mmu,power_mw,127.249
pickaxe_mmu,setup_slack_ns,0.015202
pickaxe_mmu,synth_cells,41463
pickaxe_mmu,timed_endpoints,29708
pickaxe_mmu,wire_length_um,424977
