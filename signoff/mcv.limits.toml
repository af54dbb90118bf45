kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "bist"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.053]

[[timing.port]]
name = "ing_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "crd_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "egr_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

[[goal]]
figure = "bench_chunk_rate"
min = 1.0

[[goal]]
figure = "bench_enum_values_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 23470
