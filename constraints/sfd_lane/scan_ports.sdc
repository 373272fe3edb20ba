# scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan -max 5000.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -max 5000.0 [get_ports {scan_out[*]}]
