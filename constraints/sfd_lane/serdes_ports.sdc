# serdes words, timed against the rx_wclk pin: the top's budget plus 20 ps of top wire
set_input_delay -clock rx_wclk -min 0.0 [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_wclk -max $rx_budget [get_ports {rx_data[*] rx_valid}]
