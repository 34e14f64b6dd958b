# Stage 14: metal-only ECO

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl
source $::env(FLOW_COMMON)/metal_eco.tcl
