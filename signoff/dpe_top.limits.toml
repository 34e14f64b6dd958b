# Sturgeon-DPE top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 9,000 cells, as a ceiling
cells = 18000

[limits]
# 3% per rail, shared equally with the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# clocks
# clk_core at the 135 MHz grade; the 117.5 MHz grade is met by the same layout
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.4074
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = "clk_tdc"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# interfaces
[[timing.port]]
name = "ts*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput, latency and clock stop, from the testbench's FIGURE lines
[[goal]]
figure = "bench_event_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_stop_cycles"
max = 8

[[goal]]
figure = "bench_max_restart_cycles"
max = 10

# The narrowest gated pulse is inside the design, where the bench can't see it.
# The project's own stop-and-restart simulation measures it.

# outline at the starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10022200
