# Stage 13: abstract views of one corner

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl

set corner $::env(ABSTRACT_CORNER)
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read this corner alone
read_lefs
foreach lib [corner_libs {*}[dict get $corner_files $corner]] { read_liberty $lib }
read_db $::env(STAGE_DIR)/12_fill.odb

# Constraints without the slow driving cells
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
# The corner's wires: the nominal extraction with its capacitance scaled to the corner
read_spef $::env(STAGE_DIR)/12_fill_$corner.spef

# Write the views
file mkdir $::env(STAGE_DIR)/abstract
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/abstract/dpe_quad.lef }
write_timing_model -library_name dpe_quad_$corner $::env(STAGE_DIR)/abstract/dpe_quad_$corner.lib
