# partition pins that cross to and from pclk or take a raw reset
set lane_inputs [get_pins {u_lane*/cfg_req u_lane*/cfg_write u_lane*/cfg_addr[*] u_lane*/cfg_wdata[*] u_lane*/rate_sel_b u_lane*/irq_ack[*]}]
set lane_outputs [get_pins {u_lane*/cfg_ack u_lane*/cfg_rdata[*] u_lane*/irq_req[*]}]
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]

# held until acknowledged or synchronized in the lane clock: the top's 500 ps share of one lane period
set_max_delay 500.0 -ignore_clock_latency -to $lane_inputs
# no hold check into a partition input that is held or synchronized
set_false_path -hold -to $lane_inputs

# held or synchronized in pclk: one pclk period less the partition's 500 ps share
set_max_delay 9500.0 -ignore_clock_latency -from $lane_outputs
# no hold check from a partition output that pclk synchronizes
set_false_path -hold -from $lane_outputs

# raw resets, synchronized inside each partition: the top's 300 ps share of one core period
set_max_delay 300.0 -ignore_clock_latency -to $lane_resets
# no hold check on a raw reset
set_false_path -hold -to $lane_resets
