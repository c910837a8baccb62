# Lane port budgets

source /opt/signoff/sdc.tcl

# Every port is registered at the lane's edge, and the top reaches it from a
# flop up to about 1 mm away, so the top keeps 60% of the 8 ns period (4.8 ns)
# for that path and the lane has the other 3.2 ns for its own path to or from
# the pin.
set outside [at_mean_arrival clk]
set input_max 4.8
set input_min 0.2
set output_max 4.8
set output_min 0.0

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Event input
set_input_delay {*}$outside -max $input_max [get_ports {ev_valid ev_data[*] ev_stamp[*] ev_epoch}]
set_input_delay {*}$outside -min $input_min [get_ports {ev_valid ev_data[*] ev_stamp[*] ev_epoch}]

# Single output and credit return
set_output_delay {*}$outside -max $output_max [get_ports {sg_valid sg_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {sg_valid sg_data[*]}]
set_input_delay {*}$outside -max $input_max [get_ports sg_credit]
set_input_delay {*}$outside -min $input_min [get_ports sg_credit]

# Settings
set_input_delay {*}$outside -max $input_max [get_ports {cfg_enable cfg_module[*] cfg_e_low[*] cfg_e_high[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_enable cfg_module[*] cfg_e_low[*] cfg_e_high[*]}]

# Memory access
set_input_delay {*}$outside -max $input_max [get_ports {mem_req mem_write mem_sel mem_addr[*] mem_wdata[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {mem_req mem_write mem_sel mem_addr[*] mem_wdata[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {mem_ack mem_rdata[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {mem_ack mem_rdata[*]}]

# BIST
set_input_delay {*}$outside -max $input_max [get_ports {bist_active bist_en bist_addr[*] bist_wen bist_ren bist_data bist_expect bist_clear}]
set_input_delay {*}$outside -min $input_min [get_ports {bist_active bist_en bist_addr[*] bist_wen bist_ren bist_data bist_expect bist_clear}]
set_output_delay {*}$outside -max $output_max [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {bist_fail[*]}]

# Status
set_output_delay {*}$outside -max $output_max [get_ports {st_event st_map_reject st_energy_reject st_buffer_drop st_busy}]
set_output_delay {*}$outside -min $output_min [get_ports {st_event st_map_reject st_energy_reject st_buffer_drop st_busy}]

# Test
set_input_delay {*}$outside -max $input_max [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
