# dpe_quad shift mode

source /opt/signoff/sdc.tcl

set scan_period 40.0

# Share of the period left outside the partition
set outside_share 0.5

# scan_clk
# The top muxes scan_clk onto both clock roots in test mode, so the
# partition sees it on clk_core and on clk_tdc.
create_clock -name scan_clk -period $scan_period [get_ports {clk_core clk_tdc}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en and test_mode high, which bypasses the reset
# synchronizers and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Chains and functional ports on scan_clk
# Every register is on scan_clk here, so all ports keep the budget of the
# functional mode as a share of the shift period.
set scan_inputs [get_ports {scan_in[*] ts_time[*] ts_pixel[*] ts_valid frm_req frm_cmd frm_mark[*] cfg_req cfg_sel[*] cfg_addr[*] cfg_data[*]}]
set scan_outputs [get_ports {scan_out[*] stat_wr_gray[*] stat_ovf stat_tdc_busy frm_ack cfg_ack res_valid res_data[*] stat_rd_ptr[*] stat_idle stat_pop stat_wr stat_disc}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max [expr {$outside_share * $scan_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $scan_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Asynchronous resets
# With the synchronizers bypassed the raw resets reach every flop directly.
# Each gets a bound of a quarter of the shift period from the edge and no
# hold check.
set async_inputs [get_ports {rst_core_n rst_tdc_n}]
set_input_delay -clock scan_clk 0.0 $async_inputs
set_max_delay [expr {0.25 * $scan_period}] -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Static controls
set_input_delay -clock scan_clk 0.0 [get_ports {scan_en test_mode}]
