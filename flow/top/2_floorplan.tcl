# Stage 2: floorplan

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
load_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc up_x {value} { expr {ceil($value / $::site_width - 1e-6) * $::site_width} }
proc up_y {value} { expr {ceil($value / $::row_height - 1e-6) * $::row_height} }
proc down_x {value} { expr {floor($value / $::site_width + 1e-6) * $::site_width} }
proc down_y {value} { expr {floor($value / $::row_height + 1e-6) * $::row_height} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# Find the partitions and depth SRAMs
set quads {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $quad_master} { lappend quads [$inst getName] }
    if {$master in $sram_masters} { lappend srams [$inst getName] }
}
set quads [lsort -dictionary $quads]
set srams [lsort -dictionary $srams]
if {[llength $quads] != 4 || [llength $srams] != 4} {
    error "floorplan: expected four $quad_master and four depth SRAMs, found [llength $quads] and [llength $srams]"
}
set quad_obj [$db findMaster $quad_master]
set quad_width [expr {[$quad_obj getWidth] / double($dbu)}]
set quad_height [expr {[$quad_obj getHeight] / double($dbu)}]
set sram_obj [$db findMaster [lindex $sram_masters 0]]
set sram_width [expr {[$sram_obj getWidth] / double($dbu)}]
set sram_height [expr {[$sram_obj getHeight] / double($dbu)}]

# Derive the outline from the partition size
# West column: u_quad1 on the south strip, u_quad0 above it across a channel,
# and a few rows over u_quad0 for the timestamp input buffers.
# South row: u_quad1, the spine, u_quad2, a channel and u_quad3.
set core_x0 [up_x $edge_margin]
set core_y0 [up_y $edge_margin]
set west_x $core_x0
set south_y [up_y [expr {$core_y0 + $south_strip}]]
# Round the channels down onto the grid, since 30 um is their limit
set north_y [down_y [expr {$south_y + $quad_height + $quad_channel}]]
set spine_x [expr {$west_x + $quad_width}]
set quad2_x [up_x [expr {$spine_x + $spine_south}]]
set quad3_x [down_x [expr {$quad2_x + $quad_width + $quad_channel}]]
set core_x1 [up_x [expr {$quad3_x + $quad_width}]]
set core_y1 [up_y [expr {$north_y + $quad_height + $north_strip}]]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

# The notch is the north-east part of the box above u_quad2 and u_quad3
set notch_x [up_x [expr {$spine_x + $spine_north}]]
set notch_y [up_y [expr {$south_y + $quad_height + $notch_gap}]]
set core_notch_x [expr {$notch_x - $core_x0}]
set core_notch_y [expr {$notch_y - $core_y0}]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f), partitions %.2f x %.2f um" \
    $die_x1 $die_y1 $notch_x $notch_y $quad_width $quad_height]

# Make the L-shaped die, its rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]
source $::env(FLOW_COMMON)/tracks.tcl
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions
# u_quad2 and u_quad3 are mirrored so that their pin edges face west, toward
# the spine and toward the channel between them.
set quad_places [list \
    [list $west_x $north_y R0] \
    [list $west_x $south_y R0] \
    [list $quad2_x $south_y MY] \
    [list $quad3_x $south_y MY]]
foreach name $quads place $quad_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Stack the depth SRAMs in the north spine
# Two pairs face their pin edges across a shared channel: the upper SRAM of a
# pair is upright (pins down), the lower one mirrored (pins up). The readout
# scanner sits between the pairs and the clock controller below the stack.
# The stack is centred, so that both side corridors carry vertical wires,
# which cannot cross the SRAMs below TopMetal1.
set sram_x [up_x [expr {$spine_x + ($notch_x - $core_x0 - $spine_x - $sram_width) / 2}]]
set top_y [down_y [expr {$core_y1 - $sram_halo - $sram_height}]]
set sram_places [list [list $top_y R0]]
set next_y [down_y [expr {$top_y - $sram_channel - $sram_height}]]
lappend sram_places [list $next_y MX]
set next_y [down_y [expr {$next_y - $scanner_height - $sram_height}]]
lappend sram_places [list $next_y R0]
set next_y [down_y [expr {$next_y - $sram_channel - $sram_height}]]
lappend sram_places [list $next_y MX]
set stack_bottom [expr {$next_y - $sram_halo}]
if {$stack_bottom < $south_y + $quad_height} {
    error "floorplan: the SRAM stack reaches [format %.2f $stack_bottom] um, below the top of the south row"
}
foreach name $srams place $sram_places {
    lassign $place y orientation
    place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $sram_x $y $orientation]
}

# Cut the rows under the partitions and SRAMs
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Keep the SRAM halos free of cells
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set halo [to_dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the channels between partitions plain
set west_channel [list $west_x [expr {$south_y + $quad_height}] $spine_x $north_y]
set south_channel [list [expr {$quad2_x + $quad_width}] $south_y $quad3_x [expr {$south_y + $quad_height}]]
foreach channel [list $west_channel $south_channel] {
    lassign $channel x0 y0 x1 y1
    odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Put the clock muxes and gates at the elbow
# The partition gates sit where the south spine meets the north one, so the
# branch to u_quad3 is as short as the floorplan allows.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_clkrst.u_mux_*} [$inst getName]] || [string match {u_clkrst.u_gate_*} [$inst getName]]} {
        lappend clock_cells $inst
    }
}
set clock_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells]
set elbow_y [up_y [expr {$south_y + $quad_height + 2 * $row_height}]]
set elbow_x [up_x [expr {$notch_x - $core_x0 - $elbow_width}]]
set elbow_orient ""
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [to_dbu $elbow_y]} { set elbow_orient [$row getOrient] }
}
if {$elbow_orient eq ""} { error "floorplan: no row at the elbow, y = $elbow_y" }
set x $elbow_x
foreach inst $clock_cells {
    $inst setOrient $elbow_orient
    $inst setLocation [to_dbu $x] [to_dbu $elbow_y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 4 * $site_width}]
}
set_dont_touch [get_cells {u_clkrst.u_mux_* u_clkrst.u_gate_*}]
puts "floorplan: [llength $clock_cells] clock cells at the elbow"

# Keep the spare cells through repair
source $::env(FLOW_COMMON)/spares.tcl
keep_spares $block

# Place the ports
# Pins are 1 um deep, so their centres sit half a micron inside the edge.
proc place_row {names layer x0 y pitch} {
    set x $x0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.26 1.0}
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] { lappend names $port }
    }
    return $names
}

proc quad_pin_span {inst pattern} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs [expr {$x / double($::dbu)}] }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Timestamps on the north edges above their partitions
# ts0 lines up with u_quad0's pins. ts1 sits at the east end of the same edge
# and runs down beside the SRAMs and west through the u_quad0 to u_quad1
# channel. ts2 and ts3 face u_quad2 and u_quad3 across the edge under the notch.
# The router takes the notch for an obstruction, so pins under it stop a
# quarter micron short of its edge. They also keep clear of its corner, which
# clk_tdc takes.
set ts_pitch 4.8
foreach quad {0 2 3} edge_y [list $die_y1 [expr {$notch_y - 0.25}] [expr {$notch_y - 0.25}]] edge_x0 [list 0 $notch_x $notch_x] {
    set inst [$block findInst [lindex $quads $quad]]
    lassign [quad_pin_span $inst ts_*] low high
    set names [port_bits [list ts${quad}_time* ts${quad}_pixel* ts${quad}_valid]]
    set start [up_x [expr {($low + $high) / 2 - ([llength $names] - 1) * $ts_pitch / 2}]]
    set start [expr {max($start, [up_x [expr {$edge_x0 + 3 * $ts_pitch}]])}]
    place_row $names $pin_layer_horizontal_edge $start [expr {$edge_y - 0.5}] $ts_pitch
}
set names [port_bits {ts1_time* ts1_pixel* ts1_valid}]
set start [up_x [expr {$spine_x - 10.0 - [llength $names] * $ts_pitch}]]
place_row $names $pin_layer_horizontal_edge $start [expr {$die_y1 - 0.5}] $ts_pitch

# clk_tdc at the notch corner, next to the clock controller
place_pin -pin_name clk_tdc -layer $pin_layer_horizontal_edge -location [list [up_x [expr {$notch_x + 5.0}]] [expr {$notch_y - 0.75}]] -pin_size {0.26 1.0}

# Everything else on the south edge under the spine
set south_names [port_bits {scan_in* scan_out* scan_en test_mode rst_core_n rst_tdc_n rst_ro_n presetn
    apb_* pclk frame_start frame_end clk_core clk_ro scan_clk depth_*}]
set span [expr {[llength $south_names] * $pin_pitch}]
set start [up_x [expr {$spine_x + ($spine_south - $span) / 2}]]
place_row $south_names $pin_layer_horizontal_edge $start 0.5 $pin_pitch

# Check that every port has a place
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a place: $unplaced" }

save_stage 2_floorplan
