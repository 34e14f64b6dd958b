# Stage 12: fill and final reports

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 11_eco 1

# Fill the rows with plain filler, no decap
filler_placement $fill_cells
global_connect
check_placement

# Time on extracted wires
set spef $::env(STAGE_DIR)/12_fill.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report 12_fill.setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 12_fill.hold.rpt]
write_summary 12_fill

save_stage 12_fill
write_def $::env(STAGE_DIR)/final.def
write_db $::env(STAGE_DIR)/final.odb
write_verilog $::env(STAGE_DIR)/final.v
