# partition pins that cross to and from pclk or take a raw reset
set lane_inputs [get_pins {u_lane*/cfg_req u_lane*/cfg_write u_lane*/cfg_addr[*] u_lane*/cfg_wdata[*] u_lane*/rate_sel_b u_lane*/irq_ack[*]}]
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]

# Held until acknowledged or synchronized in the lane clock, so the whole path has one lane period. The
# view's setup arc on each pin is the partition's own part less its lane clock latency, which is 190 to
# 250 ps at SS and which the bound ignores, so the top's bound to the pin is the lane period less 250 ps.
set_max_delay 750.0 -ignore_clock_latency -to $lane_inputs
# no hold check into a partition input that is held or synchronized
set_false_path -hold -to $lane_inputs

# raw resets, synchronized inside each partition: the top's 527.9 ps share of one core period, the
# partition bounding its own 150 ps
set_max_delay 527.9 -ignore_clock_latency -to $lane_resets
# no hold check on a raw reset
set_false_path -hold -to $lane_resets
# The view's setup arcs on these pins are the path inside less the partition's clock latency, which the
# bound above ignores, so the view reads the top's share about 100 ps looser than it is. Ended at the
# pin instead, the path counts as unconstrained in sign-off; flat timing checks the whole path from the
# port against the core period.
