# pattern stream
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0.0 [get_ports {pat_valid pat_lane[*] pat_data[*]}]
set_input_delay {*}$core -max 270.0 [get_ports {pat_valid pat_lane[*] pat_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pat_ready[*]}]
set_output_delay {*}$core -max 340.0 [get_ports {pat_ready[*]}]

# fail stream, whose fail_ready reaches the output register's load enable through a few gates
set_output_delay {*}$core -min 0.0 [get_ports {fail_valid fail_data[*]}]
set_output_delay {*}$core -max 340.0 [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports fail_ready]
set_input_delay {*}$core -max 250.0 [get_ports fail_ready]
