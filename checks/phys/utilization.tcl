# Starting utilization of one level

source [file dirname [info script]]/common.tcl

set level $::env(PHYS_LEVEL)
set stage $::env(PHYS_STAGE)
set database $::env(PHYS_DB)
set judged [expr {[info exists ::env(PHYS_JUDGE)] && $::env(PHYS_JUDGE)}]
set target 52.0
set tolerance 3.0
set quad_master dpe_quad

if {!$judged && ![file readable $database]} {
    note "utilization $level $stage: not built yet"
    finish
}
require_file $database "utilization $level $stage"
puts "-- reading $database ([stamp $database])"
read_db $database
apply_edit $stage
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    verdict "utilization $level $stage" 0 "cannot run, $database holds [$block getName]"
    finish
}

# Sum cell and macro areas, leaving out fill and the partitions
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $quad_master} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Test whether a point lies inside a rectilinear polygon (even-odd rule)
proc inside_polygon {x y points} {
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y)} {
            set cross [expr {$x0 + ($y - $y0) * double($x1 - $x0) / ($y1 - $y0)}]
            if {$x < $cross} { set inside [expr {!$inside}] }
        }
    }
    return $inside
}

proc inside_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Area of the core box within the die outline, less a list of boxes
# Every edge is cut into a grid, and each grid cell is kept or dropped as a whole.
proc free_area {core die_points holes} {
    set xs [list [lindex $core 0] [lindex $core 2]]
    set ys [list [lindex $core 1] [lindex $core 3]]
    foreach point $die_points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
    foreach box $holes { lappend xs [lindex $box 0] [lindex $box 2]; lappend ys [lindex $box 1] [lindex $box 3] }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x0 [lindex $xs [expr {$i - 1}]]
        set x1 [lindex $xs $i]
        set xm [expr {($x0 + $x1) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y0 [lindex $ys [expr {$j - 1}]]
            set y1 [lindex $ys $j]
            set ym [expr {($y0 + $y1) / 2.0}]
            if {![inside_box $xm $ym $core]} continue
            if {![inside_polygon $xm $ym $die_points]} continue
            set hit 0
            foreach box $holes { if {[inside_box $xm $ym $box]} { set hit 1; break } }
            if {!$hit} { set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}] }
        }
    }
    return [expr {$area / pow([[ord::get_db_block] getDefUnits], 2)}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Take the core box as the area of the partition
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$level eq $quad_master} {
    set area [expr {[um [$core dx]] * [um [$core dy]]}]
} else {
    # Find the partitions and the channels between facing pairs
    set holes {}
    foreach name {u_quad0 u_quad1 u_quad2 u_quad3} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict "utilization $level $stage" 0 "cannot run, $name is missing"
            finish
        }
        lappend holes [box_of $inst]
    }
    foreach {first second} {u_quad0 u_quad1 u_quad2 u_quad3} {
        lassign [box_of [$block findInst $first]] ax0 ay0 ax1 ay1
        lassign [box_of [$block findInst $second]] bx0 by0 bx1 by1
        set gap_x [expr {max($ax0 - $bx1, $bx0 - $ax1)}]
        set gap_y [expr {max($ay0 - $by1, $by0 - $ay1)}]
        if {$gap_y > 0 && $gap_x < 0} {
            lappend holes [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } elseif {$gap_x > 0 && $gap_y < 0} {
            lappend holes [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        }
    }
    set area [free_area $core_box [[$block getDieAreaPolygon] getPoints] $holes]
}

# Judge the start stage, report the others
set used [expr {$cell_area + $macro_area}]
set percent [expr {100.0 * $used / $area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2)" $percent $cell_area $macro_area $area]
if {$judged} {
    verdict "utilization $level $stage within $tolerance points of $target%" \
        [expr {abs($percent - $target) <= $tolerance}] $detail
} else {
    figure "utilization_${level}_${stage}" $detail
}
finish
