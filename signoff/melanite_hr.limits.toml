# Melanite-CP HR chip top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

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
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"

[decks]
density = true

# Clocks: the 125 MHz grade, as Melanite-CP from release 1.3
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
name = "link*_clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.05, 0.3]

# Link inputs, source-synchronous to their forwarded clocks
[[timing.port]]
name = "link*_data"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = "link*_frame"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

# Output link, within 1.0 ns of the forwarded clock out_clk
[[timing.port]]
name = "out_data"
modes = ["func", "bist"]
output_ns = [1.0, -1.0]
against = "pin"

[[timing.port]]
name = "out_frame"
modes = ["func", "bist"]
output_ns = [1.0, -1.0]
against = "pin"

# SPI, 45% of the period outside the chip each way
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [0.0, 45.0]
against = "pin"

# Board drive and load on every port
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput and test time
[[goal]]
figure = "bench_pair_cycles"
max = 6

[[goal]]
figure = "bench_bist_cycles"
max = 12000


# Outline: the core at 52% utilization (the top's cells and the four lanes'
# cells and SRAMs), with the pad ring around it
[[goal]]
figure = "die_area_um2"
max = 9060000
