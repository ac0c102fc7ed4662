kind = "block"
kit = "asap7"
cells = 68000                       # ceiling: twice the top level's own estimate of 34,000

[limits]
ir_drop_pct = 2.0                   # top's share of the 3% static drop; the bank has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PERFORMANCE
[[goal]]
figure = "bench_bytes_per_cycle"    # FIGURE bytes_per_cycle: load data returned per cycle, sustained hit workload
min = 128

[[goal]]
figure = "bench_hit_latency_cycles" # FIGURE hit_latency_cycles: worst load hit, farthest bank, no contention
max = 10

[[goal]]
figure = "bench_acquire_cycles"     # FIGURE acquire_cycles: agent-scope acquire on an idle cache
max = 80

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 842.4 x 526.5 um at 1.6:1, derived from the bank at 62% start utilisation
max = 443524
