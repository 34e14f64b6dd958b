# dpe_quad functional mode

source /opt/signoff/sdc.tcl

set core_period 7.4074
set tdc_period 10.0

# Share of each period left outside the partition
set outside_share 0.5

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_tdc
create_clock -name clk_tdc -period $tdc_period [get_ports clk_tdc]
set_clock_uncertainty -setup [expr {0.03 * $tdc_period}] [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves them
# free, so that shift paths get hold repair and scan_en gets a buffer tree.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Timestamp interface on clk_tdc
# The ports are registered at the boundary inside, so half of the period is
# left to the top for its wires and repeaters.
set tdc_inputs [get_ports {ts_time[*] ts_pixel[*] ts_valid scan_in[3]}]
set tdc_outputs [get_ports {stat_wr_gray[*] stat_ovf stat_tdc_busy scan_out[3]}]
set outside [at_mean_arrival clk_tdc]
set_input_delay {*}$outside -max [expr {$outside_share * $tdc_period}] $tdc_inputs
set_input_delay {*}$outside -min 0.0 $tdc_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $tdc_period}] $tdc_outputs
set_output_delay {*}$outside -min 0.0 $tdc_outputs

# Frame, configuration, result and status interface on clk_core
set core_inputs [get_ports {frm_req frm_cmd frm_mark[*] cfg_req cfg_sel[*] cfg_addr[*] cfg_data[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {frm_ack cfg_ack res_valid res_data[*] stat_rd_ptr[*] stat_idle stat_pop stat_wr stat_disc scan_out[0] scan_out[1] scan_out[2]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Crossings between clk_core and clk_tdc
# Gray pointers, FIFO words held behind them, and synchronized flags cross
# here. Each is bounded to one clk_core period so that the Gray bits arrive
# within one edge of each other, and hold is not checked across unrelated
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]

# Asynchronous resets
# The raw resets are released through synchronizers inside. Each gets a
# bound of one clk_core period from the edge and no hold check.
# Synthesis times them as plain inputs of one period instead, because it
# gates no enable that a register cleared through an exception computes.
set async_inputs [get_ports {rst_core_n rst_tdc_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
if {![info exists ::SYNTHESIS_RUN]} {
    set_max_delay $core_period -ignore_clock_latency -from $async_inputs
}
set_false_path -hold -from $async_inputs

# Test controls outside sign-off
# The flow leaves scan_en and test_mode free, so they get the same bound as
# the resets to have their trees built and timed, and no hold check because
# they are static in every mode.
set static_inputs [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core 0.0 $static_inputs
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    if {![info exists ::SYNTHESIS_RUN]} {
        set_max_delay $core_period -ignore_clock_latency -from $static_inputs
    }
    set_false_path -hold -from $static_inputs
}
