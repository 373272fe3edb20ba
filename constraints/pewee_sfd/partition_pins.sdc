# partition pins that cross to and from pclk or take a raw reset
set lane_inputs [get_pins {u_lane*/cfg_req u_lane*/cfg_write u_lane*/cfg_addr[*] u_lane*/cfg_wdata[*] u_lane*/rate_sel_b u_lane*/irq_ack[*]}]
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]

# held until acknowledged or synchronized in the lane clock: one lane period, because the partition's
# timing view carries its own 500 ps share as the setup of each pin
set_max_delay 1000.0 -ignore_clock_latency -to $lane_inputs
# no hold check into a partition input that is held or synchronized
set_false_path -hold -to $lane_inputs

# raw resets, synchronized inside each partition: one core period, the partition's share being the
# recovery arc of its view
set_max_delay 677.9 -ignore_clock_latency -to $lane_resets
# no hold check on a raw reset
set_false_path -hold -to $lane_resets
