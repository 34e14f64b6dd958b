# Picture of a layout with its spare cells marked

source $::env(FLOW_COMMON)/platform.tcl
if {[info exists ::env(QUAD_LEF)] && $::env(QUAD_LEF) ne ""} {
    set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
    read_lefs
    read_lef $::env(QUAD_LEF)
} else {
    read_lefs
}
read_def $::env(DEF)

# Mark every spare cell over the dimmed layout
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*u_spare*} [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr count
    }
}
puts "marked $count spare cells"
save_image -area [ord::get_die_area] -width 1400 $::env(IMAGE)
exit
