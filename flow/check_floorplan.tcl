# Floorplan and scan check of dpe_quad

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl

set passed 0
set failed 0
proc verdict {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

read_views
read_db $::env(STAGE_DIR)/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# Start utilization
# The bound is the physical checks' 3 points. The core is the
# specification's outline, so the figure follows the synthesized area, which
# the timestamp FIFO's gates cut by about 1,800 cells.
set floorplan_report [stage_report 2_floorplan.area]
set handle [open $floorplan_report]
set figures [read $handle]
close $handle
set start_utilization [expr {[dict get $figures synth_area_um2] / [dict get $figures core_area_um2]}]
verdict "start utilization is within 3 points of 52%" [expr {abs($start_utilization - 0.52) <= 0.03}] \
    [format "synthesized area over the core of the specification's outline %.3f" $start_utilization]

# SRAMs by master
set state_srams {}
set offset_srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $state_master} { lappend state_srams $inst }
    if {$name eq $offset_master} { lappend offset_srams $inst }
}
verdict "two state SRAMs and one offset SRAM" \
    [expr {[llength $state_srams] == 2 && [llength $offset_srams] == 1}] \
    "[llength $state_srams] and [llength $offset_srams]"

# State SRAMs stacked on the west edge, lower one mirrored, pins facing the channel
if {[llength $state_srams] == 2} {
    set state_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $state_srams]
    lassign $state_srams lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    verdict "state SRAMs on the west edge of the core, one above the other" \
        [expr {[$lower_box xMin] == [$core xMin] && [$upper_box xMin] == [$core xMin] && [$upper_box yMin] > [$lower_box yMax]}] \
        "lower at [um [$lower_box xMin]] [um [$lower_box yMin]], upper at [um [$upper_box xMin]] [um [$upper_box yMin]]"
    verdict "lower state SRAM is MX and upper is R0" \
        [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
        "[$lower getOrient] and [$upper getOrient]"
    set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    verdict "shared channel holds both halos" [expr {$channel >= 2 * $halo_y + 20.0}] "channel $channel um"
}

# Offset SRAM at a pin edge
if {[llength $offset_srams] == 1} {
    set box [[lindex $offset_srams 0] getBBox]
    set to_east [um [expr {[$core xMax] - [$box xMax]}]]
    set to_north [um [expr {[$core yMax] - [$box yMax]}]]
    verdict "offset SRAM lies at the north or east edge" [expr {min($to_east, $to_north) < $halo_x}] \
        "$to_east um from the east edge, $to_north um from the north edge"
}

# Keep-outs: no row and no cell within the halo of a macro
verdict "halos are set" [expr {$halo_x > 0 && $halo_y > 0}] "$halo_x x $halo_y um"
set intruders {}
foreach inst [concat $state_srams $offset_srams] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - int($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - int($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + int($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + int($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            lappend intruders "row [$row getName] near [$inst getName]"
        }
    }
}
verdict "no row within a macro halo" [expr {![llength $intruders]}] [lrange $intruders 0 4]

# Pin sides
set north_wrong {}
set east_wrong {}
set east_limit [expr {[$die yMin] + $east_pin_span * [$die dy]}]
set north_names [lmap port [get_ports $north_pins] { get_full_name $port }]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {$name in $north_names} {
        if {[$box yMax] != [$die yMax]} { lappend north_wrong $name }
    } elseif {[$box xMax] != [$die xMax] || [$box yMax] > $east_limit} {
        lappend east_wrong $name
    }
}
verdict "timestamp pins on the north edge" [expr {![llength $north_wrong]}] [lrange $north_wrong 0 9]
verdict "other signal pins at the south end of the east edge" [expr {![llength $east_wrong]}] [lrange $east_wrong 0 9]

# Supply pins and routing layers
set supply_layers {}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins on $supply_pin_layer" [expr {$supply_layers eq [list $supply_pin_layer]}] $supply_layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "routing from Metal1 to TopMetal1" \
    [expr {$min_route_layer eq "Metal1" && $max_route_layer eq "TopMetal1" && $lowest eq "Metal1" && $highest eq "TopMetal1"}] \
    "settings $min_route_layer to $max_route_layer, database $lowest to $highest"

# Scan chains: follow each from its input port through buffers to its output port
proc next_flops {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
for {set id 0} {$id < $scan_chains} {incr id} {
    set start [[$block findBTerm "${scan_port_in}\[$id\]"] getNet]
    set length 0
    set problem ""
    set last ""
    set net $start
    while {1} {
        if {$last ne "" && [reaches_port $net "${scan_port_out}\[$id\]"]} break
        set next [next_flops $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] scan inputs after [expr {$last eq "" ? "the input port" : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        if {[dict get $scan_flops [$last getName]]} { set problem "[$last getName] is on two chains"; break }
        dict set scan_flops [$last getName] 1
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} { set problem "[$last getName] has no Q net"; break }
    }
    verdict "scan chain $id runs from ${scan_port_in}\[$id\] to ${scan_port_out}\[$id\]" \
        [expr {$problem eq "" && $length > 0}] $problem
    if {$last ne ""} {
        verdict "scan chain $id ends on no synchronizer first stage" \
            [expr {![string match {*.stage1*} [$last getName]]}] [$last getName]
    }
}
set loose {}
dict for {name used} $scan_flops { if {!$used} { lappend loose $name } }
verdict "every scan flop is on a chain" [expr {![llength $loose]}] "[llength $loose] loose, such as [lrange $loose 0 2]"

# Every scan enable pin driven from scan_en
set enable_net [[$block findBTerm $scan_enable] getNet]
set reached {}
set queue [list $enable_net]
while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} { dict set reached [$inst getName] 1; continue }
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
set flops_reached 0
set gates {}
foreach name [dict keys $reached] {
    if {[dict exists $scan_flops $name]} { incr flops_reached }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
set gates_reached [llength [lmap name $gates { expr {[dict exists $reached $name] ? 1 : [continue]} }]]
verdict "every scan flop takes scan_en" [expr {$flops_reached == [dict size $scan_flops]}] \
    "$flops_reached of [dict size $scan_flops]"
verdict "every clock gate takes scan_en on its test enable" [expr {$gates_reached == [llength $gates]}] \
    "$gates_reached of [llength $gates]"

# Spare clusters by master, their ties, places and domains
source $::env(FLOW_COMMON)/check_spares.tcl

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
