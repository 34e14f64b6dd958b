include = "signoff/dpe_top.limits.toml"
design = "designs/dpe_top.json"
patience = 4

# The partition's views; CI, which places the top before the partition is routed,
# gives the provisional abstract with -D quad_views=build/dpe_top/abstract
[vars]
quad_views = "build/dpe_quad/abstract"

[files]
synth = "build/dpe_top/1_synth.v"
def = "build/dpe_top/final.def"
gds = "build/dpe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dpe_quad"
lef = "$quad_views/dpe_quad.lef"
gds = "build/dpe_quad/final.gds"
lib = { slow = "$quad_views/dpe_quad_slow.lib", typical = "$quad_views/dpe_quad_typ.lib", fast = "$quad_views/dpe_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets beyond the specification's interfaces
# Scan ports in functional mode take their chain's clock, with half the period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls: drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode: every port on scan_clk, half the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Lockup latches where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on a scan chain, added by the stitching step"
