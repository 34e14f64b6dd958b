# ECO stage 1: functional patch and lockup latches on the routed top

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_ECO)/settings.tcl
source $::env(FLOW_ECO)/eco.tcl
read_views
read_db $::env(ECO_START)
read_constraints 1
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set enable_net [[$block findBTerm $scan_enable] getNet]
set before [net_pins $block]
file delete $::env(STAGE_DIR)/1_patch.nets

# Apply the plan
# New nets and cells take the plan's names, which never meet a name of the
# routed top. New registers keep their RTL names, so that the equivalence
# check and the scan description find them.
set new_nets {}
set new_insts {}
set new_registers {}
set register_roots {}
set removed_registers {}

# The database keeps a bracket inside an instance name escaped, as the
# netlist reader wrote it, so that a register bit is not taken for a bus.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    return $inst
}

proc eco_net {word} {
    global block new_nets
    lassign $word kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                lappend new_nets $net
            }
            return $net
        }
        old {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name in the routed top" }
            return $net
        }
        register {
            set inst [find_inst $name]
            if {$inst eq "NULL"} { error "eco: register $name was not created" }
            return [[$inst findITerm $pin] getNet]
        }
    }
}

proc eco_register {master name root_inst root_pin} {
    global db block enable_net new_insts new_registers register_roots
    if {[find_inst $name] ne "NULL"} { error "eco: register $name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    [$inst findITerm Q] connect [eco_net [list new "eco_q_[llength $new_registers]"]]
    [$inst findITerm SCE] connect $enable_net
    lappend new_insts $inst
    lappend new_registers $inst
    dict set register_roots [$inst getName] [[[find_inst $root_inst] findITerm $root_pin] getNet]
}

proc eco_cell {master name pins} {
    global db block new_insts
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin word} $pins { [$inst findITerm $pin] connect [eco_net $word] }
    lappend new_insts $inst
}

proc eco_connect {name pin word} {
    global block
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [eco_net $word]
}

set planned_sweep {}
proc eco_swept {name} {
    lappend ::planned_sweep $name
}

# Find the clock root of a placed register through its tree
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![is_tree_buffer $inst]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}]
}

# Follow a register's scan output to the next chain element
# Returns the pins to move to another driver: a scan input or a lockup latch
# that the net reaches, directly or through buffers and inverters, or the
# buffer or inverter in front of them where all that it drives is scan.
proc single_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || [$inst findITerm A] eq "NULL"} { return "NULL" }
    foreach pin {X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
            lappend sinks $iterm
            continue
        }
        set out [single_output $inst]
        if {$out eq "NULL"} continue
        if {[llength [$out getBTerms]]} {
            lappend sinks $iterm
            continue
        }
        set deeper [scan_sinks $out]
        if {![llength $deeper]} continue
        set loads 0
        foreach load [$out getITerms] {
            if {![$load isOutputSignal]} { incr loads }
        }
        if {[llength $deeper] == $loads && [lsearch -not -exact [lmap item $deeper {$item getNet}] $out] < 0} {
            lappend sinks $iterm
        } else {
            lappend sinks {*}$deeper
        }
    }
    return $sinks
}

# Walk back from a scan input through buffers and inverters to the net that a register,
# latch, port or partition pin drives
proc scan_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [single_output [$driver getInst]] eq "NULL"} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# A removed register leaves its chain place and clock for a new one. Runs of
# removed registers in one chain merge into one place.
set slots {}
proc eco_remove {name} {
    global block removed_registers slots
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: no register $name to remove" }
    set scan_in [scan_source [[$inst findITerm SCD] getNet]]
    set scan_out [[$inst findITerm Q] getNet]
    set root [tree_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set upstream -1
    set downstream -1
    for {set index 0} {$index < [llength $slots]} {incr index} {
        set slot [lindex $slots $index]
        if {[dict get $slot scan_out] eq $scan_in} { set upstream $index }
        if {[dict get $slot scan_in] eq $scan_out} { set downstream $index }
    }
    if {$upstream >= 0 && $downstream >= 0} {
        lset slots $upstream [dict replace [lindex $slots $upstream] scan_out [dict get [lindex $slots $downstream] scan_out]]
        set slots [lreplace $slots $downstream $downstream]
    } elseif {$upstream >= 0} {
        lset slots $upstream [dict replace [lindex $slots $upstream] scan_out $scan_out]
    } elseif {$downstream >= 0} {
        lset slots $downstream [dict replace [lindex $slots $downstream] scan_in $scan_in]
    } else {
        lappend slots [dict create root $root scan_in $scan_in scan_out $scan_out x $x y $y]
    }
    lappend removed_registers $name
    odb::dbInst_destroy $inst
}

source $::env(ECO_PLAN)
puts "eco: plan gives [llength $new_insts] cells, [llength $new_registers] of them registers, and removes [llength $removed_registers] registers"

# Sweep the logic that drives nothing
# Antenna diodes on a dead net go with it.
proc is_loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { return 1 }
    }
    return 0
}

set swept 0
set swept_names {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        if {[string match *.u_cell [$inst getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_loaded $net]} { set used 1 }
        }
        if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        lappend swept_names [$inst getName]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr swept
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                lappend swept_names [$diode getName]
                $diode setDoNotTouch 0
                odb::dbInst_destroy $diode
                incr swept
            }
            odb::dbNet_destroy $net
        }
    }
}
# The sweep must remove what the plan foresaw, and no new cell
set unplanned {}
foreach name $swept_names {
    if {$name ni $planned_sweep} { lappend unplanned $name }
}
set missed {}
foreach name $planned_sweep {
    if {$name ni $swept_names} { lappend missed $name }
}
if {[llength $unplanned] || [llength $missed]} {
    error "eco: the sweep differs from the plan: removed [llength $unplanned] cells it did not list ([lrange $unplanned 0 9]), kept [llength $missed] it listed ([lrange $missed 0 9])"
}
puts "eco: swept $swept cells that drove nothing, as planned"

# Place the new cells among the held ones
# The fillers are noted and taken out, so that the placer sees the free
# sites, and every start cell is locked where it stands.
set fillers [take_fillers $block]
foreach inst $new_insts { dict set ::eco_movable $inst 1 }
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "NONE"} { $inst setPlacementStatus NONE }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_movable $inst]} { $inst setPlacementStatus LOCKED }
}
global_placement -incremental -density $eco_place_density
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Clock the new registers
# A register goes on the nearest leaf net of its clock with room under the
# fanout limit. The rest get a leaf of their own, behind as many new buffers
# as the nearest leaf has from the root, hung on the nearest net of the tree
# with room, so that their clock arrives with their neighbours'.
proc tree_nets {root} {
    set nets {}
    set queue [list $root 0]
    while {[llength $queue]} {
        lassign $queue net depth
        set queue [lrange $queue 2 end]
        set sinks 0
        set plain 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet] [expr {$depth + 1}]
            } elseif {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] && [$inst findITerm Q] ne "NULL"} {
                incr sinks
            } else {
                set plain 0
            }
        }
        lappend nets [list $net $depth $sinks $plain]
    }
    return $nets
}

proc net_center {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        return [list $x $y]
    }
    return {0 0}
}

proc has_room {net} {
    return [expr {[llength [$net getITerms]] - 1 < $::clock_leaf_fanout}]
}

# nearest net of the list, by its driver, that passes the test
proc nearest_net {nets x y test} {
    set best ""
    set best_distance 1e30
    foreach item $nets {
        lassign $item net depth sinks
        if {![{*}$test $item]} continue
        lassign [net_center $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Nets that clock a macro, a partition or a clock gate are left alone,
# since a macro's hold time follows the slew at its clock pin.
proc is_open_leaf {item} {
    lassign $item net depth sinks plain
    return [expr {$sinks > 0 && $plain && [has_room $net]}]
}

proc is_leaf {item} {
    return [expr {[lindex $item 2] > 0}]
}

set tree_cache {}
set clock_buffers 0
set new_leaves 0
set direct 0
foreach inst $new_registers {
    set root [tree_root [dict get $register_roots [$inst getName]]]
    if {![dict exists $tree_cache $root]} { dict set tree_cache $root [tree_nets $root] }
    set nets [dict get $tree_cache $root]
    lassign [$inst getLocation] x y
    lassign [nearest_net $nets $x $y is_open_leaf] best distance
    if {$best ne "" && $distance <= $clock_leaf_reach * $dbu} {
        [$inst findITerm CLK] connect [lindex $best 0]
        incr direct
        continue
    }

    # depth of the nearest leaf, and the nearest shallower net with room
    lassign [nearest_net $nets $x $y is_leaf] leaf distance
    set leaf_depth [lindex $leaf 1]
    set sibling [[[lindex $leaf 0] getFirstOutput] getInst]
    set master [expr {[is_tree_buffer $sibling] ? [$sibling getMaster] : [$db findMaster [lindex $cts_buffers 0]]}]
    set host ""
    for {set depth [expr {$leaf_depth - 1}]} {$depth >= 0 && $host eq ""} {incr depth -1} {
        lassign [nearest_net $nets $x $y [list apply {{depth item} {
            expr {[lindex $item 1] == $depth && [lindex $item 3] && [has_room [lindex $item 0]]}
        }} $depth]] host distance
    }
    if {$host eq ""} { error "eco: no net of the tree of [$root getName] above depth $leaf_depth has room for another buffer ([llength $nets] nets, nearest leaf [lindex $leaf 0])" }

    # a chain of buffers down to the leaf's depth
    set net [lindex $host 0]
    for {set depth [lindex $host 1]} {$depth < $leaf_depth} {incr depth} {
        set buffer [odb::dbInst_create $block $master "eco_clock_buffer_$clock_buffers"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "eco_clock_net_$clock_buffers"]
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        lappend new_nets $net
        lappend nets [list $net [expr {$depth + 1}] 0 1]
        incr clock_buffers
    }
    [$inst findITerm CLK] connect $net
    lset nets end 2 1
    dict set tree_cache $root $nets
    incr new_leaves
}
puts "eco: $direct new registers on existing leaves, $new_leaves new leaves behind $clock_buffers new buffers"

# Insert the lockup latches where chains leave u_quad3
# The partition's last chain flops run on its own tree, which the top's pclk
# and clk_ro flops that follow see only through its skew. A latch open in the
# low phase of the launching clock keeps their shift hold clear of it. Its
# clock comes from the nearest leaf of the top's clk_core tree, whose edge
# reaches the top's flops when the partition's inner tree brings the same
# edge to its own flops, about 2.4 ns after the partition's clock pin. The
# latch stands by that leaf's buffer, so the long wire is the scan data's.
set quad [find_inst $lockup_quad]
set lockup_root [tree_root [[[find_inst $lockup_clock_cell] findITerm $lockup_clock_pin] getNet]]
if {![dict exists $tree_cache $lockup_root]} { dict set tree_cache $lockup_root [tree_nets $lockup_root] }
set high_net [$block findNet scan_lockup_high]
foreach id $lockup_chains {
    set pin [$quad findITerm "${scan_port_out}\[$id\]"]
    lassign [$pin getAvgXY] found x y
    lassign [nearest_net [dict get $tree_cache $lockup_root] $x $y is_open_leaf] leaf distance
    if {$leaf eq ""} { error "eco: no leaf of [$lockup_root getName] has room for the lockup latch of chain $id" }
    set latch_clock [lindex $leaf 0]
    set chain_net [$pin getNet]
    $pin disconnect
    set latch_in [odb::dbNet_create $block "scan_lockup_quad_in_$id"]
    $pin connect $latch_in
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_quad_$id"]
    [$latch findITerm D] connect $latch_in
    [$latch findITerm GATE_N] connect $latch_clock
    [$latch findITerm RESET_B] connect $high_net
    [$latch findITerm Q] connect $chain_net
    lassign [net_center $latch_clock] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lappend new_insts $latch
    dict set ::eco_movable $latch 1
    puts "eco: lockup latch on chain $id, clocked by [$latch_clock getName], [format %.0f [expr {$distance / double($dbu)}]] um away"
}

# Legalize the new cells with every other cell held
# The fillers go back under their names, but for those that a new cell now
# covers, so that the start's cells stay as they were.
foreach inst $new_insts { dict set ::eco_movable $inst 1 }
legalize_new $block $eco_displacement
keep_fillers $block $fillers $new_insts
check_placement -verbose

# Take the removed registers' places in the chains first, then join the
# rest behind the nearest chain flop of their clock
proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc join_chain {scan_in sinks members} {
    foreach inst $members {
        [$inst findITerm SCD] connect $scan_in
        set scan_in [[$inst findITerm Q] getNet]
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $scan_in
    }
}

set waiting $new_registers
set taken 0
foreach slot $slots {
    dict with slot {}
    set sinks [scan_sinks $scan_out]
    set match ""
    foreach inst $waiting {
        if {[tree_root [[$inst findITerm CLK] getNet]] ne $root} continue
        if {$match eq "" || [distance $inst $x $y] < [distance $match $x $y]} { set match $inst }
    }
    if {$match eq ""} {
        # no new register of this clock: the chain closes over the gap
        join_chain $scan_in $sinks {}
        continue
    }
    join_chain $scan_in $sinks [list $match]
    set waiting [lsearch -all -inline -not -exact $waiting $match]
    incr taken
}

set joined 0
while {[llength $waiting]} {
    set first [lindex $waiting 0]
    set root [tree_root [[$first findITerm CLK] getNet]]
    set group {}
    foreach inst $waiting {
        if {[tree_root [[$inst findITerm CLK] getNet]] eq $root} { lappend group $inst }
    }
    set rest {}
    foreach inst $waiting {
        if {$inst ni $group} { lappend rest $inst }
    }
    set waiting $rest

    # order the group by a walk to the nearest next register
    lassign [$first getLocation] x y
    set order {}
    while {[llength $group]} {
        set next [lindex $group 0]
        foreach inst $group {
            if {[distance $inst $x $y] < [distance $next $x $y]} { set next $inst }
        }
        lappend order $next
        set group [lsearch -all -inline -not -exact $group $next]
        lassign [$next getLocation] x y
    }

    # behind the nearest chain flop of the same clock
    lassign [[lindex $order 0] getLocation] x y
    set host ""
    foreach iterm [$block getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD" || [$iterm getNet] eq "NULL"} continue
        set inst [$iterm getInst]
        if {$inst in $order || [tree_root [[$inst findITerm CLK] getNet]] ne $root} continue
        if {$host eq "" || [distance $inst $x $y] < [distance $host $x $y]} { set host $inst }
    }
    if {$host eq ""} { error "eco: no chain flop on [$root getName]" }
    set host_net [[$host findITerm Q] getNet]
    join_chain $host_net [scan_sinks $host_net] $order
    incr joined [llength $order]
}
puts "eco: $taken new registers in removed registers' places, $joined behind chain flops"

# Drop the nets that the patch left with no pin
set empty 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr empty
}
puts "eco: $empty nets left with no pin dropped"

# Route the nets whose pins changed or moved
global_connect
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed [reroute_changed $block $before $::env(STAGE_DIR)/1_patch.nets]
global_route -end_incremental
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
route_detail 1_patch $changed

# List the new cells for the repairs
set handle [open $::env(STAGE_DIR)/1_patch.cells w]
foreach inst $new_insts { puts $handle [$inst getName] }
close $handle

save_stage 1_patch
