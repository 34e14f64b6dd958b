# Stage 11: hold and load repair on the extracted wires

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
load_stage 10_detail_route 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires at each corner
# The extraction is nominal, so each corner reads it scaled as the sign-off
# scales it. Read nominal at the slow corner, the path from ts3_valid to the
# clk_tdc stop gate's enable was 0.21 ns better than the sign-off's.
set spef $::env(STAGE_DIR)/11_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
exec python3 $::env(FLOW_COMMON)/spef_corners.py $spef --prefix [file rootname $spef]
foreach corner {slow fast} { read_spef -corner $corner [file rootname $spef]_$corner.spef }

# Note each net's pins and their places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set block [ord::get_db_block]
set before [net_pins $block]

# Collect the routed reset trees, from each synchronizer through buffers and bypass muxes
proc reset_tree_nets {block} {
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match {u_clkrst.u_rst_*.stage2*} [$inst getName]]} { lappend queue [[$inst findITerm Q] getNet] }
    }
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)} $master] || ([string match {sg13g2_mux2*} $master] && [[$iterm getMTerm] getName] in {A0 A1})} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend queue [$output getNet] } }
            }
        }
    }
    return [dict keys $nets]
}

# Keep the reset trees out of the repair
# Crosstalk repair strings repeaters along routed reset nets, and in release
# 1.6 that pushed the recovery paths to the far depth writer fields from
# +2.19 ns to -0.74 ns at sign-off. The trees keep the buffering that
# placement and global routing gave them.
set reset_nets [get_nets [reset_tree_nets $block]]
set_dont_touch $reset_nets
puts "eco: [llength $reset_nets] reset tree nets kept"

# Repair load, slew, setup and hold
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Repair slew again, since the hold repair's delay cells drive the far depth
# SRAM pins with slow edges
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch $reset_nets
detailed_placement

# Drop the wires of every net whose pins changed, and route those again
set changed 0
dict for {name places} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: $changed nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
set drc_report [stage_report 11_eco.drc.rpt]
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $drc_report -verbose 1
check_antennas -report_file [stage_report 11_eco.antenna.rpt]

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
        if {[string match {*violation type*} $line]} { incr violations }
    }
    close $handle
}
puts "eco: $violations router violations"
set handle [open [stage_report 11_eco.summary] w]
puts $handle "drc $violations"
puts $handle "rerouted_nets $changed"
close $handle

save_stage 11_eco
