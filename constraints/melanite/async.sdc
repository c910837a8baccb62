# Asynchronous pins

# Bound the chip reset into its synchronizers and bypass muxes by one core
# period. It is released through a synchronizer in each clock domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.0
# Leave out hold from the chip reset, which has no clock.
set_false_path -hold -from [get_ports rst_n]

# Bound sync into its synchronizer by one core period.
set_max_delay -ignore_clock_latency -from [get_ports sync] 8.0
# Leave out hold from sync, which has no clock.
set_false_path -hold -from [get_ports sync]
