# serdes words, timed against each lane's rx_wclk pin
foreach lane {0 1 2 3} {
  set words [get_ports "rx${lane}_data\[*\] rx${lane}_valid"]
  set_input_delay -clock rx_wclk$lane -min 0.0 $words
  set_input_delay -clock rx_wclk$lane -max $rx_budget $words
}
