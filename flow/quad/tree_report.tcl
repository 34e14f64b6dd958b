# Clock tree report of a stage

source $::env(FLOW_COMMON)/platform.tcl

# Read the stage, with wires from placement before global route
set stage $::env(TREE_STAGE)
puts "-- reading $stage"
load_stage $stage 1
if {[scan $stage %d] < 9} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count a cell this close to its driver as a padding stage
set close_um 40.0

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return ""
}

proc net_wire {net} {
    set box [$net getTermBBox]
    expr {double([$box dx] + [$box dy]) / $::dbu}
}

# Walk the tree below a net
proc walk {net level gated driver_x driver_y padding} {
    global cells sinks close_um dbu paths
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set out [output_net $inst]
        lassign [$inst getLocation] x y
        set close [expr {(abs($x - $driver_x) + abs($y - $driver_y)) < $close_um * $dbu}]
        if {$out ne "" && [regexp {_(buf|inv)_} $master]} {
            lappend cells($level) [list buffer $master [net_wire $out] $close]
            walk $out [expr {$level + 1}] $gated $x $y [expr {$padding + $close}]
        } elseif {$out ne "" && [string match *lgcp* $master]} {
            lappend cells($level) [list gate $master [net_wire $out] $close]
            walk $out [expr {$level + 1}] 1 $x $y [expr {$padding + $close}]
        } else {
            set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
            set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
            set kind [expr {[string match RM_* $master] ? "SRAMs" : ($gated ? "gated flops" : "ungated flops")}]
            lappend sinks($kind) $arrival
            lappend paths $padding
            lappend cells($level) [list sink $master 0 0]
        }
    }
}

# Write a table for each clock
set out [open [stage_report $stage.tree.rpt] w]
foreach clock {clk_core clk_tdc} {
    puts "-- walking $clock"
    array unset cells
    array unset sinks
    set paths {}
    set root [$block findNet $clock]
    if {$root eq "NULL"} { error "no net $clock in $stage" }
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    walk $root 0 0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] 0

    puts $out "$clock from its pin, $stage"
    puts $out [format "%5s  %7s  %5s  %5s  %8s  %5s  %s" level buffers gates sinks hpwl_um close "buffer cells"]
    foreach level [lsort -integer [array names cells]] {
        set buffers 0
        set gates 0
        set count 0
        set wire 0.0
        set close 0
        array unset masters
        foreach cell $cells($level) {
            lassign $cell kind master length near
            switch $kind {
                buffer { incr buffers; incr masters([string map {sg13g2_ {}} $master]) }
                gate { incr gates }
                sink { incr count }
            }
            set wire [expr {$wire + $length}]
            incr close $near
        }
        set mix {}
        foreach master [lsort [array names masters]] { lappend mix "$master $masters($master)" }
        puts $out [format "%5d  %7d  %5d  %5d  %8.0f  %5d  %s" $level $buffers $gates $count $wire $close [join $mix ", "]]
    }
    foreach kind [lsort [array names sinks]] {
        set times [lsort -real [lsearch -all -inline -not $sinks($kind) {}]]
        if {![llength $times]} { error "$clock: no arrival at the $kind" }
        puts $out [format "%-14s %5d pins, latest rising arrival at the slow corner %.3f to %.3f ns" \
            $kind [llength $sinks($kind)] [lindex $times 0] [lindex $times end]]
    }
    set paths [lsort -integer $paths]
    puts $out [format "close cells on a sink's path: %d to %d, median %d" \
        [lindex $paths 0] [lindex $paths end] [lindex $paths [expr {[llength $paths] / 2}]]]
    puts $out ""
}
close $out
puts "-- wrote [stage_report $stage.tree.rpt]"
