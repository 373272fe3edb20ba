# clocks
create_clock -name clk -period 300.0 [get_ports clk]
set_clock_uncertainty -setup 10.0 [get_clocks clk]
set_clock_uncertainty -hold 5.0 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set budget [at_mean_arrival clk]
set_input_delay {*}$budget -min 30.0 [get_ports d]
set_input_delay {*}$budget -max 150.0 [get_ports d]
set_output_delay {*}$budget -min 0.0 [get_ports q]
set_output_delay {*}$budget -max 50.0 [get_ports q]

# q is bounded at the boundary of the case: 300 ps from the clock edge, whatever its latency
set_max_delay 300.0 -ignore_clock_latency -to [get_ports q]
