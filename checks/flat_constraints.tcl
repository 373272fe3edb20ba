# The top's mode constraints time the partition by its view, so the partition's own case analysis,
# crossings and macro derates are restated here for u_lane0 to u_lane3, with the top's clock names.

set lane_macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_64x28}]
# the partition's memories have a typical view only, so their delays get 10% either way
set_timing_derate -early -cell_delay 0.90 $lane_macros
set_timing_derate -late -cell_delay 1.10 $lane_macros

switch $mode {
  func_a {
    set lane_clock rate_a
    set other_rate rate_b
    set lane_period 1000.0
    set other_period 1600.0
  }
  func_b {
    set lane_clock rate_b
    set other_rate rate_a
    set lane_period 1600.0
    set other_period 1000.0
  }
  shift {
    # scan_mode forces the lane clock mux to side A, so side B stays off
    set_case_analysis 0 [get_pins u_lane*/u_clocks.u_rate_mux.u_gate_b/B]
    # The configuration and interrupt pins are held or synchronized in the lane clock, so the partition's
    # own constraints check no hold from or to them in any mode; in shift all their paths run on
    # scan_clk, where only these pins of each copy can name them.
    set_false_path -hold -through [get_pins {u_lane*/cfg_req u_lane*/cfg_write u_lane*/cfg_addr[*]
      u_lane*/cfg_wdata[*] u_lane*/rate_sel_b u_lane*/irq_ack[*]}]
    # as above, for the partition's outputs
    set_false_path -hold -through [get_pins {u_lane*/cfg_ack u_lane*/cfg_rdata[*] u_lane*/irq_req[*]}]
    return
  }
  default {
    check_fail "unknown mode $mode"
  }
}

# the unused side of each lane clock mux is off, so the other rate clocks only its own select synchronizer
set off_side [expr {$lane_clock eq "rate_a" ? "u_gate_b" : "u_gate_a"}]
set_case_analysis 0 [get_pins u_lane*/u_clocks.u_rate_mux.$off_side/B]

# The expected FIFO's write pointer and the record FIFO's read pointer are Gray-coded and can change
# on every core_clk edge, so each crossing from core_clk is bounded by one core period.
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
# Gray pointers, held words and the cross-coupled mux select into the lane clock: one lane period
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks "rx_wclk* $other_rate"] -to [get_clocks $lane_clock]
# no hold check across the synchronizers into the lane clock
set_false_path -hold -from [get_clocks "core_clk rx_wclk* $other_rate"] -to [get_clocks $lane_clock]
# read pointer to the rx_wclk side: one lane period
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks rx_wclk*]
# no hold check across the synchronizers into rx_wclk
set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks rx_wclk*]
# cross-coupled mux select into the other side: one period of the other rate
set_max_delay $other_period -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks $other_rate]
# no hold check across the other side's select synchronizer
set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks $other_rate]
# expected-data read pointer and record write pointer to core_clk: one core period
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
# no hold check across the synchronizers into core_clk
set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]

# Configuration and interrupt acknowledges from the top's pclk registers are held until acknowledged
# or pass a two-flop synchronizer in the lane clock, and the rate select reaches both sides' select
# synchronizers: one lane period at rate A, the top's bound to the partition pin and the partition's
# share together.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {rate_a rate_b}]
# no hold check into a held or synchronized input
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {rate_a rate_b}]

# raw resets reach the lane and rx_wclk synchronizers: one core period, as the top bounds them to the pin
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}] -to [get_clocks "$lane_clock rx_wclk*"]
