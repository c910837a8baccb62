# Melanite scan shift mode

# Core clock at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Forwarded output clock, which keeps running in test mode
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test mode on. The clock muxes then put clk on the link and SPI
# domains, so every scan flop is on one clock, and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports test_mode]

source constraints/melanite/board.sdc

# Tester inputs, scan inputs and scan_en among them, driven up to 4 ns after
# the clock edge. scan_en stays free so that shift and capture are both timed.
set tester_inputs [get_ports {link*_frame link*_data[*] scan_en spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 4.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs

# Tester outputs, scan outputs among them, sampled at the next clock edge
set tester_outputs [get_ports {out_frame out_data[*] spi_miso irq}]
set_output_delay -clock clk -max 0.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

source constraints/melanite/async.sdc
