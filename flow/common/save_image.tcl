# Picture of a layout

source $::env(FLOW_COMMON)/platform.tcl
read_lefs
read_def $::env(DEF)

# Show cells and macros over the whole die, without the supply wiring
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [ord::get_die_area] -width 1200 $::env(IMAGE)
exit
