# Stage 9: global route

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 8_shift_hold 1
set_dont_use $dont_use_cells

# Guard the input pins against antennas
# An input that faces a plain channel at the top gets its top-side diode
# only at the channel's end, where a wire along the channel may reach it
# through a higher metal alone. A diode beside each input pin inside the
# partition protects the pin whatever the top's wires do.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set guarded 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk_core clk_tdc}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set cell [odb::dbInst_create $block $diode "pin_antenna_$guarded"]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr guarded
}
puts "global route: $guarded diodes at the input pins"
detailed_placement
global_connect

# Route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
set congestion [stage_report 9_global_route.congestion.rpt]
set routed [expr {![catch {global_route -congestion_report_file $congestion} message]}]

# Repair on routed wires and route the edits
if {$routed} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    set routed [expr {![catch {global_route -end_incremental -congestion_report_file $congestion} message]}]
}

# Count the overflowing places, which the router reports only when it gives up
set overflow 0
if {!$routed} {
    puts "global route: $message"
    set overflow 1
}
if {!$routed && [file exists $congestion]} {
    set overflow 0
    set handle [open $congestion]
    foreach line [split [read $handle] \n] {
        if {[string match {*violation type*} $line]} { incr overflow }
    }
    close $handle
}
puts "global route: $overflow places overflow"

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report 9_global_route.setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 9_global_route.hold.rpt]
write_summary 9_global_route
set handle [open [stage_report 9_global_route.summary] a]
puts $handle "overflow $overflow"
close $handle

# Never hand an overflowing route to the detailed router
if {$overflow > 0} { error "global route: $overflow places overflow" }
save_stage 9_global_route
