# Stage 6: repair and detailed placement

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_TOP)/summary.tcl
load_stage 5_global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Buffer the far depth SRAM inputs at their pins
# The SRAM inputs allow 0.6 ns of slew. Their address and mask nets reach
# across the stack, and once routed round it read up to twice as slow as
# estimated, so each far input gets its own buffer beside the pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffered 0
foreach sram [$block getInsts] {
    if {![string match RM_* [[$sram getMaster] getName]]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver ""
        set block_loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} { incr block_loads }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found drive_x drive_y
        set reach [expr {(abs($pin_x - $drive_x) + abs($pin_y - $drive_y)) / double($dbu)}]
        if {$reach <= $sram_buffer_reach && $block_loads == 1} continue
        set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -load_pins $pin -buffer_cell $sram_input_buffer -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name sram_input -net_name sram_input
        incr buffered
    }
}
puts "placement: $buffered depth SRAM inputs buffered at the pin"

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# Buffer scan_clk by hand
# buffer_ports leaves it out, because it reaches only clock mux inputs.
insert_buffer -net scan_clk -buffer_cell sg13g2_buf_4 -buffer_name scan_clk_port -net_name scan_clk_port

# Buffer presetn by hand
# buffer_ports leaves it out, because it also reaches the test-mode bypass mux.
# Keep it through timing repair, which otherwise removes it again.
set presetn_buffer [insert_buffer -net presetn -buffer_cell sg13g2_buf_4 -buffer_name presetn_port -net_name presetn_port]
set_dont_touch [get_cells $presetn_buffer]

# Repair setup on ideal clocks
repair_timing -setup -setup_margin 0.0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
foreach clock {clk_core clk_tdc clk_ro pclk} {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 > [stage_report 6_place.setup_$clock.rpt]
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report 6_place.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report 6_place.drv.rpt]
write_top_summary 6_place

save_stage 6_detail_place
