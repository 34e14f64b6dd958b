# Stage 8: hold in shift mode

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl

# Time the built trees in shift mode
# scan_clk reaches all four roots in shift, so paths between the trees, which
# functional mode leaves without a hold check, need hold repair against the
# skew between them.
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_stage 7_cts 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Repair hold and legalize
# The hold cells are kept from later repairs, which time functional mode only
# and took out 68 of them in top-06.
repair_timing -hold -hold_margin $hold_margin
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 8_shift_hold.hold.rpt]
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > [stage_report 8_shift_hold.hold_slow.rpt]

save_stage 8_shift_hold
