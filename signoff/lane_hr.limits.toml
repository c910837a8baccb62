# Lane partition of Melanite-CP HR: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 11000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"

# The 125 MHz grade, as Melanite-CP from release 1.3
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "bench_event_latency_cycles"
max = 17


# Outline of the lane, which the chip's floorplan and utilization are built on
[[goal]]
figure = "die_area_um2"
max = 905000
