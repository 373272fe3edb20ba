# expected entries and fail records, taken and driven by top registers beside the partition
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0.0 [get_ports {exp_valid exp_data[*] rec_ready}]
set_input_delay {*}$core -max 200.0 [get_ports {exp_valid exp_data[*] rec_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {exp_credit[*] rec_valid rec_data[*]}]
set_output_delay {*}$core -max 250.0 [get_ports {exp_credit[*] rec_valid rec_data[*]}]
