# chain ends outside shift
# the tester holds scan_in low here and scan_en is 0, so the chain outputs carry no data; each is
# timed against the clock of its own chain, which leaves no output without a delay
set lane_clock [at_mean_arrival $lane_clock_name]
set core_chain [at_mean_arrival core_clk]
foreach lane {0 1 2 3} {
  set base [expr {8 * $lane}]
  set lane_ports {}
  for {set chain 0} {$chain < 6} {incr chain} {
    lappend lane_ports "scan_out[[expr {$base + $chain}]]"
  }
  set_output_delay {*}$lane_clock -min 0.0 [get_ports $lane_ports]
  set_output_delay {*}$lane_clock -max [expr {0.5 * $lane_period}] [get_ports $lane_ports]
  set rx_chain [at_mean_arrival rx_wclk$lane]
  set_output_delay {*}$rx_chain -min 0.0 [get_ports "scan_out[[expr {$base + 6}]]"]
  set_output_delay {*}$rx_chain -max [expr {0.5 * $lane_period}] [get_ports "scan_out[[expr {$base + 6}]]"]
  set_output_delay {*}$core_chain -min 0.0 [get_ports "scan_out[[expr {$base + 7}]]"]
  set_output_delay {*}$core_chain -max 339.0 [get_ports "scan_out[[expr {$base + 7}]]"]
}
set_output_delay {*}$core_chain -min 0.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38]}]
set_output_delay {*}$core_chain -max 339.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38]}]
set apb_chain [at_mean_arrival pclk]
set_output_delay {*}$apb_chain -min 0.0 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_chain -max 5000.0 [get_ports {scan_out[39]}]
