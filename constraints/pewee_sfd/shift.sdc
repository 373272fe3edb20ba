# clocks
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# The chain and SerDes ports carry half the scan period outside the block, so a path that enters or
# leaves a partition straight from a port has the whole period, the partition's share standing in its
# view. Bounded by half, these paths read -0.9 to -1.5 ns (R12).
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {scan_in[*] rx*_data[*] rx*_valid}] \
  -to [get_pins {u_lane*/scan_in[*] u_lane*/rx_data[*] u_lane*/rx_valid}]
# as above, out of the partitions
set_max_delay 10000.0 -ignore_clock_latency -from [get_pins {u_lane*/scan_out[*]}] -to [get_ports {scan_out[*]}]

# scan_clk through every test mux
set_case_analysis 1 [get_ports scan_mode]
# The functional clocks reach only the test muxes here and are held low. The partitions' test muxes sit
# inside their timing views, which relate the partition pins to the functional clocks as well, so each
# clock is held at its port to keep the view from timing shift paths against it.
set_case_analysis 0 [get_ports {core_clk rate_a rate_b rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3 pclk}]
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
