# Stage 11: shift-mode hold repair on the extracted wires

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl

# Time the routed wires in shift mode
# Shift puts scan_clk on both roots, and the port budget counts from the mean
# arrival over both trees, which only the extracted wires give as sign-off
# sees it. The clk_tdc chain's last flop then reaches scan_out early.
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_stage 10_detail_route 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set spef $::env(STAGE_DIR)/11_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > [stage_report 11_eco.hold_before.rpt]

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

# Repair hold and legalize the new cells
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Drop the wires of every net whose pins changed, and route those again
set changed 0
dict for {name places} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: $changed nets routed again"
global_route -end_incremental
global_connect
set drc_report [stage_report 11_eco.drc.rpt]
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $drc_report -verbose 1

# Report shift hold on the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > [stage_report 11_eco.hold_slow.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 11_eco.hold_fast.rpt]

save_stage 11_eco
