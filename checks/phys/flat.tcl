# Flat reading of both levels at one corner

source [file dirname [info script]]/common.tcl

set task $::env(PHYS_TASK)
set mode $::env(PHYS_MODE)
set corner $::env(PHYS_CORNER)
set quad_dir $::env(PHYS_QUAD)
set top_dir $::env(PHYS_TOP)
set quad_netlist $quad_dir/final.v
# Each level's extraction scaled to the corner as the sign-off scales it
# (12% more capacitance at the slow corner, 12% less at the fast one)
set quad_spef [expr {[info exists ::env(PHYS_QUAD_SPEF)] ? $::env(PHYS_QUAD_SPEF) : "$quad_dir/12_fill_$corner.spef"}]
set top_netlist $top_dir/final.v
set top_spef [expr {[info exists ::env(PHYS_TOP_SPEF)] ? $::env(PHYS_TOP_SPEF) : "$top_dir/12_final_$corner.spef"}]
set quads {u_quad0 u_quad1 u_quad2 u_quad3}

# Limits in ns
set insertion_limits {clk_core 5.1 clk_tdc 4.6 clk_ro 3.5}
set skew_limit 0.6

# Library views of the corner
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

require_file $quad_netlist "$task $mode $corner"
require_file $quad_spef "$task $mode $corner"
set flat [expr {[file readable $top_netlist] && [file readable $top_spef]}]
puts "-- $task, mode $mode, corner $corner, [expr {$flat ? "flat" : "partition alone"}]"
puts "-- dpe_quad: $quad_netlist ([stamp $quad_netlist]), $quad_spef ([stamp $quad_spef])"
if {$flat} {
    puts "-- dpe_top: $top_netlist ([stamp $top_netlist]), $top_spef ([stamp $top_spef])"

    # warn when a level is being rebuilt under the files read here
    foreach {dir netlist} [list $top_dir $top_netlist $quad_dir $quad_netlist] {
        foreach stage [glob -nocomplain $dir/*_*.odb] {
            if {[file mtime $stage] > [file mtime $netlist] + 60} {
                note "[file tail $stage] is newer than $netlist, so that level is being rebuilt"
                break
            }
        }
    }
    if {[file mtime $quad_netlist] > [file mtime $top_netlist]} {
        note "$quad_netlist is newer than $top_netlist, whose placement may follow an older partition"
    }
}

# Read the cells and SRAMs of this corner alone
source flow/common/platform.tcl
lassign [dict get $corner_files $corner] cells_corner sram_corner
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
read_liberty [view lib sg13g2_stdcell_$cells_corner.lib]
foreach master $srams {
    read_lef [view lef $master.lef]
    read_liberty [view lib ${master}_$sram_corner.lib]
}

# Link the top over the partition's own netlist
read_verilog $quad_netlist
if {$flat} {
    read_verilog $top_netlist
    link_design -hier dpe_top
    set design dpe_top
} else {
    link_design dpe_quad
    set design dpe_quad
}

proc read_parasitics {} {
    global flat quads quad_spef top_spef
    if {$flat} {
        foreach quad $quads { read_spef -path $quad $quad_spef }
        read_spef $top_spef
    } else {
        read_spef $quad_spef
    }
}

# Read parasitics, the constraints on the built trees, then the parasitics
# again, because a load set by the SDC is timed wrongly until they are
# read once more.
puts "-- reading parasitics"
read_parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set sdc constraints/${design}_$mode.sdc
puts "-- reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
apply_edit $mode

# Check that every driver of a loaded net has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set constant {}
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue

    # a tie cell's net carries a constant, whose wire does not count
    if {[string match */* $name] && [string match sg13g2_tie* [get_property [$pin instance] ref_name]]} {
        lappend constant $name
        continue
    }
    lappend bare $name
}
if {[llength $constant]} { note "tie cell net(s) without parasitics, not timed: [lrange $constant 0 3]" }
verdict "parasitics $mode $corner" [expr {[llength $bare] == 0}] \
    [format "%d loaded net(s) without parasitics%s" [llength $bare] [expr {[llength $bare] ? ", such as [lrange $bare 0 3]" : ""}]]

proc level_of {name} {
    if {[regexp {^(u_quad[0-3])/} $name -> quad]} { return $quad }
    return [expr {$::flat ? "top" : "dpe_quad"}]
}

# Judge an item of the flat reading; the partition alone is only reported
proc judge {name ok detail} {
    if {$::flat} {
        verdict $name $ok $detail
    } else {
        figure [string map {" " _} $name] "$detail (partition alone, not judged)"
    }
}

# Latest arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set latest ""
    foreach {match early late} [regexp -all -inline "\\($clock \\^\\) r (\\S+):(\\S+)" $text] {
        if {[string is double -strict $late] && ($latest eq "" || $late > $latest)} { set latest $late }
    }
    return $latest
}

proc stats {times} {
    set times [lsort -real $times]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    list [llength $times] [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}]
}

proc describe {values} {
    lassign $values count low high mean
    format "%5d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" $count $low $high $mean [expr {$high - $low}]
}

# Insertion delay and skew of each clock
proc measure_clocks {} {
    global insertion_limits skew_limit corner flat srams
    foreach {clock limit} $insertion_limits {
        if {![llength [get_clocks -quiet $clock]]} continue
        puts "-- measuring $clock"
        array unset times
        set missing {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [$pin instance]

            # skip clock gates, which start a branch rather than end one
            set gate 0
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} { set gate 1 }
            }
            if {$gate} continue

            # the other port of a two-clock SRAM is no sink of this clock
            set kind [expr {[get_property $cell ref_name] in $srams ? "srams" : "flops"}]
            set time [rise_arrival $pin $clock]
            if {$time eq ""} {
                if {$kind eq "flops"} { lappend missing [get_full_name $pin] }
                continue
            }
            lappend times([level_of [get_full_name $cell]],$kind) $time
            lappend times(all,$kind) $time
            lappend times(all,any) $time
        }
        if {![info exists times(all,any)]} {
            verdict "$clock $corner" 0 "no register clock pin found"
            continue
        }
        if {[llength $missing]} {
            note "$clock $corner: [llength $missing] clock pin(s) without a rising arrival, such as [lrange $missing 0 3]"
        }

        foreach key [lsort [array names times]] {
            lassign [split $key ,] level kind
            if {$level eq "all"} continue
            figure "${clock}_${corner}_${level}_$kind" [describe [stats $times($key)]]
        }

        lassign [stats $times(all,any)] count low high
        judge "$clock $corner insertion delay" [expr {$high <= $limit}] \
            [format "%.3f ns at most, limit %.1f ns, over %d flop and SRAM clock pins" $high $limit $count]

        if {![info exists times(all,flops)]} {
            verdict "$clock $corner skew" 0 "no flop clock pin found"
            continue
        }
        lassign [stats $times(all,flops)] count low high
        judge "$clock $corner skew" [expr {$high - $low <= $skew_limit}] \
            [format "%.3f ns over %d flop clock pins of every level (%.3f to %.3f), limit %.1f ns" \
                [expr {$high - $low}] $count $low $high $skew_limit]

        if {[info exists times(all,srams)]} {
            lassign [stats $times(all,any)] count low high
            figure "${clock}_${corner}_skew_with_srams" [format "%.3f ns" [expr {$high - $low}]]
        }
    }
}

proc slack_ns {value} {
    format %.3f [sta::time_sta_ui $value]
}

# Worst path through a set of boundary pins
proc boundary_path {pins side} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    list [slack_ns [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Setup and hold of the whole design and of the paths across partition edges
proc measure_timing {} {
    global corner mode quads flat
    set report $::env(PHYS_RECORD).paths
    file delete $report
    foreach side {max min} check {setup hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        judge "$check $mode $corner" [expr {$worst >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
        report_checks -path_delay $side -group_path_count 3 -digits 3 -format end >> $report
    }
    if {!$flat} return

    foreach quad $quads {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $quad/*] {
            set name [lindex [split [get_full_name $pin] /] end]
            if {$name in {clk_core clk_tdc}} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        foreach side {max min} check {setup hold} {
            foreach direction {into out_of} pins [list $inputs $outputs] {
                set found [boundary_path $pins $side]
                if {$found eq ""} {
                    figure "${check}_${mode}_${corner}_${direction}_$quad" "no constrained path"
                    continue
                }
                lassign $found slack from to
                verdict "$check $mode $corner $direction $quad" [expr {$slack >= 0}] "worst slack $slack ns, $from to $to"
                with_output_to_variable text {
                    report_checks -through $pins -path_delay $side -group_path_count 1 -digits 3
                }
                set handle [open $report a]
                puts $handle "\n# $check, worst path $direction $quad\n$text"
                close $handle
            }
        }
    }
}

# Worst setup path into each set of endpoints named in PHYS_PATHS (pin
# patterns, one set for each word), with its clock paths expanded, so that
# the partition alone and the flat reading can be read side by side
proc report_paths {} {
    global corner mode
    if {![info exists ::env(PHYS_PATHS)] || $::env(PHYS_PATHS) eq ""} {
        verdict "paths $mode $corner" 0 "cannot run, PHYS_PATHS names no endpoint"
        return
    }
    set report $::env(PHYS_RECORD).paths
    file delete $report
    foreach pattern $::env(PHYS_PATHS) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            verdict "paths $pattern" 0 "no pin matches $pattern"
            continue
        }
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            verdict "paths $pattern" 0 "no constrained path ends at $pattern"
            continue
        }
        set path [lindex $paths 0]
        figure "worst_setup_[string map {" " _ / . * x} $pattern]" \
            "[slack_ns [$path slack]] ns, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        with_output_to_variable text {
            report_checks -to $pins -path_delay max -group_path_count 1 -format full_clock_expanded \
                -fields {slew cap fanout input_pins} -digits 3
        }
        set handle [open $report a]
        puts $handle "\n# worst setup path into $pattern\n$text"
        close $handle
    }
}

# Rising arrivals of a clock at each set of clock pins named in
# PHYS_ARRIVALS (words of clock=pattern), as a reading of where sinks lie
proc report_arrivals {} {
    global corner mode
    if {![info exists ::env(PHYS_ARRIVALS)] || $::env(PHYS_ARRIVALS) eq ""} {
        verdict "arrivals $mode $corner" 0 "cannot run, PHYS_ARRIVALS names no pin set"
        return
    }
    foreach word $::env(PHYS_ARRIVALS) {
        lassign [split $word =] clock pattern
        set pins [get_pins -quiet $pattern]
        if {![llength [get_clocks -quiet $clock]] || ![llength $pins]} {
            verdict "arrivals $word" 0 "no clock $clock or no pin matches $pattern"
            continue
        }
        set times {}
        foreach pin $pins {
            set time [rise_arrival $pin $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {[llength $times] != [llength $pins]} {
            verdict "arrivals $word" 0 "[expr {[llength $pins] - [llength $times]}] of [llength $pins] pins without a rising arrival of $clock"
            continue
        }
        figure "arrival_${corner}_[string map {" " _ / . * x = _} $word]" [describe [stats $times]]
    }
}

# Arrivals of both edges of a clock's rising edge pulse at a pin, as
# {rise_early rise_late fall_early fall_late}
proc edge_arrivals {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set rise [regexp -inline "\\($clock \\^\\) r (\\S+):(\\S+)" $text]
    set fall [regexp -inline "\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $text]
    if {[llength $rise] != 3 || [llength $fall] != 3} { return "" }
    set times [concat [lrange $rise 1 2] [lrange $fall 1 2]]
    foreach time $times { if {![string is double -strict $time]} { return "" } }
    return $times
}

# High and low pulse widths of clk_core at every clock pin, behind a clock
# gate or not, at the SDC's 50% duty, and paths that a falling edge of the
# clock launches or captures (a reading, for the duty cycle that the block
# needs)
proc report_pulses {} {
    global corner mode
    set clock clk_core
    set period [get_property [get_clocks $clock] period]
    set gate_outputs {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_*"] {
        lappend gate_outputs [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    }
    puts "-- [llength $gate_outputs] clock gates"
    set pins [concat [all_registers -clock $clock -clock_pins] [get_pins -quiet $gate_outputs]]

    # mark the clock pins behind a gate, through the buffers of its tree
    array set gated {}
    set front [get_pins -quiet $gate_outputs]
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            set gated([get_full_name $pin]) 1
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [$load instance]
                set gated([get_full_name $load]) 1
                if {[string match {sg13g2_buf*} [get_property $cell ref_name]] || [string match {sg13g2_inv*} [get_property $cell ref_name]]} {
                    lappend next [get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front $next
    }

    set narrow_high ""
    set narrow_gated ""
    set narrow_low ""
    set missing {}
    foreach pin $pins {
        set times [edge_arrivals $pin $clock]
        if {$times eq ""} {
            # gates of the other clocks, and the other port of a two-clock
            # SRAM, are no sinks of this clock
            set name [get_full_name $pin]
            if {$name ni $gate_outputs && [get_property [$pin instance] ref_name] ni $::srams} { lappend missing $name }
            continue
        }
        lassign $times rise_early rise_late fall_early fall_late
        set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
        set low [expr {$period - max($fall_late - $rise_late, $fall_early - $rise_early)}]
        if {$narrow_high eq "" || $high < [lindex $narrow_high 0]} { set narrow_high [list $high [get_full_name $pin]] }
        if {[info exists gated([get_full_name $pin])] && ($narrow_gated eq "" || $high < [lindex $narrow_gated 0])} {
            set narrow_gated [list $high [get_full_name $pin]]
        }
        if {$narrow_low eq "" || $low < [lindex $narrow_low 0]} { set narrow_low [list $low [get_full_name $pin]] }
    }
    if {$narrow_high eq "" || [llength $missing]} {
        verdict "pulses $mode $corner" 0 "[llength $missing] of [llength $pins] clock pins without both edges of $clock, such as [lrange $missing 0 5]"
        return
    }
    puts "-- [array size gated] pins behind a clock gate"
    foreach kind {high gated_high low} record [list $narrow_high $narrow_gated $narrow_low] {
        lassign $record width pin
        figure "${clock}_${corner}_narrowest_${kind}_pulse" \
            [format "%.3f ns (%.1f%% of %.4f ns) at %s, over %d pins" $width [expr {100.0 * $width / $period}] $period $pin [llength $pins]]
    }
    with_output_to_variable text { report_check_types -min_pulse_width }
    regexp {\n(\S+ \((high|low)\))\s+(\S+)\s+(\S+)\s+(\S+)} $text -> pin kind required actual slack
    if {![info exists slack]} {
        verdict "pulses $mode $corner" 0 "no minimum pulse width check found"
        return
    }
    figure "${clock}_${corner}_worst_pulse_width_check" "$pin, required $required ns, actual $actual ns, slack $slack ns"
    foreach edge {fall_from fall_to} {
        set paths [find_timing_paths -$edge [get_clocks $clock] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? ", worst [slack_ns [[lindex $paths 0] slack]] ns from [get_full_name [get_property [lindex $paths 0] startpoint]] to [get_full_name [get_property [lindex $paths 0] endpoint]]" : ""}]
        figure "${clock}_${corner}_paths_$edge" "[llength $paths] constrained setup path(s) with a falling $clock edge at the [expr {$edge eq "fall_from" ? "launch" : "capture"}]$worst"
    }
}

# Measure
if {$task eq "clocks"} {
    measure_clocks
} elseif {$task eq "paths"} {
    report_paths
} elseif {$task eq "arrivals"} {
    report_arrivals
} elseif {$task eq "pulses"} {
    report_pulses
} else {
    measure_timing
}
if {!$flat && $task ni {paths arrivals pulses}} {
    verdict "$task $mode $corner across both levels" 0 \
        "not yet measurable, the top has no routed netlist and parasitics ($top_netlist, $top_spef)"
}
finish
