# chain ends outside shift
# Each chain end has a zero delay against the clock of its own chain, so that no output is left
# without one.
set lane_clock [at_mean_arrival $lane_clock_name]
set core_chain [at_mean_arrival core_clk]
foreach lane {0 1 2 3} {
  set base [expr {8 * $lane}]
  set lane_ports {}
  for {set chain 0} {$chain < 6} {incr chain} {
    lappend lane_ports "scan_out[[expr {$base + $chain}]]"
  }
  set_output_delay {*}$lane_clock 0.0 [get_ports $lane_ports]
  set rx_chain [at_mean_arrival rx_wclk$lane]
  set_output_delay {*}$rx_chain 0.0 [get_ports "scan_out[[expr {$base + 6}]]"]
  set_output_delay {*}$core_chain 0.0 [get_ports "scan_out[[expr {$base + 7}]]"]
}
set_output_delay {*}$core_chain 0.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38]}]
set apb_chain [at_mean_arrival pclk]
set_output_delay {*}$apb_chain 0.0 [get_ports {scan_out[39]}]

# Outside shift scan_en is 0 and the tester samples no chain end, as the interface specification
# states for the test ports. The top testbench asserts that scan_mode and scan_en stay low through
# every functional run.
set_false_path -to [get_ports {scan_out[*]}]
