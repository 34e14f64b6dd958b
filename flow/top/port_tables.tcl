# Port arc tables of the top

# Grid of ramps and external loads
# The points are those of the kit's delay tables, with 0 added.
set ramp_slews {0 0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074}
set external_loads {0 0.0234 0.039 0.0648 0.108 0.18 0.3}

# Find the budget's driver in the sign-off's SDC
set sdc [open $::env(SDC_FILE)]
set budget_drive ""
foreach line [split [read $sdc] \n] {
    regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $line -> budget_drive
}
close $sdc
if {$budget_drive eq ""} { error "$::env(SDC_FILE) gives no driving cell for all inputs" }

# Sort the ports
set clock_ports [get_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]]
set clock_names [lmap port $clock_ports { get_full_name $port }]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} { lappend data_inputs $port }
}
set outputs [all_outputs]
foreach port $outputs { set budget_load([get_full_name $port]) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] }
puts "-- port tables: [llength $data_inputs] inputs and [llength $outputs] outputs on [llength $clock_ports] clocks, driver $budget_drive"

proc ns {time} { format %.5f [sta::time_sta_ui $time] }

# Setup or hold requirement of an input, per capturing clock port
proc input_checks {port side edge} {
    set found {}
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} continue
        if {[[$end target_clk_edge] transition] ne "^"} continue
        set clock_port [get_full_name [get_property [get_property $end endpoint_clock] sources]]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [expr {[$end target_clk_delay] - [[[$end target_clk_path] start_path] arrival]}]
        set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        if {![dict exists $found $clock_port] || $value > [dict get $found $clock_port]} {
            dict set found $clock_port $value
        }
    }
    return $found
}

# Arrival of a clock's rising edge at its own port
# The late edge is the one that captures hold paths, and the early edge the
# one that captures setup paths.
proc clock_port_arrival {clock timing} {
    set side [expr {$timing eq "late" ? "min" : "max"}]
    foreach end [find_timing_paths -to $clock -path_delay $side -group_path_count 20] {
        if {[[$end target_clk_edge] transition] ne "^"} continue
        set start [[$end target_clk_path] start_path]
        if {[get_full_name [$start pin]] eq [get_full_name [get_property $clock sources]]} { return [$start arrival] }
    }
    error "no path captured by the rising edge of [get_name $clock] from its port"
}

# Latest or earliest clock-to-output of an output, per launching clock port
proc output_delays {port side edge arrivals} {
    set found {}
    foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
        if {![$end is_output_delay] || [$end is_path_delay]} continue
        set clock [get_property $end startpoint_clock]
        set clock_port [get_full_name [get_property $clock sources]]
        set value [expr {[$end data_arrival_time] - [dict get $arrivals $clock_port $side]}]
        if {![dict exists $found $clock_port] || ($side eq "max" ? $value > [dict get $found $clock_port] : $value < [dict get $found $clock_port])} {
            dict set found $clock_port $value
        }
    }
    return $found
}

# One row per arc and grid point
proc record_inputs {out clock_slew data_slew} {
    global data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach {quantity side} {setup max hold min} {
            foreach edge {rise fall} {
                set slew [expr {$data_slew eq "budget" ? [get_property $port slew_${side}_$edge] : $data_slew}]
                dict for {clock_port value} [input_checks $port $side $edge] {
                    puts $out [join [list $name $clock_port $quantity $edge $clock_slew $slew [ns $value]] \t]
                }
            }
        }
    }
}

proc record_outputs {out clock_slew} {
    global outputs
    set arrivals {}
    foreach clock [all_clocks] {
        foreach side {max min} {
            set timing [expr {$side eq "max" ? "late" : "early"}]
            dict set arrivals [get_full_name [get_property $clock sources]] $side [clock_port_arrival $clock $timing]
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
        foreach {quantity side} {late max early min} {
            foreach edge {rise fall} {
                dict for {clock_port value} [output_delays $port $side $edge $arrivals] {
                    puts $out [join [list $name $clock_port $quantity $edge $clock_slew $load [ns $value]] \t]
                }
            }
        }
    }
}

file mkdir [file dirname $port_tables]
set out [open $port_tables w]
puts $out [join {port related quantity edge clock_slew point value} \t]

# Time the inputs behind ramps
foreach clock_slew $ramp_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $ramp_slews {
        set_input_transition $data_slew $data_inputs
        record_inputs $out $clock_slew $data_slew
    }
    puts "-- port tables: inputs at clock slew $clock_slew ns"
}

# Time the inputs behind the budget's driver
# An input with a long port net needs less hold behind the driver than behind
# a ramp of the same slew (ts1_time[0] by 19 ps at the fast corner), so the
# budget's own point is timed with the driver. A driving cell cannot be taken
# off a port again, so this comes after every ramp of the data inputs, and the
# clock ports keep their ramps for the outputs below.
set_driving_cell {*}$budget_drive $data_inputs
foreach clock_slew $ramp_slews {
    set_input_transition $clock_slew $clock_ports
    record_inputs $out $clock_slew budget
}
puts "-- port tables: inputs behind the budget's driver"

# Time the outputs without on-chip variation
# The views' clock-to-output arcs carry no derate, since the chip derates the
# block's delay arcs like a cell's.
unset_timing_derate
foreach clock_slew $ramp_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load [concat $external_loads budget] {
        foreach port $outputs {
            set_load [expr {$load eq "budget" ? $budget_load([get_full_name $port]) : $load}] $port
        }
        record_outputs $out $clock_slew
    }
    puts "-- port tables: outputs at clock slew $clock_slew ns"
}
close $out
