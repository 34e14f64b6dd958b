# Picture of a dpe_top layout

source $::env(FLOW_COMMON)/platform.tcl
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the views and the layout
read_lefs
read_lef $::env(QUAD_LEF)
read_def $::env(DEF)

# Show cells and macros over the whole die, without the supply wiring
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [ord::get_die_area] -width 1600 $::env(IMAGE)
puts "wrote $::env(IMAGE)"
exit
