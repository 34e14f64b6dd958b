# Stage 9: global routing and repair on its wires

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
load_stage 8_shift_hold 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Close TopMetal1 over the SRAMs to the global router
# The detailed router takes vertical wires round the stack rather than over it
# on TopMetal1, so the global routes must do the same for the repairs to see
# the load.
set dbu [[ord::get_db_block] getDefUnits]
foreach sram [get_cells -filter "ref_name =~ RM_*" *] {
    set box [[sta::sta_to_db_inst $sram] getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    set_global_routing_region_adjustment $corners -layer TopMetal1 -adjustment 1.0
}

# Guard the partition edges against antennas
# The partition's abstract states no antenna areas, so nets across its edge
# can break the rule in the GDS while the check passes. A diode is put beside
# each partition input and beside each gate that a partition output drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster $antenna_cell]
set guarded 0
foreach quad [$block getInsts] {
    if {[[$quad getMaster] getName] ne $quad_master} continue
    foreach iterm [$quad getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend targets $load }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} continue
            set cell [odb::dbInst_create $block $diode "edge_antenna_$guarded"]
            [$cell findITerm A] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr guarded
        }
    }
}
puts "global route: $guarded diodes at the partition edges"
detailed_placement
global_connect

# Route, repair slew and timing on the routes, and route again
global_route -congestion_report_file [stage_report 9_global_route.congestion.rpt]
estimate_parasitics -global_routing
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -congestion_report_file [stage_report 9_global_route.congestion.rpt]

# Cure antennas on the global routes, then touch up hold on them
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -global_routing
foreach clock {clk_core clk_tdc clk_ro pclk} {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 > [stage_report 9_global_route.setup_$clock.rpt]
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 9_global_route.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 9_global_route.drv.rpt]
write_clock_report 9_global_route
write_top_summary 9_global_route

save_stage 9_global_route
