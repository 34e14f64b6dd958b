# dpe_top functional mode

set core_period 7.4074
set tdc_period 10.0
set ro_period 16.0
set apb_period 20.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_tdc
create_clock -name clk_tdc -period $tdc_period [get_ports clk_tdc]
set_clock_uncertainty -setup [expr {0.03 * $tdc_period}] [get_clocks clk_tdc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tdc]

# clk_ro
create_clock -name clk_ro -period $ro_period [get_ports clk_ro]
set_clock_uncertainty -setup [expr {0.03 * $ro_period}] [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Gated clocks
# Each root mux passes exactly one of these clocks in this mode, and the
# partition, clk_tdc and clk_ro gates pass their master's own edges, so no
# generated clock is declared on a mux or gate output.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves them
# free, so that the shift paths get hold repair and scan_en gets a buffer tree.
set signoff_run [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$signoff_run} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Timestamps on clk_tdc
set outside [at_mean_arrival clk_tdc]
set ts_inputs [get_ports {ts0_* ts1_* ts2_* ts3_*}]
set_input_delay {*}$outside -max 5.0 $ts_inputs
set_input_delay {*}$outside -min 0.0 $ts_inputs

# Frame edges on clk_core
set outside [at_mean_arrival clk_core]
set frame_inputs [get_ports {frame_start frame_end}]
set_input_delay {*}$outside -max 3.8 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs

# Depth out on clk_ro
set outside [at_mean_arrival clk_ro]
set depth_inputs [get_ports {depth_ready depth_hdr_ready}]
set depth_outputs [get_ports {depth_valid depth_data[*] depth_last depth_hdr_valid depth_hdr_data[*] depth_hdr_last}]
set_input_delay {*}$outside -max 6.4 $depth_inputs
set_input_delay {*}$outside -min 0.0 $depth_inputs
set_output_delay {*}$outside -max 6.4 $depth_outputs
set_output_delay {*}$outside -min 0.0 $depth_outputs

# APB on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan ports
# Each chain input feeds chain i of u_quad0, and each output leaves the top's
# own flops behind u_quad3, which end chains 0 to 2 on clk_core and chain 3 on
# clk_tdc. Each is timed on that clock with half of its period outside.
set outside [at_mean_arrival clk_core]
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $core_scan
set_input_delay {*}$outside -min 0.0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $core_scan
set_output_delay {*}$outside -min 0.0 $core_scan
set outside [at_mean_arrival clk_tdc]
set_input_delay {*}$outside -max [expr {0.5 * $tdc_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max [expr {0.5 * $tdc_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[3]}]

# Crossings between clk_core and clk_tdc
# Overflow and write pointers cross in Gray code and the stop bit through a
# synchronizer. Each direction is bounded to the shorter period, so that the
# bits of a Gray word arrive within one edge of each other, and hold is not
# checked between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tdc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tdc]

# Crossings between clk_core and clk_ro
# The header FIFO crosses in Gray code with its words held behind the
# pointer, and the buffer release and stop bit cross as toggles and levels
# through synchronizers. Bounded and without hold as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]

# Crossings between clk_core and pclk
# Register accesses cross as a four-phase handshake whose address and data
# are held until the acknowledge. Bounded and without hold as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Asynchronous resets
# Every reset port is released through a two-stage synchronizer, here or in
# the partitions, so it is bounded to one clk_core period and has no hold
# check.
set reset_inputs [get_ports {rst_core_n rst_tdc_n rst_ro_n presetn}]
set_max_delay $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Free test controls in the flow
# Outside sign-off scan_en and test_mode have no clock. They are bounded to
# one clk_core period so that their trees are built and timed, and have no
# hold check because they are static in every mode.
if {!$signoff_run} {
    set_max_delay $core_period -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
