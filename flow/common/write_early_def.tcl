# Early DEF for the sign-off's constraint check

source $::env(FLOW_COMMON)/platform.tcl
read_lefs
read_db $::env(STAGE_DIR)/6_detail_place.odb
write_def $::env(STAGE_DIR)/dpe_quad_early.def
