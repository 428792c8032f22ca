# Jacinth-MLS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25x workload (0.6 + 1.8 = 2.4 = 3.0 / 1.25)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "capture", "bist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 1.2]

[[timing.port]]
name = "desc*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "out*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fb*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "td*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_throughput_permille"
min = 995

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_backlog_cycles"
max = 6

# Outline at RTL freeze: four slices at 54%, channels and the east column,
# 185.76 x 276.75 um, about 1.5 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 51410
