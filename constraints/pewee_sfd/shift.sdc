# clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# the functional clocks reach only test muxes, which scan_mode holds on scan_clk here; they are
# defined so that the partitions' functional clock pins are clocked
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
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk rate_a rate_b rx_wclk* pclk}]
# The partitions' test muxes pass either scan_clk or their functional clocks, and scan_mode holds
# them on scan_clk here. The partitions' timing views cannot see that case analysis, so a path between
# a scan_clk register and a partition pin is taken as a crossing into or out of the pin's functional
# clock. Each is bounded by half the scan period, the budget of the chain ends.
set partition_clocks [get_clocks {core_clk rate_a rate_b rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3}]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to $partition_clocks
# as above, out of the partitions
set_max_delay 5000.0 -ignore_clock_latency -from $partition_clocks -to [get_clocks scan_clk]
# The chain and SerDes ports carry half the scan period outside the block, so a path that enters or
# leaves a partition straight from a port has the whole period, the partition's share standing in its
# view. Bounded by half, these paths read -0.9 to -1.5 ns (R12).
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {scan_in[*] rx*_data[*] rx*_valid}] \
  -to [get_pins {u_lane*/scan_in[*] u_lane*/rx_data[*] u_lane*/rx_valid}]
# as above, out of the partitions
set_max_delay 10000.0 -ignore_clock_latency -from [get_pins {u_lane*/scan_out[*]}] -to [get_ports {scan_out[*]}]
# no hold check across these crossings: inside the partitions the same paths run on scan_clk alone
set_false_path -hold -from [get_clocks scan_clk] -to $partition_clocks
# as above, out of the partitions
set_false_path -hold -from $partition_clocks -to [get_clocks scan_clk]

# scan_clk through every test mux
set_case_analysis 1 [get_ports scan_mode]
# scan flops shift
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here environment.sdc]
source [file join $here scan_ports.sdc]
source [file join $here partition_pins.sdc]

# While shifting, every register runs on scan_clk, so the functional ports get the scan budget.
set functional_inputs [get_ports {rx*_data[*] rx*_valid pat_valid pat_lane[*] pat_data[*] fail_ready psel penable pwrite paddr[*] pwdata[*]}]
set functional_outputs [get_ports {pat_ready[*] fail_valid fail_data[*] prdata[*] pready pslverr irq}]
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_input_delay {*}$scan -max 5000.0 $functional_inputs
set_output_delay {*}$scan -min 0.0 $functional_outputs
set_output_delay {*}$scan -max 5000.0 $functional_outputs

# resets reach every synchronizer through scan_clk: bound by one scan period
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n presetn}] -to [get_clocks scan_clk]
# no hold check on a reset input, whose release the synchronizers retime
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n presetn}]
