# Stage 7: clock trees, then setup and hold repair

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
load_stage 6_detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Take the placement's buffers off the SRAM clock pins
# Stage 6 buffers every far SRAM input, clock pins too, which put a buf_4
# after the leaf of each depth SRAM clock. The tree drives these pins itself.
proc driver_pin {pin} {
    return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
}
proc is_buffer {cell} {
    return [string match sg13g2_buf_* [get_property $cell ref_name]]
}
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "name =~ ?_CLK"]
set stray_buffers {}
foreach pin $sram_clock_pins {
    set driver [driver_pin $pin]
    if {![llength $driver] || ![is_buffer [$driver instance]]} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
    lappend stray_buffers [get_full_name [$driver instance]]
}
if {[llength $stray_buffers]} { remove_buffers {*}$stray_buffers }
puts "tree: [llength $stray_buffers] buffers taken off SRAM clock pins"

# Detach the SRAM write clocks from the tree
# The depth SRAMs need 0.33 to 0.38 ns of hold at the fast corner, and the
# registers that write them sit at their pins behind one clock gate. Balanced
# with those registers, an SRAM clock needs hold cells on most of its inputs,
# so it is driven from ahead of the gate instead, and leads the registers by
# the gate and its sub-tree.
proc clock_source {pin} {
    set driver [driver_pin $pin]
    while {[llength $driver] && [is_buffer [$driver instance]]} {
        set driver [driver_pin [get_pins [get_full_name [$driver instance]]/A]]
    }
    return [expr {[llength $driver] ? [get_full_name $driver] : ""}]
}
proc write_gate {clock_pin} {
    set port [string index [get_name $clock_pin] 0]
    set gates {}
    foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
        if {![regexp "^${port}_(DIN|BM|ADDR)\\\[" [get_name $pin]]} continue
        set driver [driver_pin $pin]
        while {[llength $driver] && [regexp {^sg13g2_(buf|inv|dly)} [get_property [$driver instance] ref_name]]} {
            set driver [driver_pin [get_pins [get_full_name [$driver instance]]/A]]
        }
        if {![llength $driver]} { return "" }
        set clock [get_pins -quiet -of_objects [$driver instance] -filter "is_clock"]
        if {![llength $clock]} { return "" }
        set source [clock_source $clock]
        if {$source eq "" || ![string match sg13g2_slgcp* [get_property [[get_pins $source] instance] ref_name]]} { return "" }
        lappend gates [get_full_name [[get_pins $source] instance]]
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1} { return "" }
    if {[clock_source $clock_pin] ne [clock_source [get_pins [lindex $gates 0]/CLK]]} { return "" }
    return [lindex $gates 0]
}
set block [ord::get_db_block]
set ahead {}
foreach pin $sram_clock_pins {
    set gate [write_gate $pin]
    if {$gate eq ""} continue
    lassign [split [get_full_name $pin] /] inst term
    [[$block findInst $inst] findITerm $term] disconnect
    lappend ahead [list $inst $term $gate]
}

# Build the trees
# The tree is balanced at the partition pins with their inner latency, so
# the nearer partitions are delayed at the top to match u_quad3. The tree
# builder chooses the spacing of its cells: a 500 um limit gave clk_tdc three
# levels more between the stop gate and the partition pins.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Drive the detached SRAM clocks from ahead of their gate
# One buffer beside the leaf that clocks the gate takes the leaf's input and
# drives the SRAM pins, so the leaf's own net takes no long wires that would
# make the gate and its registers later.
set dbu [$block getDefUnits]
set sram_clock_cells {}
foreach gate [lsort -unique [lmap entry $ahead {lindex $entry 2}]] {
    set leaf [[driver_pin [get_pins $gate/CLK]] instance]
    set place [[$block findInst $gate] findITerm CLK]
    if {[is_buffer $leaf]} { set place [[$block findInst [get_full_name $leaf]] findITerm A] }
    set source_net [$place getNet]
    set pins {}
    foreach entry $ahead {
        lassign $entry inst term owner
        if {$owner ne $gate} continue
        [[$block findInst $inst] findITerm $term] connect $source_net
        lappend pins [get_pins $inst/$term]
    }
    lassign [$place getAvgXY] found x y
    lappend sram_clock_cells [insert_buffer -load_pins $pins -buffer_cell $sram_clock_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock]
    puts "tree: [llength $pins] SRAM clock pins ahead of $gate, beside [get_full_name $leaf]"
}
if {[llength $sram_clock_cells]} {
    set_dont_touch $sram_clock_cells
    detailed_placement
}

# Delay the pclk and clk_ro roots
# In shift mode scan_clk drives all four trees, and the registers on the ports
# must lie within 1.2 ns of their mean. clk_core reaches its flops late to
# match the partitions, so delay cells go in at the roots of the two short
# trees until their flops lie within the window of clk_core's, and clk_ro
# stays under its own insertion limit.
proc mean_flop_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [clock_arrival $pin $clock slow]
        if {![string is double -strict $time]} continue
        set total [expr {$total + $time}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_flop_arrival clk_core]
unset_dont_touch [get_cells {u_clkrst.u_mux_* u_clkrst.u_gate_*}]
set delay_cells {}
foreach {clock mux limit} $root_delays {
    for {set round 0} {$round < 8} {incr round} {
        set mean [mean_flop_arrival $clock]
        set short [expr {min($core_mean - $root_delay_window, $limit) - $mean}]
        if {$short <= 0} break
        set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : ($short > 0.35 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
        set root [get_nets -of_objects [get_pins $mux/X]]
        set loads [get_pins -of_objects $root -filter "direction == input"]
        lappend delay_cells [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name ${mux}_delay -net_name ${mux}_delayed]
        estimate_parasitics -placement
    }
    puts [format "tree: %s flops at %.3f ns after %d delay cells, clk_core flops at %.3f ns" $clock $mean $round $core_mean]
}
set_dont_touch [get_cells {u_clkrst.u_mux_* u_clkrst.u_gate_*}]
if {[llength $delay_cells]} { set_dont_touch $delay_cells }

# Read the constraints again, now against the built tree
read_constraints 1
estimate_parasitics -placement
write_clock_report 7_tree

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
foreach clock {clk_core clk_tdc clk_ro pclk} {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 > [stage_report 7_cts.setup_$clock.rpt]
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 7_cts.hold.rpt]
write_clock_report 7_cts
write_top_summary 7_cts

save_stage 7_cts
