# Release 1.1 of the top: the functional ECO on the routed top of release 1.0
include = ["signoff/dpe_top.limits.toml", "build/eco/dpe_top/removed.toml"]
design = "build/eco/src/dpe_top_eco.json"
patience = 4

# The partition's views; CI, which places the top before the partition is routed,
# gives the provisional abstract with -D quad_views=build/dpe_top/abstract
[vars]
quad_views = "build/dpe_quad/abstract"

[files]
synth = "build/eco/dpe_top/1_synth.v"
def = "build/eco/dpe_top/final.def"
gds = "build/eco/dpe_top/final.gds"

# The ECO starts from the routed top of release 1.0 and changes only what
# the patch needs. Left out of the keep list: netlist and logic, since the
# function changes; clock_tree, since the new registers and the lockup
# latches are new sinks; base_layers, since new cells take the place of
# fillers. placement is kept with the cells that the patch removes as its
# exceptions, which the plan lists before the layout is touched (the old
# gate-latency registers and the logic that only they read).
[frozen]
start = "build/dpe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO of release 1.1: CLK_LAT by the specification's latency, and lockup latches where chains 0 and 1 leave u_quad3"

# Bounds from the ECO's plan (build/eco/dpe_top/reports/plan.txt), set before
# the layout stages ran. Added: 1,688 copied cells, 324 new registers and 2
# lockup latches, with room for one clock leaf buffer per four new registers
# and for 400 repair buffers. Removed: 864 swept cells and 94 registers. Moved:
# the 32 registers that the patch puts on another clock keep their names, so
# they read as moved; every other start cell is held. Rerouted: the 3,369 nets
# whose pins the plan changes, three more for each new register (its output,
# scan link and clock leaf) and one for each repair buffer.
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 958

[[goal]]
figure = "cells_moved"
max = 32

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4750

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, with the top's own flops behind u_quad3; the ECO's new registers join the chains"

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
reason = "lockup latches between clock domains on a scan chain, added by the stitching step and, where chains leave u_quad3, by the ECO"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.ro_running", "u_clkrst.tdc_running", "u_hdr_fifo.rd_gray", "u_hdr_fifo.wr_gray", "u_ovf.count_gray", "u_perf.cycle_gray", "u_perf.u_meter_ro.restart_toggle", "u_perf.u_meter_ro.stop_toggle", "u_perf.u_meter_tdc.restart_toggle", "u_perf.u_meter_tdc.stop_toggle", "u_quad*.stat_wr_gray", "u_readout.done_toggle", "u_regs.ack", "u_regs.ctrl", "u_regs.request"]
reason = "Gray pointers and counters, gate-running flags, toggles, stop bits and the four-phase request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.request_addr", "u_regs.request_data", "u_regs.request_write", "u_hdr_fifo.entry", "u_perf.u_meter_tdc.restart_stamp", "u_perf.u_meter_tdc.stop_stamp", "u_perf.u_meter_ro.restart_stamp", "u_perf.u_meter_ro.stop_stamp"]
reason = "held while the request or acknowledge that qualifies them crosses, or FIFO words read only below the synchronized write pointer"

# The partitions synchronize their raw resets on their own clocks; their own sign-off judges those chains
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tdc_n"]
to = ["u_quad*.rst_core_n", "u_quad*.rst_tdc_n"]
modes = ["func"]
reason = "raw resets into the partitions, each released through the partition's own synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tdc_n", "rst_ro_n", "presetn"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a synchronizer on each clock"

# Unread APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, and no register has a field in write-data bits 14, 15 or 26 to 31"
