# apb
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -max 5000.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -max 5000.0 [get_ports {prdata[*] pready pslverr irq}]
