# Timing and area summary

proc worst_slack_of {clock side} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack -corner [expr {$side eq "max" ? "slow" : "fast"}]]
    if {![llength $paths]} { return "none" }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc write_summary {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set report [stage_report $name.summary]
    set out [open $report w]
    foreach clock {clk_core clk_tdc} {
        puts $out "setup_slack_${clock}_ns [worst_slack_of $clock max]"
        puts $out "hold_slack_${clock}_ns [worst_slack_of $clock min]"
    }
    puts $out "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $out "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $out "cells $cells"
    puts $out "cell_area_um2 [format %.0f $cell_area]"
    puts $out "macro_area_um2 [format %.0f $macro_area]"
    puts $out "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
    close $out
    puts "summary of $name:"
    puts [exec cat $report]
}
