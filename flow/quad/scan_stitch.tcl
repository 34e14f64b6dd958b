# Scan chains stitched by location

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        # follow a clock gate through its clock pin, a buffer through its input
        set next "NULL"
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set next [$clock_pin getNet]
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set block [ord::get_db_block]
set band_height 40.0
set dbu [$block getDefUnits]

# Sort the scan flops by clock
set members {}
set first_stages {}
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend members $clock $inst
    if {[string match {*.stage1*} [$inst getName]]} { lappend first_stages $inst }
}

# Map each synchronizer first stage to the flop that reads it
set follower {}
foreach inst $first_stages {
    set reader ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            set reader [$iterm getInst]
        }
    }
    if {$reader eq ""} { error "scan: [$inst getName] feeds no flop" }
    dict set follower $reader $inst
}

# Stop on a scan flop whose clock no chain takes
foreach clock [dict keys $members] {
    if {$clock ni $scan_chain_clocks} {
        error "scan: [llength [dict get $members $clock]] scan flops on $clock, which no chain takes"
    }
}

# Split each clock's flops into its chains
set chain_index 0
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set ids {}
    for {set i 0} {$i < [llength $scan_chain_clocks]} {incr i} {
        if {[lindex $scan_chain_clocks $i] eq $clock} { lappend ids $i }
    }
    if {![dict exists $members $clock]} { error "scan: no flops on $clock" }

    # order by serpentine bands from the south
    set keyed {}
    foreach inst [dict get $members $clock] {
        if {[lsearch -exact $first_stages $inst] >= 0} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] { lappend ordered $item }
    set ordered [lsort -integer -index 0 $ordered]

    # put each first stage right before the flop that reads it
    set sequence {}
    foreach item $ordered {
        set inst [lindex $item 2]
        if {[dict exists $follower $inst]} { lappend sequence [dict get $follower $inst] }
        lappend sequence $inst
    }

    # cut into equal runs, never between a first stage and its reader
    set count [llength $ids]
    set size [expr {int(ceil([llength $sequence] / double($count)))}]
    set start 0
    foreach id $ids {
        set end [expr {min($start + $size, [llength $sequence])}]
        while {$end < [llength $sequence] && [lsearch -exact $first_stages [lindex $sequence [expr {$end - 1}]]] >= 0} {
            incr end
        }
        dict set chains $id [lrange $sequence $start [expr {$end - 1}]]
        set start $end
    }
}

# Wire each chain from its input port to its output port
foreach id [lsort -integer [dict keys $chains]] {
    set previous [port_net $block "${scan_port_in}\[$id\]"]
    foreach inst [dict get $chains $id] {
        set scan_pin [$inst findITerm SCD]
        if {[$scan_pin getNet] ne "NULL"} { $scan_pin disconnect }
        $scan_pin connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$output getNet]
    }

    # move the output port off its tie cell onto the last flop
    set out_term [$block findBTerm "${scan_port_out}\[$id\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
                if {[llength [$old getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } else {
            # synthesis may share the port's tie net with other constants
            $old rename "[$old getName]_tie"
        }
    }
    $out_term connect $previous
    puts "scan: chain $id on [lindex $scan_chain_clocks $id] holds [llength [dict get $chains $id]] flops"
}
