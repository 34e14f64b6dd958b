# Sturgeon-DPE quadrant partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 16,000 cells, as a ceiling
cells = 32000

[limits]
# 3% per rail, shared equally with the top
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# outline at the starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1447600
