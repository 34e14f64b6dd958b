include = "signoff/dpe_quad.limits.toml"
design = "designs/dpe_quad.json"

[files]
synth = "build/dpe_quad/1_synth.v"
def = "build/dpe_quad/final.def"
gds = "build/dpe_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_quad_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the depth SRAMs of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Partition port budgets: half of each period outside, half inside, since every port is registered on both sides
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.core_flushed", "u_fifo.u_write_reset.stage2"]
reason = "Gray-coded FIFO pointers and the flush handshake levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.data"]
reason = "a FIFO entry is read only below the synchronized write pointer, so it is stable when read"

# write_ready is cleared by either raw reset and set only from the synchronized flush level, which the
# same resets clear, so its data input is 0 when the reset releases and the release cannot upset it
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tdc_n"]
to = ["u_fifo.write_ready"]
modes = ["func"]
reason = "sticky write permission: cleared by either raw reset, set from the synchronized flush level, data input 0 at release"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tdc_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a synchronizer on each clock"

# Coverage exclusions
[[coverage.exclude]]
module = "quad_em"
text = ["assign distance1", "assign eta1", "assign r1 =", "lightest_weight = s10_kmin", "s11_r1 <= seed1", "assign clamped1", "s12_mu1 <=", "assign new_w1"]
reason = "mode 1 of the datapath, whose state bits NUM_MODES = 1 ties to zero"

[[coverage.exclude]]
module = "quad_em"
text = ["s3_wbg <= (weight_sum >= UNIT)"]
reason = "with one mode the weight sum is at most 1023, so the background weight never reaches zero"

[[coverage.exclude]]
module = "quad_em"
text = ["assign clamped0"]
reason = "eta is at most 1024, so the new position lies between the old one and T and neither clamp can act"

[[coverage.exclude]]
module = "quad_sweep"
text = ["assign depth = rounded[14]"]
reason = "positions are at most 16383 x 32, so the rounded depth never passes 16383"

[[coverage.exclude]]
module = "dpe_reset_sync"
text = ["assign rst_out_n = test_mode"]
reason = "the test-mode bypass acts only in shift mode, which the scan shift simulation of the netlists runs"

[[coverage.exclude]]
module = "quad_ctrl"
text = ["default: ;"]
reason = "the state register takes only the listed codes"

# Faults
# the frame-end sweep reads in B cycles too (mutant 2)
[[fault]]
patch = "tests/cases/mutant_quad_sweep_reads_in_b.patch"
fails = "bench"

# every register write loads threshold[9:8] (control mutant 96, 94 of release 1.1)
[[fault]]
patch = "tests/cases/mutant_quad_threshold_high_every_write.patch"
fails = "bench"

# sweep_report held at 1, so the clearing after a core reset reports (mutant 110 of release 1.1)
[[fault]]
patch = "tests/cases/mutant_quad_clearing_reported.patch"
fails = "bench"

# Workload power of release 1.5 at 135 MHz, at the typical corner (release 1.4: 10.64 mW)
[[goal]]
figure = "power_mw"
max = 8.0

# an end mark that the open frame has popped past is not taken as reached
[[fault]]
patch = "tests/cases/fault_quad_mark_passed.patch"
fails = "bench"

# stat_tdc_busy low while the FIFO write side is in reset
[[fault]]
patch = "tests/cases/fault_quad_busy_in_reset.patch"
fails = "bench"

# the threshold's two bytes applied as separate writes
[[fault]]
patch = "tests/cases/fault_quad_threshold_bytes.patch"
fails = "bench"
