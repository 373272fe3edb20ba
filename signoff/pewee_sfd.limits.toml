kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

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
name = "rx_wclk*"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["func_a"]

[[timing.clock]]
name = "rx_wclk*"
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]
modes = ["func_b"]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["func_a", "func_b"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["shift"]

# port budgets

[[timing.port]]
name = ["rx*_data", "rx*_valid"]
input_pct = [0.0, 45.0]
against = "pin"
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["pat_valid", "pat_lane", "pat_data"]
input_ns = [0.0, 0.270]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["fail_valid", "fail_data"]
output_ns = [0.0, 0.340]
modes = ["func_a", "func_b"]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["func_a", "func_b"]

[[goal]]
figure = "bench_lane_rate_pct"
min = 100

# outline at RTL freeze: four partitions at 62% utilization, 5:1

[[goal]]
figure = "die_area_um2"
max = 131220.0
