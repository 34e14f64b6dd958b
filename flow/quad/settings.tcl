# dpe_quad layout settings

# Floorplan
# The core keeps the outline of the specification, which release 1.1 froze
# with its pins, so that a synthesis at another period cannot resize it.
set core_width 1189.92
set core_height 1190.70
set core_margin 5.04
set site CoreSite
set state_master RM_IHPSG13_1P_512x64_c2_bm_bist
set offset_master RM_IHPSG13_1P_256x32_c2_bm_bist
set halo_x 15.0
set halo_y 20.0
set state_channel 140.0
set north_pins {ts_time[*] ts_pixel[*] ts_valid}
set east_pin_span 0.3
set pin_listing signoff/release/dpe_quad_pins_1.1.txt

# Power grid
set supply_pin_layer TopMetal1
set strap_pitch 75.6
set strap_width 2.2
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Scan
set scan_chains 4
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_cells {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# chains 0 to 2 hold clk_core flops, chain 3 the clk_tdc flops
set scan_chain_clocks {clk_core clk_core clk_core clk_tdc}

# Spare cells: 20 clusters on clk_core and 6 on the FIFO's write side
set spare_clusters_expected 26

# Placement
set place_density 0.62

# Clock tree
# The buf_16 is left to the root cell, which the builder also puts at the head
# of most gated trees. The trunk above the clock gates switches at the full
# clock rate, where a buf_16 draws twice the internal power of a buf_8.
# Stages of up to 600 um keep the trunk to six stages or fewer, where at
# 100 um the builder took 151 um, and built and padded up to 19.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 600
set hold_margin 0.1
# hold margin of the shift-mode repair on the routed wires
set eco_hold_margin 0.05

# Routing
set min_route_layer Metal1
set max_route_layer TopMetal1
set route_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2 TopMetal1 0.3}

# Fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Cells kept out of every repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
