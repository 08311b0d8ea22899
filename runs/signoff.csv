name,figure,value
pickaxe_mmu,bench_hit_latency_cycles,6
pickaxe_mmu,bench_lookup_rate_pct,100
pickaxe_mmu,bench_walk_step_cycles,5
pickaxe_mmu,cell_area_um2,6554.91
pickaxe_mmu,core_area_um2,35427.9
pickaxe_mmu,die_area_um2,36268.7
pickaxe_mmu,excepted_endpoints,1500
pickaxe_mmu,exceptions,26
pickaxe_mmu,hold_slack_ns,0.00434
pickaxe_mmu,max_delays_ns,11.111
pickaxe_mmu,period_ns,1.111
pickaxe_mmu,power_mw,128.378
pickaxe_mmu,setup_slack_ns,0.008281
pickaxe_mmu,synth_cells,41462
pickaxe_mmu,timed_endpoints,29620
pickaxe_mmu,wire_length_um,427751
pickaxe_mmu_reset_order,bench_hit_latency_cycles,6
pickaxe_mmu_reset_order,bench_lookup_rate_pct,100
pickaxe_mmu_reset_order,bench_walk_step_cycles,5
pickaxe_mmu_reset_order,cell_area_um2,6556.04
pickaxe_mmu_reset_order,core_area_um2,35427.9
pickaxe_mmu_reset_order,die_area_um2,36268.7
pickaxe_mmu_reset_order,excepted_endpoints,1504
pickaxe_mmu_reset_order,exceptions,30
pickaxe_mmu_reset_order,hold_slack_ns,0.00434
pickaxe_mmu_reset_order,max_delays_ns,11.111
pickaxe_mmu_reset_order,period_ns,1.111
pickaxe_mmu_reset_order,power_mw,127.207
pickaxe_mmu_reset_order,setup_slack_ns,0.00974
pickaxe_mmu_reset_order,synth_cells,41340
pickaxe_mmu_reset_order,timed_endpoints,29626
pickaxe_mmu_reset_order,wire_length_um,427946
