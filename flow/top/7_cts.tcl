# Stage 7: clock trees, then setup and hold repair

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
load_stage 6_detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Build the trees
# The tree is balanced at the partition pins with their inner latency, so
# the nearer partitions are delayed at the top to match u_quad3.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew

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
