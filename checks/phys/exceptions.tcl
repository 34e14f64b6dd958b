# Timing exceptions of one level and mode

source [file dirname [info script]]/common.tcl

set level $::env(PHYS_LEVEL)
set mode $::env(PHYS_MODE)
set reading $::env(PHYS_READING)
set db $::env(PHYS_DB)
set spef $::env(PHYS_SPEF)
set sdc constraints/${level}_$mode.sdc
set details [open $::env(PHYS_RECORD).tsv w]

foreach path [list $db $spef $sdc] { require_file $path "exceptions $level $mode $reading" }
if {$reading ni {flow signoff}} {
    verdict "exceptions $level $mode" 0 "cannot run, PHYS_READING is '$reading', not flow or signoff"
    finish
}
puts "-- exceptions of $level, mode $mode, SDC as the $reading reads it"
puts "-- $db ([stamp $db]), $spef ([stamp $spef])"

# Raw reset ports and the names of the synchronizer flops
set reset_ports {
    dpe_quad {rst_core_n rst_tdc_n}
    dpe_top {rst_core_n rst_tdc_n rst_ro_n presetn}
}
set reset_ports [dict get $reset_ports $level]
set reset_sync_pattern {(^|[./])u_(rst_[a-z_]+|[a-z_]*reset)\.stage[12]}
set data_sync_pattern {(^|[./])u_[a-z_]*sync[a-z_]*\.stage1}

proc emit {args} {
    puts $::details [join [lmap word $args { string map {\t " " \n " "} $word }] \t]
}

# Read the views and the routed database as the flow's last stage does
source flow/common/platform.tcl
if {$level eq "dpe_top"} {
    foreach name {QUAD_LEF QUAD_LIB_SLOW QUAD_LIB_FAST} {
        require_file $::env($name) "exceptions $level $mode $reading"
        puts "-- $::env($name) ([stamp $::env($name)])"
        if {[file mtime $::env($name)] > [file mtime $db] + 60} {
            note "$::env($name) is newer than $db, so the partition's view may not be the one the top was built on"
        }
    }
    source flow/top/settings.tcl
}
read_views
read_db $db

# Record every exception with the SDC line that set it. Path exceptions are
# held back until the endpoints that each one matches have been listed.
set held {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set watched {set_case_analysis set_disable_timing}
set calls {}

set this_script [file normalize [info script]]
proc sdc_site {} {
    set here $::this_script
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} continue
        set file [file normalize [dict get $frame file]]
        if {$file eq $here || [file tail $file] eq "common.tcl"} continue
        return [file tail $file]:[dict get $frame line]
    }
    return unknown
}

proc record {command arguments} {
    lappend ::calls [list $command [sdc_site] $arguments]
    if {$command ni $::held} { uplevel #0 [list ::real_$command {*}$arguments] }
}

foreach command [concat $held $watched] {
    rename ::$command ::real_$command
    proc ::$command {args} "record $command \$args"
}

# Read the constraints on the built trees
set ::clock_tree_built 1
if {$reading eq "signoff"} { set ::SIGNOFF_MODE $mode }
puts "-- reading $sdc"
uplevel #0 [list source $sdc]
apply_edit sdc
foreach command [concat $held $watched] {
    rename ::$command {}
    rename ::real_$command ::$command
}
set_propagated_clock [all_clocks]
set_wire_values
foreach corner {slow fast} { read_spef -corner $corner $spef }

# The comment block above a line of the SDC, as title and reason
proc written_reason {site} {
    lassign [split $site :] file line
    set path [expr {[file exists constraints/$file] ? "constraints/$file" : [lindex [glob -nocomplain tests/cases/$file] 0]}]
    if {$path eq ""} { return [list "" ""] }
    set lines [split [read [set handle [open $path]]] \n]
    close $handle
    set at [expr {$line - 2}]
    while {$at >= 0 && ![string match "#*" [string trim [lindex $lines $at]]]} {
        if {[string trim [lindex $lines $at]] eq ""} { return [list "" ""] }
        incr at -1
    }
    set block {}
    while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
        set block [linsert $block 0 [string trimleft [string trim [lindex $lines $at]] "# "]]
        incr at -1
    }
    list [lindex $block 0] [join [lrange $block 1 end] " "]
}

proc object_name {object} {
    if {[catch { sta::get_full_name $object } name]} { set name [get_name $object] }
    return $name
}

proc names_of {objects} {
    set names [lmap object $objects { object_name $object }]
    if {[llength $names] > 4} { return "[llength $names] objects" }
    join $names " "
}

# Split the arguments of a path exception into its filters and flags
proc parse_exception {command arguments} {
    set filter {}
    set groups {}
    set shown {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            set objects [lindex $arguments [incr at]]
            lappend filter $word $objects
            lappend shown "$word [names_of $objects]"
        } elseif {$word eq "-group"} {
            set clocks [lindex $arguments [incr at]]
            lappend groups $clocks
            lappend shown "-group [names_of $clocks]"
        } elseif {$word in {-name -comment}} {
            incr at
        } else {
            lappend shown $word
        }
    }
    set filters [list $filter]
    if {$command eq "set_clock_groups"} {
        set filters {}
        foreach one $groups {
            foreach other $groups {
                if {$one ne $other} { lappend filters [list -from $one -to $other] }
            }
        }
    }
    list $filters [join $shown " "]
}

# What a bound starts from: clocks, reset ports or other ports
proc bound_kind {filters} {
    set froms {}
    foreach filter $filters {
        foreach {key objects} $filter {
            if {[string match *from $key]} { lappend froms {*}$objects }
        }
    }
    if {![llength $froms]} { return other }
    set names [lmap object $froms { object_name $object }]
    if {[llength [get_clocks -quiet $names]] == [llength $names]} { return crossing }
    if {[llength [lmap name $names { if {$name ni $::reset_ports} { set name } else continue }]] == 0} { return reset }
    return other
}

proc clock_name {clock} {
    if {$clock in {NULL ""}} { return "" }
    get_name $clock
}

# Register name without the bit index and the synthesis suffix
proc register_group {instance} {
    regsub {\$_.*$} $instance "" name
    regsub {(\[[0-9]+\])+$} $name "" name
    return $name
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} { return "output port" }
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    set port [lindex [split $name /] end]
    if {$master eq "dpe_quad"} { return "partition pin" }
    if {[string match RM_* $master]} { return "SRAM pin" }
    if {[string match sg13g2_antenna* $master]} { return "antenna diode pin" }
    if {![get_property [$pin instance] is_sequential]} {
        foreach other [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            if {[sta::pin_sim_logic_value $other] in {0 1}} { return "gate input held off by case analysis" }
        }
        return "gate input ($master)"
    }
    if {$port in {RESET_B SET_B}} {
        if {[regexp $::reset_sync_pattern $instance]} { return "reset synchronizer reset pin" }
        return "asynchronous reset pin"
    }
    if {$port in {SCE SE}} { return "scan enable pin" }
    if {$port in {SCD SI}} { return "scan data pin" }
    if {[regexp $::data_sync_pattern $instance]} { return "synchronizer first stage" }
    if {[regexp $::reset_sync_pattern $instance]} { return "reset synchronizer data pin" }
    return "register data pin"
}

# Whether a path crosses clocks or starts at a reset
proc path_class {end} {
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    if {$launch ne "" && $capture ne "" && $launch ne $capture} { return [list crossing $launch $capture $start_name] }
    if {[$start is_top_level_port] && $start_name in $::reset_ports} { return [list reset_port $launch $capture $start_name] }
    if {![$start is_top_level_port] && [regexp $::reset_sync_pattern [get_full_name [$start instance]]]} {
        return [list reset_synchronizer $launch $capture $start_name]
    }
    set class [expr {$launch ne "" && $launch eq $capture ? "same_clock" : "unclocked"}]
    list $class $launch $capture $start_name
}

proc timed_endpoints {} {
    set pins {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        dict set pins [get_full_name [$end pin]] 1
    }
    return $pins
}

proc constant_register_pins {} {
    set count 0
    foreach pin [all_registers -data_pins] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr count }
    }
    return $count
}

proc undo_call {command arguments} {
    if {$command eq "set_case_analysis"} {
        unset_case_analysis [lindex $arguments end]
    } else {
        unset_disable_timing {*}$arguments
    }
}

# Delay bounds cut no path and time some that have no clock, so they go in first
foreach call $calls {
    lassign $call command site arguments
    if {$command in {set_max_delay set_min_delay}} { uplevel #0 [list $command {*}$arguments] }
}

# Measure what each case analysis and disabled arc takes out of timing
set constants [lmap call $calls { if {[lindex $call 0] ni $watched} continue; set call }]
if {[llength $constants]} {
    puts "-- measuring [llength $constants] case analysis and disabled-arc setting(s)"
    foreach call [lreverse $constants] { undo_call [lindex $call 0] [lindex $call 2] }
    set before [timed_endpoints]
    set held_before [constant_register_pins]
    foreach call $constants {
        lassign $call command site arguments
        uplevel #0 [list $command {*}$arguments]
        set after [timed_endpoints]
        set lost [lmap pin [dict keys $before] { if {[dict exists $after $pin]} continue; set pin }]
        set gained [lmap pin [dict keys $after] { if {[dict exists $before $pin]} continue; set pin }]
        set kinds {}
        foreach name $lost {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports $name] }
            dict incr kinds [endpoint_kind $pin]
        }
        set shown "[lrange $arguments 0 end-1] [names_of [lindex $arguments end]]"
        set held_after [constant_register_pins]
        set held_pins [expr {$held_after - $held_before}]
        lassign [written_reason $site] title reason
        set kinds [join [lmap {kind count} $kinds { set _ "$kind ($count)" }] ", "]
        emit constant $command $site $shown $held_pins [llength $lost] [llength $gained] $kinds $title $reason
        figure "${mode}_${reading}_$site" \
            "$command $shown: [llength $lost] endpoint(s) no longer timed ($kinds), [llength $gained] newly timed, $held_pins more register input(s) constant"
        set before $after
        set held_before $held_after
    }
}

# List what each path exception matches, and how every matched path starts
foreach call $calls {
    lassign $call command site arguments
    if {$command ni $held} continue
    lassign [parse_exception $command $arguments] filters shown
    set kind [bound_kind $filters]
    set pins {}
    set ends 0
    set others {}
    set kinds {}
    set groups {}
    set classes {}
    foreach filter $filters {
        foreach end [find_timing_paths -path_delay min_max {*}$filter -group_path_count 100000000 \
                         -endpoint_path_count 16 -unique_paths_to_endpoint] {
            incr ends
            set pin [$end pin]
            set name [get_full_name $pin]
            lassign [path_class $end] class launch capture start
            dict incr classes $class
            if {$class in {same_clock unclocked}} { lappend others [list $name $start $launch $capture] }
            if {[dict exists $pins $name]} continue
            dict set pins $name 1
            set endpoint [endpoint_kind $pin]
            dict incr kinds $endpoint
            set group [expr {[$pin is_top_level_port] ? $name : [register_group [get_full_name [$pin instance]]]}]
            dict incr groups "$endpoint|$group"
            emit endpoint $site $name $endpoint
        }
    }
    lassign [written_reason $site] title reason
    emit exception $command $site $kind $shown [dict size $pins] $ends [llength $others] $title $reason
    dict for {endpoint count} $kinds {
        set named [lmap {key number} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
            lassign [split $key |] group_kind group
            if {$group_kind ne $endpoint} continue
            set _ "$group ($number)"
        }]
        emit kind $site $endpoint $count [join [lrange $named 0 5] ", "]
    }
    dict for {class count} $classes { emit class $site $class $count }
    foreach other $others { emit other $site {*}$other }
    if {![dict size $pins]} { note "$mode $reading $site: $command $shown matches no path" }
    set text "$command $shown: [dict size $pins] endpoint(s), [llength $others] of $ends path(s) neither cross clocks nor start at a reset"
    if {$command in {set_max_delay set_false_path} && $kind in {crossing reset}} {
        verdict "$mode $reading $site" [expr {[llength $others] == 0}] $text
    } else {
        figure "${mode}_${reading}_$site" "$text ($kind bound, not judged)"
    }
}

# The rest of the exceptions, then the timing as read
foreach call $calls {
    lassign $call command site arguments
    if {$command in {set_false_path set_multicycle_path set_clock_groups}} { uplevel #0 [list $command {*}$arguments] }
}
set timed [timed_endpoints]
foreach pin [dict keys $timed] { emit timed_pin $pin }
emit timed [dict size $timed]
figure "${mode}_${reading}_timed_endpoints" [dict size $timed]

# Worst slack of each path group, and into each clock as the flow's summary counts it
puts "-- worst slack per path group"
proc worst_slack {side corner args} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return none }
    format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        foreach group [concat $clocks {asynchronous {path delay}}] {
            set slack [worst_slack $side $corner -path_group [list $group]]
            emit slack $corner $check $group $slack
            figure "${mode}_${reading}_${check}_${corner}_[string map {" " _} $group]" $slack
        }
        emit slack $corner $check all [worst_slack $side $corner]
        foreach clock $clocks { emit to_clock $corner $check $clock [worst_slack $side $corner -to [get_clocks $clock]] }
    }
}

emit end
close $details
finish
