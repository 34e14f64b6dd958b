# Spare cell checks, sourced by a check that has read a database and defines verdict

source $::env(FLOW_COMMON)/spares.tcl

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set cluster_cells {
    sg13g2_sdfrbp_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 1 sg13g2_tielo 2 sg13g2_tiehi 2
}

proc driver_master {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    if {[llength [$net getBTerms]]} { return port }
    return ""
}

# Whether a net comes from a port through buffers and pairs of inverters
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [expr {!$inverted}] } }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_inv_*} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clusters and their cells by master
set clusters [spare_clusters $spare_block]
verdict "$spare_clusters_expected spare clusters" [expr {[dict size $clusters] == $spare_clusters_expected}] \
    "[dict size $clusters] found"
set totals {}
set wrong_mix {}
dict for {prefix insts} $clusters {
    set mix {}
    foreach inst $insts {
        dict incr mix [[$inst getMaster] getName]
        dict incr totals [[$inst getMaster] getName]
    }
    foreach {master count} $cluster_cells {
        if {![dict exists $mix $master] || [dict get $mix $master] != $count} { lappend wrong_mix $prefix }
    }
    if {[dict size $mix] != [llength $cluster_cells] / 2} { lappend wrong_mix $prefix }
}
set wrong_mix [lsort -unique $wrong_mix]
verdict "every spare cluster holds its 19 cells" [expr {![llength $wrong_mix]}] [lrange $wrong_mix 0 4]
foreach master [lsort [dict keys $totals]] {
    puts [format "spare cells: %-22s %4d" $master [dict get $totals $master]]
}
set spare_totals $totals
set spare_count [tcl::mathop::+ 0 {*}[dict values $totals]]
puts "spare cells: [format %-22s total] [format %4d $spare_count]"

# Fixed places, kept gates and tied inputs
set loose {}
set untouched {}
set untied {}
set driving {}
set flop_faults {}
dict for {prefix insts} $clusters {
    set low_net [[[$spare_block findInst $prefix.u_tielo0] findITerm L_LO] getNet]
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose $name }
        if {$master eq "sg13g2_sdfrbp_1"} {
            # a flop takes its domain's clock and reset, scan_en and a chain
            if {[driver_master [[$inst findITerm CLK] getNet]] in {"" sg13g2_tielo sg13g2_tiehi}} { lappend flop_faults "$name CLK" }
            if {[driver_master [[$inst findITerm RESET_B] getNet]] in {"" sg13g2_tielo sg13g2_tiehi}} { lappend flop_faults "$name RESET_B" }
            if {![from_port [[$inst findITerm SCE] getNet] $scan_enable]} { lappend flop_faults "$name SCE" }
            if {[driver_master [[$inst findITerm SCD] getNet]] in {"" sg13g2_tielo sg13g2_tiehi}} { lappend flop_faults "$name SCD" }
            if {[[$inst findITerm D] getNet] ne $low_net} { lappend flop_faults "$name D" }
            continue
        }
        if {![$inst isDoNotTouch]} { lappend untouched $name }
        if {[string match {sg13g2_tie*} $master]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {[driver_master $net] ni {sg13g2_tielo sg13g2_tiehi}} { lappend untied "$name/[[$iterm getMTerm] getName]" }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend driving "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict "every spare cell is fixed" [expr {![llength $loose]}] "[llength $loose] not fixed: [lrange $loose 0 4]"
verdict "spare gates, buffers, delay cells, diodes and ties are dont_touch" [expr {![llength $untouched]}] \
    "[llength $untouched]: [lrange $untouched 0 4]"

# Split the wired spares into those that an ECO of this level names
# (SPARES_USED_dpe_top, for example) and the rest
set spares_used {}
set used_variable SPARES_USED_[$spare_block getName]
if {[info exists ::env($used_variable)]} { set spares_used [lsort -unique $::env($used_variable)] }
set wired {}
foreach pin [concat $untied $driving] { dict set wired [lindex [split $pin /] 0] 1 }
set wired [lsort [dict keys $wired]]
set untied [lmap pin $untied { if {[lindex [split $pin /] 0] in $spares_used} continue; set pin }]
set driving [lmap pin $driving { if {[lindex [split $pin /] 0] in $spares_used} continue; set pin }]
verdict "spare gate inputs are tied" [expr {![llength $untied]}] "[llength $untied]: [lrange $untied 0 4]"
verdict "spare gate outputs are open" [expr {![llength $driving]}] "[llength $driving]: [lrange $driving 0 4]"
verdict "wired spares are the ECO's: [join $spares_used {, }]" [expr {$wired eq $spares_used}] \
    "wired: [join $wired {, }]"
set used_by_master {}
foreach name $wired { dict incr used_by_master [[[$spare_block findInst $name] getMaster] getName] }
foreach master [lsort [dict keys $totals]] {
    set used [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
    puts [format "spare cells used: %-22s %4d used %4d unused" $master $used [expr {[dict get $totals $master] - $used}]]
}
verdict "spare flops are clocked, reset, scanned and tied" [expr {![llength $flop_faults]}] \
    "[llength $flop_faults]: [lrange $flop_faults 0 4]"

# Domain root of a clock pin, back through tree buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$driver getMaster] getName]]} { return $net }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet]; break }
        }
    }
    return $net
}

# Two spare flops of the domain near every flop
# The bound is the plan's 150 um between a register and the second
# nearest spare flop of its clock domain.
set spare_reach 150.0
set by_root {}
dict for {prefix insts} $clusters {
    foreach inst $insts {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
        dict lappend by_root [[clock_root [$inst findITerm CLK]] getName] $inst
    }
}
foreach root [lsort [dict keys $by_root]] {
    set spares [lmap inst [dict get $by_root $root] { inst_center $inst }]
    set flops [domain_flops [$spare_block findNet $root]]
    set far 0
    set worst 0.0
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set distances [lsort -real [lmap spare $spares {
            lassign $spare sx sy
            expr {hypot($x - $sx, $y - $sy) / $spare_dbu}
        }]]
        set second [lindex $distances 1]
        if {$second > $spare_reach} { incr far }
        set worst [expr {max($worst, $second)}]
    }
    set owners [lsort -unique [lmap inst [dict get $by_root $root] { regsub {\.u_flop\d$} [$inst getName] {} }]]
    set label "$root ([lindex $owners 0] to [lindex $owners end])"
    puts [format "spare reach: %s: %d spare flops, %d flops, second nearest spare at most %.0f um, %d beyond %.0f um" \
        $label [llength $spares] [llength $flops] $worst $far $spare_reach]
    dict set spare_far $label [list $far [llength $flops] $worst]
}
