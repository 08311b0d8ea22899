kind = "block"
kit = "asap7"
cells = 83000   # ceiling, twice the planned 41,500

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]   # array and sensor power taken for static drop
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 2.5, td_sensor = 0.5 }

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = ["itlb_*", "dtlb_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["hint_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["apb_*", "pm_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# workload figures
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_walk_step_cycles"
max = 5

# outline fixed at RTL freeze for 54 % utilization at 1.6 to 1 (240.73 x 150.66 um)
[[goal]]
figure = "die_area_um2"
min = 35900.0
max = 36300.0
