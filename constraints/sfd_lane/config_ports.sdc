# configuration and interrupt pins
set pclk_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rate_sel_b irq_ack[*]}]
set lane_outputs [get_ports {cfg_ack cfg_rdata[*] irq_req[*]}]

# pclk inputs are held until acknowledged or pass a two-flop synchronizer: the partition's 500 ps share of one lane period
set_max_delay 500.0 -ignore_clock_latency -from $pclk_inputs
# no hold check on an asynchronous input, whose bound stands above
set_false_path -hold -from $pclk_inputs

# outputs are held or synchronized in pclk at the top: bound to the pin, not a budget
set_max_delay 500.0 -ignore_clock_latency -to $lane_outputs
# no hold check on an output that the top synchronizes, whose bound stands above
set_false_path -hold -to $lane_outputs
