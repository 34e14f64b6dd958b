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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
