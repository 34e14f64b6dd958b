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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, with the top's own flops behind u_quad3"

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
reason = "lockup latches between clock domains on a scan chain and where chains 0 and 1 leave u_quad3, added by the stitching step"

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

# Faults that the testbench must catch
# the clk_ro gate's enable tied high at its cell (release 1.1's mutant 18)
[[fault]]
patch = "tests/cases/mutant_top_clk_ro_gate_open.patch"
fails = "bench"

# the gate meters' stop count wraps at 8,192 cycles (mutant 33, drawn in the clk_ro meter;
# the source change reaches the clk_tdc meter as well)
[[fault]]
patch = "tests/cases/mutant_top_ro_stop_count_wraps.patch"
fails = "bench"

# the buffer-full flag set a cycle after the header push
[[fault]]
patch = "tests/cases/fault_top_buffer_full_late.patch"
fails = "bench"

# frame marks kept across a clk_tdc reset
[[fault]]
patch = "tests/cases/fault_top_marks_kept.patch"
fails = "bench"

# an access under way kept across a core reset
[[fault]]
patch = "tests/cases/fault_top_core_reset_cut.patch"
fails = "bench"

# the acknowledge synchronizer and request channel cleared by the APB reset
[[fault]]
patch = "tests/cases/fault_top_apb_reset_ack.patch"
fails = "bench"

# Workload power of release 1.5 with the four partitions at 135 MHz, at the
# typical corner (release 1.4: 57.41 mW)
[[goal]]
figure = "power_mw"
max = 47.0
