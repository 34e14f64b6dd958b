# Port timing of the routed top at one corner

source [file dirname [info script]]/common.tcl

set corner $::env(PHYS_CORNER)
set top_dir $::env(PHYS_TOP)
set quad_views $::env(PHYS_QUAD_VIEWS)
set database $top_dir/final.odb
set top_spef [expr {[info exists ::env(PHYS_TOP_SPEF)] ? $::env(PHYS_TOP_SPEF) : "$top_dir/12_final.spef"}]
set ports_file $::env(PHYS_PORTS)

# Port groups and their clocks
set groups {
    timestamps  clk_tdc {ts0_* ts1_* ts2_* ts3_*}
    frame       clk_core {frame_start frame_end}
    depth_ready clk_ro  {depth_ready depth_hdr_ready}
    apb_in      pclk    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    depth_out   clk_ro  {depth_valid depth_data[*] depth_last depth_hdr_valid depth_hdr_data[*] depth_hdr_last}
    apb_out     pclk    {apb_prdata[*] apb_pready apb_pslverr}
}

set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    verdict "ports $corner" 0 "cannot run, no library files known for corner $corner"
    finish
}
foreach path [list $database $top_spef $quad_views/dpe_quad.lef $quad_views/dpe_quad_$corner.lib] {
    require_file $path "ports $corner"
}

# Read this corner alone, as the top's views are written
source flow/common/platform.tcl
source flow/top/settings.tcl
puts "-- reading $database ([stamp $database]) at the $corner corner"
read_lefs
read_lef $quad_views/dpe_quad.lef
foreach lib [corner_libs {*}[dict get $corner_files $corner]] { read_liberty $lib }
read_liberty $quad_views/dpe_quad_$corner.lib
read_db $database

# Read the sign-off's functional constraints on the built trees
# The parasitics are read again after the SDC, because a load set by the SDC
# is timed wrongly until they are read once more.
puts "-- reading $top_spef ([stamp $top_spef])"
read_spef $top_spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/dpe_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

proc ns {seconds} { format %.5f [sta::time_sta_ui $seconds] }

# Arrival of a clock's rising edge at its own port, early and late
# The driving cell's delay sits at the port, ahead of anything a Liberty
# view of the top describes, so every figure below counts from here.
proc clock_port_arrival {clock timing} {
    global port_arrivals
    if {[info exists port_arrivals($clock,$timing)]} { return $port_arrivals($clock,$timing) }
    set side [expr {$timing eq "early" ? "max" : "min"}]
    set arrival ""
    foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 20] {
        if {[[$end target_clk_edge] transition] ne "^"} continue
        set start [[$end target_clk_path] start_path]
        if {[get_full_name [$start pin]] ne $clock} continue
        set arrival [$start arrival]
        break
    }
    if {$arrival eq ""} { error "no path captured by the rising edge of $clock from its port" }
    set port_arrivals($clock,$timing) $arrival
}

# Setup or hold requirement of an input against the rising clock edge
# Each endpoint gets its worst path, and the largest requirement over all
# endpoints is the one that a Liberty arc has to carry.
proc input_requirement {port clock side edge} {
    set worst ""
    set endpoint ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} continue
        if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
        if {[[$end target_clk_edge] transition] ne "^"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [expr {[$end target_clk_delay] - [[[$end target_clk_path] start_path] arrival]}]
        set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
            set endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    list $worst $endpoint
}

# Latest or earliest clock-to-output from the rising clock edge at its port
proc output_delay {port clock side edge} {
    set found ""
    set startpoint ""
    foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
        if {![$end is_output_delay] || [$end is_path_delay]} continue
        if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
        set value [expr {[$end data_arrival_time] - [clock_port_arrival $clock [expr {$side eq "max" ? "late" : "early"}]]}]
        if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
            set found $value
            set startpoint [get_full_name [get_property $end startpoint]]
        }
    }
    list $found $startpoint
}

# Measure every port of each group
# A clock's early edge captures setup and its late edge hold, and the late
# edge launches the latest output and the early edge the earliest, so the
# slews written are those of the same side.
set out [open $ports_file w]
puts $out [join {corner group port direction clock quantity edge value_ns clock_slew_ns port_slew_ns load_pf through} \t]
set grouped {}
set missing {}
foreach {group clock patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        verdict "ports $corner $group" 0 "no port matches $patterns"
        finish
    }
    set clock_port [get_ports $clock]
    puts "-- $group: [llength $ports] ports on $clock"
    set measured 0
    foreach port [lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]] {
        lassign $port name port
        dict set grouped $name 1
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set kinds {setup max hold min}
        } else {
            set kinds {out_max max out_min min}
        }
        set any 0
        foreach {quantity side} $kinds {
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    lassign [input_requirement $port $clock $side $edge] value through
                    set clock_side [expr {$side eq "max" ? "min" : "max"}]
                    set port_slew [get_property $port slew_${side}_$edge]
                    set load ""
                } else {
                    lassign [output_delay $port $clock $side $edge] value through
                    set clock_side $side
                    set port_slew ""
                    set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]]
                }
                set clock_slew [get_property $clock_port slew_${clock_side}_rise]
                if {$value eq ""} {
                    set value none
                } else {
                    set value [ns $value]
                    set any 1
                }
                puts $out [join [list $corner $group $name $direction $clock $quantity $edge $value $clock_slew $port_slew $load $through] \t]
            }
        }
        if {$any} { incr measured } else { lappend missing $name }
    }
    figure "ports_${corner}_$group" "[llength $ports] ports, $measured with a timed path"
}
if {[llength $missing]} { note "$corner: [llength $missing] port(s) without a timed path to or from their clock: $missing" }

# List the other ports, so that every port of the top is accounted for
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name]} continue
    puts $out [join [list $corner other $name [get_property $port direction] {} port {} none {} {} {} {}] \t]
}

# Report the whole design's worst slacks for comparison with the sign-off
foreach side {max min} check {setup hold} {
    set slack [format %.5f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    figure "${check}_slack_func_$corner" "$slack ns"
    puts $out [join [list $corner design - - - ${check}_slack - $slack {} {} {} {}] \t]
}
close $out
verdict "ports $corner" 1 "port figures written to $ports_file"
finish
