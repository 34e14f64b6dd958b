# Stage 10: fill and detailed routing

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
load_stage 9_global_route 1

# Fill the rows first, so that the router sees the final cells
filler_placement $fill_cells
global_connect

# Route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set drc_report [stage_report 10_detail_route.drc.rpt]
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $drc_report -verbose 1
check_antennas -report_file [stage_report 10_detail_route.antenna.rpt]

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
        if {[string match {*violation type*} $line]} { incr violations }
    }
    close $handle
}
puts "detailed route: $violations violations"
set handle [open [stage_report 10_detail_route.summary] w]
puts $handle "drc $violations"
close $handle

save_stage 10_detail_route
