# Stage 3: power grid

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl
load_stage 2_floorplan

# Join cell and SRAM supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which carry the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Cross each SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen
save_stage 3_pdn
