# ECO stage 4: extraction and the final views

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
read_views
read_db $::env(STAGE_DIR)/3_shift_hold.odb
read_constraints 1
set_wire_values

# Extract and time both corners
set spef $::env(STAGE_DIR)/12_final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
foreach clock {clk_core clk_tdc clk_ro pclk} {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 > [stage_report 4_final.setup_$clock.rpt]
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 4_final.hold.rpt]
write_clock_report 4_final
write_top_summary 4_final

save_stage 4_final
write_def $::env(STAGE_DIR)/final.def
write_db $::env(STAGE_DIR)/final.odb
write_verilog $::env(STAGE_DIR)/final.v
