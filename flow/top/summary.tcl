# Placed summary of the top

proc top_own_area {block} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]

    # less the partitions
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::quad_master} continue
        set box [$inst getBBox]
        set area [expr {$area - double([$box dx]) * [$box dy]}]
    }

    # less the notch and the channels, the hard blockages that hold no SRAM
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set around_sram 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set inner [$inst getBBox]
            if {[$box xMin] <= [$inner xMin] && [$box xMax] >= [$inner xMax]
                && [$box yMin] <= [$inner yMin] && [$box yMax] >= [$inner yMax]} { set around_sram 1 }
        }
        if {$around_sram || [$blockage isSoft]} continue
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    return [expr {$area / $dbu / $dbu}]
}

proc clock_slack {clock side corner} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack -corner $corner]
    if {![llength $paths]} { return "none" }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc clock_tns {clock corner} {
    set total 0.0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner $corner] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return [format %.3f $total]
}

# Worst hold slack into the depth SRAMs' data, mask and address pins
proc sram_hold_slack {corner} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"]
    set pins [lsearch -all -inline -regexp [lmap pin $pins {get_full_name $pin}] {/[AB]_(DIN|BM|ADDR)\[}]
    set paths [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 1 -sort_by_slack -corner $corner]
    if {![llength $paths]} { return "none" }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc write_top_summary {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set sram_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] eq $::quad_master} continue
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match {sg13g2_buf_*} [$master getName]]} { incr buffers }
    }
    set own_area [top_own_area $block]

    set report [stage_report $name.summary]
    set out [open $report w]
    foreach clock {clk_core clk_tdc clk_ro pclk} {
        puts $out "setup_slack_${clock}_ns [clock_slack $clock max slow]"
        puts $out "setup_tns_${clock}_ns [clock_tns $clock slow]"
        puts $out "hold_slack_${clock}_ns [clock_slack $clock min fast]"
    }
    puts $out "sram_hold_slack_ns [sram_hold_slack fast]"
    puts $out "cells $cells"
    puts $out "buffers $buffers"
    puts $out "cell_area_um2 [format %.0f $cell_area]"
    puts $out "sram_area_um2 [format %.0f $sram_area]"
    puts $out "own_area_um2 [format %.0f $own_area]"
    puts $out "utilization_pct [format %.1f [expr {100 * ($cell_area + $sram_area) / $own_area}]]"
    close $out
    puts "summary of $name:"
    puts [exec cat $report]
}

# Latest clock arrival at a pin, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set latest ""
    foreach {match early late} [regexp -all -inline "\\($clock \\^\\) r (\\S+):(\\S+)" $text] {
        set latest $late
    }
    return $latest
}

# Clock arrivals by kind of sink, with the partitions' inner latency
proc write_clock_report {name} {
    set report [stage_report $name.clocks]
    set out [open $report w]
    foreach corner {slow fast} {
        foreach clock {clk_core clk_tdc clk_ro pclk} {
            set arrivals {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set master [get_property [$pin instance] ref_name]
                set kind flops
                if {[string match RM_* $master]} { set kind srams }
                if {$master eq $::quad_master} { set kind partition_pins }
                set time [clock_arrival $pin $clock $corner]
                if {[string is double -strict $time]} { dict lappend arrivals $kind $time }
            }
            dict for {kind times} $arrivals {
                set times [lsort -real $times]
                puts $out [format "%s %-8s %-15s %5d  min %6.3f  max %6.3f  spread %6.3f" $corner $clock $kind \
                    [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
            }
        }
        foreach clock {clk_core clk_tdc} {
            with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 3 }
            regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late
            puts $out [format "%s %-8s with the partitions' inner latency: latest %s" $corner $clock $late]
        }
    }
    close $out
    puts "clocks of $name:"
    puts [exec cat $report]
}
