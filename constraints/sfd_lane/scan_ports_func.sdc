# chain ends outside shift
# scan_en is 0 here, so the chain ends carry no data; each end is timed against the clock of its own
# chain at half its period, which leaves no port without a delay and adds no exception
set lane_ports_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set lane_ports_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set lane_clock [at_mean_arrival $lane_clock_name]
set_input_delay {*}$lane_clock -min 0.0 $lane_ports_in
set_input_delay {*}$lane_clock -max [expr {0.5 * $lane_period}] $lane_ports_in
set_output_delay {*}$lane_clock -min 0.0 $lane_ports_out
set_output_delay {*}$lane_clock -max [expr {0.5 * $lane_period}] $lane_ports_out

set rx_chain [at_mean_arrival rx_wclk]
set_input_delay {*}$rx_chain -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$rx_chain -max [expr {0.5 * $lane_period}] [get_ports {scan_in[6]}]
set_output_delay {*}$rx_chain -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$rx_chain -max [expr {0.5 * $lane_period}] [get_ports {scan_out[6]}]

set core_chain [at_mean_arrival core_clk]
set_input_delay {*}$core_chain -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$core_chain -max 339.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_chain -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$core_chain -max 339.0 [get_ports {scan_out[7]}]
