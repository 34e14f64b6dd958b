# Stage 3: power grid

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
load_stage 2_floorplan

# Join cell, SRAM and partition supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 straps over the top's own area, TopMetal2 straps over all
# TopMetal2 is shared with the chip grid, so its straps are the top's pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset 20.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross each SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo {1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name quad -macro -cells $quad_master -halo {0.0 0.0} -grid_over_boundary
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

pdngen
save_stage 3_pdn
