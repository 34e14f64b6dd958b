# Spare cell clusters

# Instances of one spare cluster share the prefix before their last name part
proc spare_clusters {block} {
    set clusters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(.*u_spare[^.]*)\.u_\w+$} $name -> prefix]} continue
        dict lappend clusters $prefix $inst
    }
    return $clusters
}

# Keep the spare gates, buffers, delay cells, diodes and ties through buffer removal and repair
# The flops stay free, since scan stitching and the clock tree must
# reconnect them like every other register.
proc keep_spares {block} {
    set count 0
    dict for {prefix insts} [spare_clusters $block] {
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} continue
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count cells kept in [dict size [spare_clusters $block]] clusters"
    set revision [revision_group $block]
    foreach inst $revision { $inst setDoNotTouch 1 }
    if {[llength $revision]} { puts "spares: [llength $revision] revision ties and gates kept" }
    return $count
}

# Revision ties of each ID bit, side by side, and the bit's kept gate after them
proc revision_group {block} {
    set group {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [$block findInst u_regs.rev_bit_${bit}_hi]
        set low [$block findInst u_regs.rev_bit_${bit}_lo]
        if {$high eq "NULL" || $low eq "NULL"} continue
        lappend group $high $low
        foreach tie [list $high $low] {
            set net [[lindex [$tie getITerms] 0] getNet]
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                if {[string match {u_regs.u_revision.*} [$gate getName]] && [lsearch -exact $group $gate] < 0} { lappend group $gate }
            }
        }
    }
    return $group
}

# Flops reached forward from a clock net through clock gates, buffers and muxes
proc domain_flops {net} {
    set flops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set pin [[$iterm getMTerm] getName]
            set cell [$master getName]
            if {[string match {sg13g2_*lgcp*} $cell]} {
                if {$pin eq "CLK"} { lappend queue [[$inst findITerm GCLK] getNet] }
            } elseif {[regexp {^sg13g2_(buf|inv|mux2|clkbuf|clkinv)} $cell]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {$pin eq "CLK" && ![string match {*u_spare*} [$inst getName]]} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Centres of k groups of registers, in um
proc cluster_centres {points k} {
    set path $::env(STAGE_DIR)/spare_points.txt
    set out [open $path w]
    foreach point $points { puts $out [join $point] }
    close $out
    set centres {}
    foreach line [split [exec python3 $::env(FLOW_COMMON)/spare_centres.py $path $k] \n] {
        if {[string match {#*} $line]} { puts "spares: [string range $line 2 end]"; continue }
        if {[llength $line] == 2} { lappend centres $line }
    }
    return $centres
}

# Rectangles that no spare cell may overlap
proc placement_obstacles {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
    }
    return 0
}

# Place a group of cells in two rows next to a point, on legal sites, and fix them
# The search walks out from the point by rows and by 5 um steps until both
# rows are free of macros, blockages and cells placed before.
proc place_group {block insts target_x target_y {unit 1}} {
    upvar #0 spare_obstacles obstacles
    set dbu [$block getDefUnits]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set rows [lsort -integer -index 0 $rows]
    set heights [lsort -unique -integer [lmap row $rows { lindex $row 0 }]]
    set row_height [expr {[lindex $heights 1] - [lindex $heights 0]}]

    # split the cells between two rows of about equal width
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set first {}
    set second {}
    set width 0
    for {set i 0} {$i < [llength $insts]} {incr i $unit} {
        set part [lrange $insts $i [expr {$i + $unit - 1}]]
        if {$width < $total / 2} { lappend first {*}$part } else { lappend second {*}$part }
        foreach inst $part { incr width [[$inst getMaster] getWidth] }
    }
    set span [expr {max([tcl::mathop::+ 0 {*}[lmap i $first {[$i getMaster] getWidth}]], [tcl::mathop::+ 0 {*}[lmap i $second {[$i getMaster] getWidth}]])}]

    # search outwards for two free rows
    set bottom [lindex $heights 0]
    set base [expr {int(round(($target_y - $bottom) / double($row_height) - 1))}]
    set step [expr {int(5.0 * $dbu)}]
    for {set reach 0} {$reach < 200} {incr reach} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy} {
            for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx} {
                if {max(abs($dy), abs($dx)) != $reach} continue
                set lower_y [expr {$bottom + ($base + $dy) * $row_height}]
                set left [expr {int($target_x - $span / 2 + $dx * $step)}]
                set placed [try_rows $rows $lower_y $row_height $left $span [list $first $second]]
                if {$placed ne ""} { return $placed }
            }
        }
    }
    error "spares: no free place near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]"
}

proc try_rows {rows lower_y row_height left span groups} {
    upvar #0 spare_obstacles obstacles
    set plan {}
    set boxes {}
    foreach group $groups y [list $lower_y [expr {$lower_y + $row_height}]] {
        set row ""
        foreach candidate $rows {
            lassign $candidate row_y row_x0 row_x1 orient site
            if {$row_y != $y} continue
            set x [expr {$row_x0 + int(ceil(($left - $row_x0) / double($site))) * $site}]
            if {$x >= $row_x0 && $x + $span <= $row_x1} { set row $candidate; break }
        }
        if {$row eq ""} { return "" }
        lassign $row row_y row_x0 row_x1 orient site
        set box [list $x $row_y [expr {$x + $span}] [expr {$row_y + $row_height}]]
        if {[overlaps $box $obstacles]} { return "" }
        lappend boxes $box
        foreach inst $group {
            lappend plan [list $inst $x $row_y $orient]
            incr x [[$inst getMaster] getWidth]
        }
    }
    foreach item $plan {
        lassign $item inst x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    lappend obstacles {*}$boxes
    return $boxes
}

# Place every cluster at the centre of a group of its domain's flops
# Clusters on one clock net share out that domain's flops by k-means, so the
# spares follow the logic and every flop has a spare flop pair nearby.
proc place_spares {block} {
    global spare_obstacles
    set spare_obstacles [placement_obstacles $block]
    set dbu [$block getDefUnits]
    set clusters [spare_clusters $block]
    set by_clock {}
    dict for {prefix insts} $clusters {
        set flop [$block findInst $prefix.u_flop0]
        if {$flop eq "NULL"} { error "spares: $prefix has no flop" }
        dict lappend by_clock [[[$flop findITerm CLK] getNet] getName] $prefix
    }
    # the revision ties and gates go next to the register file
    set revision [revision_group $block]
    if {[llength $revision]} {
        set points {}
        foreach inst [$block getInsts] {
            if {[string match {u_regs.*} [$inst getName]] && [lsearch -exact $revision $inst] < 0} { lappend points [inst_center $inst] }
        }
        set x [expr {[tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
        place_group $block $revision $x $y 3
        puts [format "spares: %d revision cells at %.1f %.1f, the centre of the register file" [llength $revision] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    foreach clock [lsort [dict keys $by_clock]] {
        set prefixes [lsort [dict get $by_clock $clock]]
        set flops [domain_flops [$block findNet $clock]]
        if {[llength $flops] < [llength $prefixes]} { error "spares: [llength $flops] flops on $clock" }
        set points [lmap flop $flops { lmap value [inst_center $flop] { expr {$value / $dbu} } }]
        set centres [lmap centre [cluster_centres $points [llength $prefixes]] { lmap value $centre { expr {$value * $dbu} } }]
        set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
        foreach prefix $prefixes centre $centres {
            lassign $centre x y
            set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [dict get $clusters $prefix]]
            place_group $block $insts $x $y
            puts [format "spares: %s on %s at %.1f %.1f among %d flops" $prefix $clock \
                [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $flops]]
        }
    }
}
