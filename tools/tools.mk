# Tool commands for the make flow

THREADS ?= 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
synth_run = gatesyn $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# Place and route, one session a stage
pnr_run = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); false; }
