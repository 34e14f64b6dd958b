# dpe_top layout settings

# Views
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set quad_master dpe_quad

# Read the partition's abstract along with the kit
rename read_views read_kit_views
proc read_views {} {
    read_kit_views
    read_lef $::env(QUAD_LEF)
    read_liberty -corner slow $::env(QUAD_LIB_SLOW)
    read_liberty -corner fast $::env(QUAD_LIB_FAST)
}

# Floorplan
# Sizes are in um. Vertical sizes are rounded to whole rows and horizontal
# ones to whole sites by the floorplan script.
set site CoreSite
set site_width 0.48
set row_height 3.78
set edge_margin 10.0
set south_strip 60.0
set north_strip 15.0
set quad_channel 30.0
set spine_south 300.0
set spine_north 780.0
set notch_gap 20.0
set sram_halo 15.0
# Each pair's shared channel holds both SRAMs' write fields, their hold
# chains and tie cells, about 12,900 um2, so it is made wide enough to keep
# them under the placement density between the halos instead of spilling
# into the side corridors.
set sram_channel 70.0
set scanner_height 100.0
set elbow_width 150.0
set pin_layer_horizontal_edge Metal2
set pin_pitch 1.44

# Power grid
set rail_width 0.44
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6
set tm2_strap_width 4.0
set tm2_strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Scan
set scan_enable scan_en
set scan_port_out scan_out
set scan_out_buffer sg13g2_buf_2
set scan_cells {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# Each top chain follows chain i of u_quad3, so chains 0 to 2 start from
# clk_core partition flops and chain 3 from clk_tdc ones. The pclk and clk_ro
# flops lead chains 0 and 1, each followed by a lockup latch.
set scan_chain_segments {
    {pclk clk_core}
    {clk_ro clk_core}
    {clk_core}
    {clk_tdc}
}
set lockup_latch sg13g2_dllrq_1
# Chains 0 and 1 leave u_quad3's clk_core flops for the top's pclk and clk_ro
# flops, through a lockup latch on the top's clk_core
set lockup_quad_chains {0 1}
set lockup_quad_clock {u_clkrst.u_mux_core.u_cell X}

# Placement
set place_density 0.60
# Depth SRAM inputs driven from farther than this (um) get a buffer at the pin
set sram_buffer_reach 150.0
set sram_input_buffer sg13g2_buf_4

# Clock tree
# sg13g2_buf_4 is left out, because its output rises 0.02 to 0.04 ns slower
# than it falls at the slow corner, and a chain of them narrowed the clk_core
# high phase at the depth writer's fields by 0.21 ns.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set sram_clock_buffer sg13g2_buf_8
# The partitions' gated trees spread their flops by 0.21 ns, so the top's own
# tree is held to 0.15 ns to keep clk_core within 0.6 ns over all levels.
set cts_max_skew 0.15
set hold_margin 0.1
# Short trees delayed at their mux to within this of clk_core's flops (ns),
# each up to a latency limit: clock, root mux, limit
set root_delay_window 0.6
set root_delays {
    pclk u_clkrst.u_mux_pclk.u_cell 10.0
    clk_ro u_clkrst.u_mux_ro.u_cell 3.2
}

# Routing
# Setup is repaired with a margin on the global routes, because extraction
# read the SRAM read paths up to 0.2 ns slower.
set route_setup_margin 0.2
# Hold is repaired with more margin on the global routes, because detailed
# routing took up to 0.11 ns of hold from the SRAM inputs.
set route_hold_margin 0.15
# Margins of the repair on extracted wires
# The sign-off reads the paths from the timestamp valids to the clk_tdc stop
# gate's enable 0.08 to 0.10 ns worse than this stage, so setup keeps 0.3 ns.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set min_route_layer Metal1
set max_route_layer TopMetal2
set route_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.3 TopMetal1 0.5 TopMetal2 0.5}

# Fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Cells kept out of every repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
