# Synthesis again, keeping the inner stages for the equivalence check

# Add the stages folder to the flow's own synthesis call
# The stages leave the netlist as it was, so the make rule can compare this
# netlist byte for byte with the flow's and know that the hints fit it.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(EQ_STAGES)
}

source $::env(EQ_SYNTH_SCRIPT)
