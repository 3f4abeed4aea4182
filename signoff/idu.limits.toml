kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# core clock
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# fetch link
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# redirect
[[timing.port]]
name = ["redir_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]

# host-operation link
[[timing.port]]
name = ["hop_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

# other ports, drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per macro at one read per cycle (estimate)
[power]
macro_mw.fakeram_256x128 = 3.0

# windows accepted per cycle in the workload run: one a cycle
[[goal]]
figure = "bench_window_rate"
min = 1.0

# longest latency over the runs with hop_ready high
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline fixed at the RTL freeze: 52% starting utilization at 1:1.3 gave a die of 217.35 x 282.69 um
[[goal]]
figure = "die_area_um2"
min = 61442.0
max = 61443.0
