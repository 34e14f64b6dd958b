# Stage 15: metal-only ECO

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
source $::env(FLOW_COMMON)/metal_eco.tcl
