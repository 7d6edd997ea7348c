# mekong_sf: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.874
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

# Port budgets

[[timing.port]]
name = "req*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dec*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cmp_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lane_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axil_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Boundary drivers and loads, clocks included

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, latency and BIST time, from the testbench's FIGURE lines

[[goal]]
figure = "bench_slice_lookups_per_cycle"
min = 0.8

[[goal]]
figure = "bench_decision_latency_cycles"
max = 11

[[goal]]
figure = "bench_bist_cycles"
max = 4000

[[goal]]
figure = "bench_tap_bist_cycles"
max = 40000

# Outline at RTL freeze: two columns of four slices and the spine

[[goal]]
figure = "die_area_um2"
max = 289200
