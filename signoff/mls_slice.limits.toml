# Jacinth-MLS slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000

[limits]
ir_drop_pct = 0.6                  # partition share of 3% at 1.25x workload (0.6 + 1.8 = 2.4 = 3.0 / 1.25)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 54% utilization gives a 127.008 x 58.32 um die
[[goal]]
figure = "die_area_um2"
max = 7408
