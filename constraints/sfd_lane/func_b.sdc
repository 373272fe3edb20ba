# clocks
create_clock -name core_clk -period 677.9 [get_ports core_clk]
create_clock -name rate_a -period 1000.0 [get_ports rate_a]
create_clock -name rate_b -period 1600.0 [get_ports rate_b]
create_clock -name rx_wclk -period 1600.0 [get_ports rx_wclk]
set_clock_uncertainty -setup 20.4 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks rate_a]
set_clock_uncertainty -setup 48.0 [get_clocks {rate_b rx_wclk}]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional clocks through the test muxes
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# func_b: side A of the lane clock mux is off, so rate_a clocks only its own select synchronizer
set_case_analysis 0 [get_pins u_clocks.u_rate_mux.u_gate_a/B]

set here [file dirname [info script]]
source [file join $here environment.sdc]
set rx_budget 740.0
source [file join $here serdes_ports.sdc]
source [file join $here core_ports.sdc]
source [file join $here config_ports.sdc]
set lane_clock_name rate_b
set lane_period 1600.0
source [file join $here scan_ports_func.sdc]

# Resets reach each domain through its own two-flop synchronizer. One core period from the top's port
# is split into 527.9 ps to the partition pin, which the top checks, and 150 ps inside, checked here.
set_max_delay 150.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks core_clk]
# as above, for the lane clock and rx_wclk
set_max_delay 150.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks {rate_b rx_wclk}]
# no hold check on a reset input, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# The expected FIFO's write pointer and the record FIFO's read pointer are Gray-coded and can change
# on every core_clk edge, so each crossing from core_clk is bounded by one core period.
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rate_b]
# Gray pointers, held words and the cross-coupled mux select into the lane clock: one lane period
set_max_delay 1600.0 -ignore_clock_latency -from [get_clocks {rx_wclk rate_a}] -to [get_clocks rate_b]
# no hold check across the synchronizers into the lane clock
set_false_path -hold -from [get_clocks {core_clk rx_wclk rate_a}] -to [get_clocks rate_b]
# read pointer to the rx_wclk side: one lane period
set_max_delay 1600.0 -ignore_clock_latency -from [get_clocks rate_b] -to [get_clocks rx_wclk]
# no hold check across the synchronizers into rx_wclk
set_false_path -hold -from [get_clocks rate_b] -to [get_clocks rx_wclk]
# cross-coupled mux select into side A: one period of rate_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rate_b] -to [get_clocks rate_a]
# no hold check across the select synchronizer of side A
set_false_path -hold -from [get_clocks rate_b] -to [get_clocks rate_a]
# expected-data read pointer and record write pointer to core_clk: one core period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks rate_b] -to [get_clocks core_clk]
# no hold check across the synchronizers into core_clk
set_false_path -hold -from [get_clocks rate_b] -to [get_clocks core_clk]
