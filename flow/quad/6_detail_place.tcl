# Stage 6: repair and detailed placement

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 5_global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup on ideal clocks
repair_timing -setup -setup_margin 0.0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report 6_detail_place.setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 6_detail_place.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 6_detail_place.drv.rpt]
write_summary 6_detail_place

save_stage 6_detail_place
