# Scan chains of the top, stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_height 40.0

# Sort the scan flops by clock
set members {}
foreach clock [lsort -unique [concat {*}$scan_chain_segments]] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} { dict lappend members $clock $inst }
    }
}

# Map each synchronizer first stage to the flop that reads it
set first_stages {}
set follower {}
foreach inst [concat {*}[dict values $members]] {
    if {![string match {*.stage1*} [$inst getName]]} continue
    lappend first_stages $inst
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            dict set follower [$iterm getInst] $inst
        }
    }
}

# Order one clock's flops in serpentine bands from the south
# A synchronizer's first stage goes right before its reader, so that no chain
# ends on one.
proc serpentine {insts} {
    global dbu band_height first_stages follower
    set keyed {}
    foreach inst $insts {
        if {$inst in $first_stages} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set sequence {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        if {[dict exists $follower $inst]} { lappend sequence [dict get $follower $inst] }
        lappend sequence $inst
    }
    return $sequence
}

# Share each clock's flops among the chains that hold it
set runs {}
foreach clock [dict keys $members] {
    set ids {}
    for {set id 0} {$id < [llength $scan_chain_segments]} {incr id} {
        if {$clock in [lindex $scan_chain_segments $id]} { lappend ids $id }
    }
    set sequence [serpentine [dict get $members $clock]]
    set size [expr {int(ceil([llength $sequence] / double([llength $ids])))}]
    set start 0
    foreach id $ids {
        set end [expr {min($start + $size, [llength $sequence])}]
        while {$end < [llength $sequence] && [lindex $sequence [expr {$end - 1}]] in $first_stages} { incr end }
        dict set runs $id $clock [lrange $sequence $start [expr {$end - 1}]]
        set start $end
    }
}

proc output_net {inst} {
    global block
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"] }
    return [$output getNet]
}

# Tie for the lockup latches' resets
# New nets never share a name with an instance, because the sign-off's
# extraction then finds no parasitics for them.
set tie_net "NULL"
proc tie_high {near} {
    global db block tie_net
    if {$tie_net eq "NULL"} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $tie_net
        lassign [$near getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
    }
    return $tie_net
}

# Wire each chain from u_quad3's chain through its runs to the output port
# The top's flops follow the partitions, so that every partition's scan input
# stays wired as the RTL has it and only the scan output ports change.
set quad3 [$block findInst u_quad3]
lassign $lockup_quad_clock clock_cell clock_pin
set clock_inst [$block findInst $clock_cell]
if {$clock_inst eq "NULL"} { error "scan: no clock cell $clock_cell for the lockup latches" }
set quad_clock_net [[$clock_inst findITerm $clock_pin] getNet]
set latches 0
for {set id 0} {$id < [llength $scan_chain_segments]} {incr id} {
    # take u_quad3's chain output off the net to the port, its own or its buffer's
    set quad_pin [$quad3 findITerm "${scan_port_out}\[$id\]"]
    set port_net [$quad_pin getNet]
    $quad_pin disconnect
    set previous [odb::dbNet_create $block "scan_quad3_out_$id"]
    $quad_pin connect $previous

    # hold the partition's last shift bit through the low phase of clk_core
    # The partition's flops run on its own inner tree, which the top's pclk
    # and clk_ro flops see only through its skew.
    if {$id in $lockup_quad_chains} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_quad_$id"]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $quad_clock_net
        [$latch findITerm RESET_B] connect [tie_high $quad3]
        set previous [odb::dbNet_create $block "scan_lockup_quad_q_$id"]
        [$latch findITerm Q] connect $previous
        lassign [$quad_pin getAvgXY] found x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
    }
    set last ""
    set count 0
    foreach clock [lindex $scan_chain_segments $id] {
        set insts [dict get $runs $id $clock]
        if {![llength $insts]} continue

        # keep the next clock's hold clear of this one's skew with a lockup latch
        # on the clock of the last flop before it
        if {$last ne ""} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${id}_$latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [tie_high $last]
            set previous [odb::dbNet_create $block "scan_lockup_q_${id}_$latches"]
            [$latch findITerm Q] connect $previous
            lassign [$last getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr latches
        }

        foreach inst $insts {
            set scan_pin [$inst findITerm SCD]
            if {[$scan_pin getNet] ne "NULL"} { $scan_pin disconnect }
            $scan_pin connect $previous
            set previous [output_net $inst]
            set last $inst
            incr count
        }
    }

    # drive the output port from the chain's last flop through a buffer
    set driver [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_driver_$id"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "scan: chain $id holds $count top flops ([join [lindex $scan_chain_segments $id] { then }]) after u_quad3"
}
puts "scan: $latches lockup latches"
