# Stage 14: abstract views of the top for one corner

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl

set corner $::env(ABSTRACT_CORNER)
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read this corner alone, with the partition's view of the same corner
read_lefs
read_lef $::env(QUAD_LEF)
foreach lib [corner_libs {*}[dict get $corner_files $corner]] { read_liberty $lib }
read_liberty $::env(QUAD_VIEWS)/dpe_quad_$corner.lib
read_db $::env(STAGE_DIR)/final.odb

# Constraints without the slow driving cells
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
# Read the corner's wires
# The flow's are the nominal extraction with its capacitance scaled to the
# corner. The hand-off views are written again from the sign-off's extraction
# (ABSTRACT_SPEF), which spreads each net's capacitance differently, so that
# the views match the signed-off port timing.
if {[info exists ::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
    set views $::env(ABSTRACT_OUT)
} else {
    read_spef $::env(STAGE_DIR)/12_final_$corner.spef
    set views $::env(STAGE_DIR)/views
}

# Write the views
file mkdir $views
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/dpe_top_box.lef }
write_timing_model -library_name dpe_top_$corner $views/dpe_top_$corner.lib

# Time the port arcs at the budget's drive and load
# This leaves the session's drive, loads and derates changed, so it comes last.
set port_tables $::env(ABSTRACT_TABLES)
source $::env(FLOW_TOP)/port_tables.tcl
