# Stage 10: detailed route

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 9_global_route 1

# Route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
set drc_report [stage_report 10_detail_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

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
