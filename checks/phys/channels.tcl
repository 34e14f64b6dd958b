# Partition channels and orientations of the top

source [file dirname [info script]]/common.tcl

set database $::env(PHYS_DB)
set channel_limit 30.0
set orientations {u_quad0 R0 u_quad1 R0 u_quad2 MY u_quad3 MY}

require_file $database "channels"
puts "-- reading $database ([stamp $database])"
read_db $database
apply_edit [file rootname [file tail $database]]
set block [ord::get_db_block]

# Find the partitions
foreach {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dpe_quad"} {
        verdict "partition $name" 0 "cannot run, no dpe_quad instance of that name"
        finish
    }
    set quads($name) $inst
}

# Check each orientation
foreach {name orientation} $orientations {
    set actual [$quads($name) getOrient]
    set box [$quads($name) getBBox]
    verdict "orientation $name" [expr {$actual eq $orientation}] \
        [format "%s at (%.2f, %.2f), wanted %s" $actual [um [$box xMin]] [um [$box yMin]] $orientation]
}

# Measure each channel and look for cells in it
# Two partitions face each other across a channel when they overlap along
# one axis and are apart along the other.
foreach {first second} {u_quad0 u_quad1 u_quad2 u_quad3} {
    set a [$quads($first) getBBox]
    set b [$quads($second) getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set name "channel $first-$second"
    if {$gap_y >= 0 && $gap_x < 0} {
        set width [um $gap_y]
        set channel [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
            [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
        set overlap [um [expr {-$gap_x}]]
    } elseif {$gap_x >= 0 && $gap_y < 0} {
        set width [um $gap_x]
        set channel [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
            [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
        set overlap [um [expr {-$gap_y}]]
    } else {
        verdict $name 0 [format "the partitions do not face each other (apart by %.2f um in x and %.2f um in y)" \
            [um $gap_x] [um $gap_y]]
        continue
    }
    verdict "$name width" [expr {$width <= $channel_limit + 1e-6}] \
        [format "%.2f um, limit %.1f um, facing over %.2f um" $width $channel_limit $overlap]

    lassign $channel x0 y0 x1 y1
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dpe_quad"} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend inside [$inst getName]
        }
    }
    verdict "$name plain" [expr {[llength $inside] == 0}] \
        [format "%d instance(s) placed in it%s" [llength $inside] \
            [expr {[llength $inside] ? ", such as [lrange $inside 0 2]" : ""}]]
}
finish
