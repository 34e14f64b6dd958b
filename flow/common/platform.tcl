# IHP SG13G2 views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Take the platform's copy of a view where it has one, as the sign-off does,
# and the kit's otherwise.
proc view {kind name} {
    global kit
    set copy $::env(PLATFORM_DIR)/$kind/$name
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $kit/$library/$kind/$name
}

proc corner_libs {cells_corner sram_corner} {
    global sram_masters
    set files [list [view lib sg13g2_stdcell_$cells_corner.lib]]
    foreach master $sram_masters { lappend files [view lib ${master}_$sram_corner.lib] }
    return $files
}

proc read_lefs {} {
    global sram_masters
    read_lef [view lef sg13g2_tech.lef]
    read_lef [view lef sg13g2_stdcell.lef]
    foreach master $sram_masters { read_lef [view lef $master.lef] }
}

proc read_views {} {
    read_lefs

    # read a slow and a fast corner
    define_corners slow fast
    foreach lib [corner_libs slow_1p08V_125C slow_1p08V_125C] { read_liberty -corner slow $lib }
    foreach lib [corner_libs fast_1p32V_m40C fast_1p32V_m55C] { read_liberty -corner fast $lib }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name {tree_built 0}} {
    read_views
    read_db $::env(STAGE_DIR)/$name.odb
    read_constraints $tree_built
    set_wire_values
}

# Read the SDC again once the tree is built, so that port delays follow
# the mean clock arrival at the registers.
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}

proc stage_report {name} {
    return $::env(STAGE_DIR)/reports/$name
}
