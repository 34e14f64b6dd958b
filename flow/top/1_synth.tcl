# Stage 1: netlist into the database

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl

read_views
read_verilog $::env(NETLIST)
link_design dpe_top
read_sdc $::env(SDC_FILE)

save_stage 1_synth
