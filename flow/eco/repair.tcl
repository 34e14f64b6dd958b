# ECO stages 2 and 3: repair on the extracted wires, functional mode, then hold in shift mode

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
source $::env(FLOW_ECO)/settings.tcl
source $::env(FLOW_ECO)/eco.tcl
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
if {$mode eq "shift"} { set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE) }
read_views
read_db $::env(STAGE_DIR)/$::env(ECO_FROM).odb
read_constraints 1
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set before [net_pins $block]
set names {}
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
file copy -force $::env(STAGE_DIR)/$::env(ECO_FROM).nets $::env(STAGE_DIR)/$stage.nets
file copy -force $::env(STAGE_DIR)/$::env(ECO_FROM).cells $::env(STAGE_DIR)/$stage.cells

# Time the extracted wires
set spef $::env(STAGE_DIR)/$stage.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [stage_report $stage.setup_before.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report $stage.hold_before.rpt]

# Repair only what the patch brought
# Every other cell and net is held, so a repair can buffer a new or changed
# net and size a new cell, and nothing else.
set fillers [take_fillers $block]
hold_all_but $block $::env(STAGE_DIR)/$stage.nets $::env(STAGE_DIR)/$stage.cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
} else {
    repair_timing -hold -hold_margin $eco_shift_hold_margin
}
release_all $block

# Legalize what the repair added or sized
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    lappend added $inst
}
set handle [open $::env(STAGE_DIR)/$stage.cells a]
foreach inst $added { puts $handle [$inst getName] }
close $handle
set handle [open $::env(STAGE_DIR)/$stage.cells]
foreach name [split [read $handle] \n] {
    if {$name ne ""} { dict set ::eco_movable [$block findInst $name] 1 }
}
close $handle
puts "eco: repair added [llength $added] cells"
legalize_new $block $eco_displacement
keep_fillers $block $fillers [dict keys $::eco_movable]
check_placement -verbose

# Route what changed
set changed [reroute_changed $block $before $::env(STAGE_DIR)/$stage.nets]
global_route -end_incremental
filler_placement -prefix ECO_FILLER_${stage}_ $fill_cells
global_connect
route_detail $stage $changed

save_stage $stage
