kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 1.0, fakeram7_64x28 = 1.0 }

# clocks

[[timing.clock]]
name = "core_clk"
period_ns = 0.6779
uncertainty_ns = [0.008, 0.0204]
modes = ["func_a", "func_b"]

[[timing.clock]]
name = "rate_a"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["func_a", "func_b"]

[[timing.clock]]
name = "rate_b"
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]
modes = ["func_a", "func_b"]

[[timing.clock]]
name = "rx_wclk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["func_a"]

[[timing.clock]]
name = "rx_wclk"
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]
modes = ["func_b"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["shift"]

# outline at RTL freeze: 62% utilization of the routed partition

[[goal]]
figure = "die_area_um2"
max = 10476.0
