# Stage 7: clock tree and timing repair

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 6_detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Build the trees
# Clusters of eight keep every tree net within the kit's fanout limit.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance
detailed_placement

# Time against the built tree
read_constraints 1
estimate_parasitics -placement

# Repair setup, then hold with room for the SRAM inputs
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report 7_cts.setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 7_cts.hold.rpt]
report_clock_skew > [stage_report 7_cts.skew.rpt]
write_summary 7_cts

save_stage 7_cts
