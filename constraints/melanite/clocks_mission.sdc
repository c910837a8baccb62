# Clocks of functional and BIST operation

# Core clock
create_clock -name clk -period 8.0 [get_ports clk]

# Link clocks, each forwarded by its module and asynchronous to the others
foreach link {0 1 2 3} {
  create_clock -name link${link}_clk -period 8.0 [get_ports link${link}_clk]
}

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded output clock, timed at its own pin
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
