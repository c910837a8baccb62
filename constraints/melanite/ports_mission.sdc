# Interfaces of functional and BIST operation

# Link inputs, valid 1.0 ns to 4.0 ns after their clock at the pins
foreach link {0 1 2 3} {
  set link_inputs [get_ports "link${link}_frame link${link}_data[*]"]
  set_input_delay -clock link${link}_clk -max 4.0 $link_inputs
  set_input_delay -clock link${link}_clk -min 1.0 $link_inputs
}

# Output link, within 1.0 ns of out_clk at the pins
set out_outputs [get_ports {out_frame out_data[*]}]
set_output_delay -clock out_clk -max -1.0 $out_outputs
set_output_delay -clock out_clk -min 1.0 $out_outputs

# Compare out_data with the out_clk edge that it leaves with. The data and
# the forwarded clock are launched by the same clk edge, so the setup check
# moves onto that edge and the hold check follows it. Every run of the chip
# testbench asserts that out_data and out_frame change only within 1.0 ns
# after a rising edge of out_clk.
set_multicycle_path -setup 0 -from [get_clocks clk] -to [get_clocks out_clk]
# Keep the hold check on the launching edge, as the setup check above.
set_multicycle_path -hold -1 -from [get_clocks clk] -to [get_clocks out_clk]

# SPI, 45% of the period outside the chip each way
set spi_outside [expr {0.45 * 100.0}]
set_input_delay -clock spi_sclk -max $spi_outside [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max $spi_outside [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Bound spi_cs_n into its core synchronizer from the SPI clock edge. The
# master moves it up to 45% of the period after that edge, which leaves one
# core period inside the chip.
set_max_delay -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk] [expr {$spi_outside + 8.0}]

# Interrupt, a level that software reads. It must settle at the pin within
# 10 ns of the core clock edge that sets it, as at 100 MHz, so the 8 ns period
# gets 2 ns more. The minimum keeps a change 2 ns clear of that edge.
set_output_delay -clock clk -max -2.0 [get_ports irq]
set_output_delay -clock clk -min -2.0 [get_ports irq]

# Link to core crossings
foreach link {0 1 2 3} {
  # Bound each link's holding registers and toggle into the core clock by one
  # core period. The receiver's synchronizer takes two core cycles, so the
  # held event is stable when the core side loads it.
  set_max_delay -ignore_clock_latency -from [get_clocks link${link}_clk] -to [get_clocks clk] 8.0
  # Leave out hold across the link crossing, which the synchronizer covers.
  set_false_path -hold -from [get_clocks link${link}_clk] -to [get_clocks clk]
  # Bound the enable and soft reset into each link domain by one link period,
  # less than its synchronizer's two cycles.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link${link}_clk] 8.0
  # Leave out hold into the link domain, which the synchronizer covers.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks link${link}_clk]
}

# SPI to core crossing
# Bound the SPI request toggle, address and write data into the core clock by
# one core period. The request toggle is synchronized, and the held words stay
# still for many SPI cycles.
set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk] 8.0
# Leave out hold across the SPI crossing, which the synchronizer covers.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# Core to SPI crossing
# Bound the read data into the SPI shift register by one core period. The word
# is loaded during the turnaround byte, eight SPI cycles before it is shifted.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk] 8.0
# Leave out hold across the read data crossing, which the turnaround covers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
