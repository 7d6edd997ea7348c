# sf_slice: the specification's limits for one slice partition

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 54% utilization, about 1:1.8

[[goal]]
figure = "die_area_um2"
max = 29950
