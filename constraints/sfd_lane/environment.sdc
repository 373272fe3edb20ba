# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their delays get 10% either way
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
