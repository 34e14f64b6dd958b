# Stage 2: floorplan

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 1_synth

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the synthesized area
# Count each flop at the area of its scan twin, because stage 4 swaps them
# in and the starting utilization is judged with scan in place.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_cells [$master getName]]} {
        set master [$db findMaster [dict get $scan_cells [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the spare cells, then drop synthesis buffers, which placement rebuilds where they are needed
source $::env(FLOW_COMMON)/spares.tcl
keep_spares [ord::get_db_block]
remove_buffers

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site $site
source $::env(FLOW_COMMON)/tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set handle [open [stage_report 2_floorplan.area] w]
puts $handle [format "synth_area_um2 %.1f\ncore_area_um2 %.1f" [expr {$cell_area + $macro_area}] \
    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
close $handle

# Find the SRAMs by master
set state_srams {}
set offset_srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $state_master} { lappend state_srams [$inst getName] }
    if {$name eq $offset_master} { lappend offset_srams [$inst getName] }
}
set state_srams [lsort -dictionary $state_srams]
if {[llength $state_srams] != 2 || [llength $offset_srams] != 1} {
    error "floorplan: expected two $state_master and one $offset_master, found [llength $state_srams] and [llength $offset_srams]"
}

proc snap {value pitch origin} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Stack the state SRAMs on the west edge
# The lower one is mirrored so that both pin edges face the channel between them.
set state_master_obj [[ord::get_db] findMaster $state_master]
set state_height [expr {[$state_master_obj getHeight] / double($dbu)}]
set lower_y $core_y0
set upper_y [snap [expr {$lower_y + $state_height + $state_channel}] $row_height $core_y0]
place_macro -macro_name [lindex $state_srams 0] -location [list $core_x0 $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $state_srams 1] -location [list $core_x0 $upper_y] -orientation R0 -exact

# Put the offset SRAM in the north-east corner, pins down
set offset_master_obj [[ord::get_db] findMaster $offset_master]
set offset_width [expr {[$offset_master_obj getWidth] / double($dbu)}]
set offset_height [expr {[$offset_master_obj getHeight] / double($dbu)}]
set offset_x [snap [expr {$core_x1 - $offset_width}] $site_width $core_x0]
set offset_y [snap [expr {$core_y1 - $offset_height}] $row_height $core_y0]
place_macro -macro_name [lindex $offset_srams 0] -location [list $offset_x $offset_y] -orientation R0 -exact

# Cut rows around the SRAMs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place every signal pin where release 1.1 has it
# Release 1.1 placed them by place_pins: the timestamps on the north edge west
# of the offset SRAM, every other signal at the south end of the east edge.
# The listing of its LEF fixes them now, so that a new netlist moves none.
set listed {}
set name ""
set listing [open $pin_listing]
foreach line [split [read $listing] "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        pin { set name [lindex $words 1] }
        rect {
            lassign [lrange $words 1 end] layer x1 y1 x2 y2
            dict set listed $name [list $layer $x1 $y1 $x2 $y2]
        }
    }
}
close $listing
set placed 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $listed $name]} { error "floorplan: pin $name is not in $pin_listing" }
    lassign [dict get $listed $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
puts "floorplan: $placed pins placed from $pin_listing"
set_routing_layers -signal $min_route_layer-$max_route_layer

save_stage 2_floorplan
