# chain ends outside shift
# the top holds scan_in low outside shift, as the tester does at its ports
set_case_analysis 0 [get_ports {scan_in[*]}]

# Each chain end has a zero delay against the clock of its own chain, so that no output is left
# without one.
set lane_clock [at_mean_arrival $lane_clock_name]
set_output_delay {*}$lane_clock 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set rx_chain [at_mean_arrival rx_wclk]
set_output_delay {*}$rx_chain 0.0 [get_ports {scan_out[6]}]
set core_chain [at_mean_arrival core_clk]
set_output_delay {*}$core_chain 0.0 [get_ports {scan_out[7]}]

# Outside shift scan_en is 0 and nothing samples a chain end: the top passes them to its scan_out ports,
# which the tester reads in shift alone.
set_false_path -to [get_ports {scan_out[*]}]
