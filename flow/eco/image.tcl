# Picture of the ECO's top with its new cells marked

source $::env(FLOW_COMMON)/platform.tcl
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the views and the layout
read_lefs
read_lef $::env(QUAD_LEF)
read_def $::env(DEF)

# Mark every cell that the ECO added, over the whole die, without the supply
# wiring and the signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
set handle [open $::env(ECO_CELLS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    select -type Inst -name $name -highlight 0
}
puts "marked [llength $names] cells"
save_image -area [ord::get_die_area] -width 1600 $::env(IMAGE)
puts "wrote $::env(IMAGE)"

# Zoom on where most marked cells stand: from the tenth to the ninetieth
# percentile of their places, with 40 um round that
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
set area [list [expr {[lindex $xs $low] / double($dbu) - 40}] [expr {[lindex $ys $low] / double($dbu) - 40}] \
    [expr {[lindex $xs $high] / double($dbu) + 40}] [expr {[lindex $ys $high] / double($dbu) + 40}]]
save_image -area $area -width 700 $::env(IMAGE_ZOOM)
puts "wrote $::env(IMAGE_ZOOM) over $area"
exit
