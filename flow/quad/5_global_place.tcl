# Stage 5: global placement and scan stitching

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 4_scan
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Place
global_placement -density $place_density -timing_driven

# Fix the spare clusters among their domain's flops
source $::env(FLOW_COMMON)/spares.tcl
place_spares [ord::get_db_block]

# Stitch the chains in placement order
source $::env(FLOW_QUAD)/scan_stitch.tcl

save_stage 5_global_place
