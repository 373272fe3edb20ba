# clocks of every mode, rx_wclk at its func_a period
create_clock -name core_clk -period 677.9 [get_ports core_clk]
create_clock -name rate_a -period 1000.0 [get_ports rate_a]
create_clock -name rate_b -period 1600.0 [get_ports rate_b]
create_clock -name rx_wclk -period 1000.0 [get_ports rx_wclk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 20.4 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {rate_a rx_wclk}]
set_clock_uncertainty -setup 48.0 [get_clocks rate_b]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# scan_mode and scan_en stay free here, so that shift paths get hold repair and both rates
# reach the lane clock through the glitch-free mux
# the test muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk rate_a rate_b rx_wclk}

set here [file dirname [info script]]
source [file join $here environment.sdc]
set rx_budget 470.0
source [file join $here serdes_ports.sdc]
source [file join $here core_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here config_ports.sdc]

# scan_mode is static in use. Its paths to data pins are bounded so that its fan-out is built and
# repaired, and its paths into the clock trees through the test muxes stay untimed.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports scan_mode] -to [all_registers -data_pins]
# no hold check on a static input
set_false_path -hold -from [get_ports scan_mode]

# Resets reach each domain through its own two-flop synchronizer. One core period from the top's port
# is split into 527.9 ps to the partition pin, which the top checks, and 150 ps inside, checked here.
set_max_delay 150.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks core_clk]
# as above, for the lane clock, rx_wclk and the select synchronizers, all at the shorter lane period
set_max_delay 150.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks {rate_a rate_b rx_wclk}]
# no hold check on a reset input, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Both rates clock the lane domain here. Paths between them inside it never occur, and the
# cross-coupled mux selects are true crossings: all get the bound of the shorter lane period.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rate_a] -to [get_clocks rate_b]
# as above, the other way
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rate_b] -to [get_clocks rate_a]
# no hold check between the two rates, each of which keeps its own
set_false_path -hold -from [get_clocks rate_a] -to [get_clocks rate_b]
# as above, the other way
set_false_path -hold -from [get_clocks rate_b] -to [get_clocks rate_a]

# The expected FIFO's write pointer and the record FIFO's read pointer are Gray-coded and can change
# on every core_clk edge, so each crossing from core_clk is bounded by one core period.
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rate_a rate_b}]
# Gray pointers and held words from rx_wclk into the lane clock: one lane period
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks rx_wclk] -to [get_clocks {rate_a rate_b}]
# no hold check across the synchronizers into the lane clock
set_false_path -hold -from [get_clocks {core_clk rx_wclk}] -to [get_clocks {rate_a rate_b}]
# read pointer to the rx_wclk side: one lane period
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks {rate_a rate_b}] -to [get_clocks rx_wclk]
# no hold check across the synchronizers into rx_wclk
set_false_path -hold -from [get_clocks {rate_a rate_b}] -to [get_clocks rx_wclk]
# expected-data read pointer and record write pointer to core_clk: one core period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks {rate_a rate_b}] -to [get_clocks core_clk]
# no hold check across the synchronizers into core_clk
set_false_path -hold -from [get_clocks {rate_a rate_b}] -to [get_clocks core_clk]
