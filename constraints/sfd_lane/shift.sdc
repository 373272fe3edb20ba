# clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# scan_clk through every test mux
set_case_analysis 1 [get_ports scan_mode]
# scan flops shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode forces the lane clock mux to side A, so side B stays off
set_case_analysis 0 [get_pins u_clocks.u_rate_mux.u_gate_b/B]

set here [file dirname [info script]]
source [file join $here environment.sdc]
source [file join $here scan_ports.sdc]
source [file join $here config_ports.sdc]

# While shifting, the top registers beside the partition run on scan_clk too, so the functional
# ports get the scan budget.
set functional_inputs [get_ports {exp_valid exp_data[*] rec_ready rx_data[*] rx_valid}]
set functional_outputs [get_ports {exp_credit[*] rec_valid rec_data[*]}]
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_input_delay {*}$scan -max 5000.0 $functional_inputs
set_output_delay {*}$scan -min 0.0 $functional_outputs
set_output_delay {*}$scan -max 5000.0 $functional_outputs

# resets reach every synchronizer through scan_clk: bound by one scan period
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks scan_clk]
# no hold check on a reset input, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
