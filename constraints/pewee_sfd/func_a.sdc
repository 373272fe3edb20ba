# clocks
create_clock -name core_clk -period 677.9 [get_ports core_clk]
create_clock -name rate_a -period 1000.0 [get_ports rate_a]
create_clock -name rate_b -period 1600.0 [get_ports rate_b]
foreach lane {0 1 2 3} {
  create_clock -name rx_wclk$lane -period 1000.0 [get_ports rx_wclk$lane]
}
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 20.4 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {rate_a rx_wclk*}]
set_clock_uncertainty -setup 48.0 [get_clocks {rate_b}]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional clocks through the test muxes
set_case_analysis 0 [get_ports scan_mode]
# The tester runs scan_clk in shift alone and holds it low here. The partitions' test muxes sit inside
# their timing views, which relate the partition pins to scan_clk as well, so the clock is held at its
# port to keep the view from timing functional paths against it.
set_case_analysis 0 [get_ports scan_clk]
# scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# the tester holds the scan inputs low outside shift, as they lead only into the partitions' chains
set_case_analysis 0 [get_ports {scan_in[*]}]

set here [file dirname [info script]]
source [file join $here environment.sdc]
set rx_budget 450.0
source [file join $here serdes_ports.sdc]
source [file join $here stream_ports.sdc]
source [file join $here apb_ports.sdc]
source [file join $here partition_pins.sdc]
set lane_clock_name rate_a
set lane_period 1000.0
source [file join $here scan_ports_func.sdc]

# resets reach each domain through its own two-flop synchronizer: bound by one period of the domain
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks core_clk]
# as above, for pclk
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n presetn}] -to [get_clocks pclk]
# no hold check on a reset input, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n presetn}]

# the top's copies of the lanes' flush bits pass a two-flop synchronizer into core_clk: one core period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# no hold check across the flush synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# partition acknowledges and interrupt requests pass two-flop synchronizers into pclk: one pclk period
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks {rate_a rate_b}] -to [get_clocks pclk]
# no hold check across the acknowledge and interrupt synchronizers
set_false_path -hold -from [get_clocks {rate_a rate_b}] -to [get_clocks pclk]
