# ECO helpers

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

# Drop the wires of every net whose pins changed, so that the router takes
# it again, and add the net's name to a list
proc reroute_changed {block before list} {
    set changed 0
    set handle [open $list a]
    dict for {name places} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $handle $name
        incr changed
    }
    close $handle
    puts "eco: $changed nets routed again"
    return $changed
}

# Route, and repair antennas on the new wires until none is left
proc route_detail {stage changed} {
    global min_route_layer max_route_layer antenna_cell
    set drc_report [stage_report $stage.drc.rpt]
    for {set round 0} {$round < 3} {incr round} {
        detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
            -output_drc $drc_report -verbose 1
        if {[check_antennas -report_file [stage_report $stage.antenna.rpt]] == 0} break
        repair_antennas $antenna_cell -iterations 3
    }
    write_route_summary $stage $drc_report $changed
}

# Keep every cell and net out of the repairs but the listed ones
proc hold_all_but {block net_list cell_list} {
    set open_nets {}
    set open_cells {}
    foreach {list names} [list $net_list open_nets $cell_list open_cells] {
        set handle [open $list]
        foreach name [split [read $handle] \n] {
            if {$name ne ""} { dict set $names $name 1 }
        }
        close $handle
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
    set held 0
    foreach inst [$block getInsts] {
        if {[dict exists $open_cells [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend ::eco_held $inst
        incr held
    }
    puts "eco: repairs may touch [dict size $open_nets] nets and [dict size $open_cells] cells, $held cells held"
}

proc release_all {block} {
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    foreach inst $::eco_held { $inst setDoNotTouch 0 }
    set ::eco_held {}
}
set ::eco_held {}

# Put back the fillers that no new cell covers, under their names
proc keep_fillers {block fillers new_insts} {
    set covered {}
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    foreach filler $fillers {
        lassign $filler name master x y orient
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    puts "eco: [expr {[llength $fillers] - $kept}] of [llength $fillers] fillers gave way to new cells"
}

# Note the fillers and take them out
proc take_fillers {block} {
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient]]
    }
    remove_fillers
    return $fillers
}

# Legalize the cells that are not yet placed or were moved by a repair,
# with every other cell held where it is
proc legalize_new {block displacement} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_movable $inst]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement -max_displacement $displacement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
set ::eco_movable {}

# Count what the router left
proc write_route_summary {stage drc_report changed} {
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        foreach line [split [read $handle] \n] {
            if {[string match {*violation type*} $line]} { incr violations }
        }
        close $handle
    }
    puts "eco: $violations router violations"
    set handle [open [stage_report $stage.summary] w]
    puts $handle "drc $violations"
    puts $handle "rerouted_nets $changed"
    close $handle
}
