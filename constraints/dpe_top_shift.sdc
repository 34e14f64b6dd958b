# dpe_top shift mode

set scan_period 40.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en and test_mode high. Every root mux then selects
# scan_clk, every gate is open, the reset synchronizers are bypassed and
# every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Chains and functional ports on scan_clk
# Every register runs on scan_clk here, so each port is timed on it with
# half of the shift period left outside.
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] ts0_* ts1_* ts2_* ts3_* frame_start frame_end depth_ready depth_hdr_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set scan_outputs [get_ports {scan_out[*] depth_valid depth_data[*] depth_last depth_hdr_valid depth_hdr_data[*] depth_hdr_last apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max [expr {0.5 * $scan_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $scan_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Asynchronous resets
# With the synchronizers bypassed the raw resets reach the flops directly. They
# cross the die to u_quad3, so they are bounded to a quarter of the shift period,
# and they have no hold check.
set reset_inputs [get_ports {rst_core_n rst_tdc_n rst_ro_n presetn}]
set_max_delay [expr {0.25 * $scan_period}] -from $reset_inputs
set_false_path -hold -from $reset_inputs

