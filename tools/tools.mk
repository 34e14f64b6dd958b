# Tool commands for the make flow

THREADS ?= 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl

# Barred cells and the inferred clock gate, the same for every synthesis call
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_CLOCK_GATE_MIN_BITS := 4
synth_env = DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE)" \
    CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS)
SYNTH_ENV_NAMES := DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS
synth_run = gatesyn $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# Place and route, one session a stage
pnr_run = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); false; }

# The same at a thread count that the caller gives
pnr_run_at = laypnr -exit -no_init -no_splash -threads $(3) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); false; }
