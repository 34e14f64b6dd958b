# Physical and timing checks across both levels, included by the project Makefile

PHYS ?= build/physchecks
PHYS_THREADS ?= 4
PHYS_QUAD ?= build/dpe_quad
PHYS_TOP ?= build/dpe_top
PHYS_SCRIPTS := checks/phys
PHYS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PHYS_COLLECT := python3 $(PHYS_SCRIPTS)/collect.py

# A bad input from tests/cases, sourced into every session of a check
PHYS_EDIT ?=

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT PLATFORM_DIR PHYS_EDIT

# One place-and-route session: its record holds the judged items, its log
# everything, and the terminal the progress lines
phys_run = PHYS_RECORD=$(2).record laypnr -exit -no_init -no_splash -threads $(PHYS_THREADS) -log $(2).log $(1) 2>&1 \
    | grep --line-buffered -E '^(-- |PASS|FAIL|FIGURE|NOTE|Error|\[ERROR)' || true

# ---------------------------------------------------------------------------
# Utilization at the start of placement, with the other stages for reference

PHYS_UTIL_STAGES := 2_floorplan 6_detail_place final
util_run = PHYS_LEVEL=$(1) PHYS_STAGE=$(2) PHYS_DB=$(3)/$(2).odb PHYS_JUDGE=$(4) \
    $(call phys_run,$(PHYS_SCRIPTS)/utilization.tcl,$(PHYS)/utilization/$(1)_$(2))

check-utilization:
	@rm -rf $(PHYS)/utilization && mkdir -p $(PHYS)/utilization
	@$(call util_run,dpe_quad,5_global_place,$(PHYS_QUAD),1)
	@$(call util_run,dpe_top,5_global_place,$(PHYS_TOP),1)
	@$(foreach stage,$(PHYS_UTIL_STAGES),$(call util_run,dpe_quad,$(stage),$(PHYS_QUAD),0);)
	@$(foreach stage,$(PHYS_UTIL_STAGES),$(call util_run,dpe_top,$(stage),$(PHYS_TOP),0);)
	@$(PHYS_COLLECT) --check check-utilization --summary $(PHYS)/utilization.txt \
	    $(PHYS)/utilization/dpe_quad_5_global_place.record $(PHYS)/utilization/dpe_top_5_global_place.record \
	    $(foreach level,dpe_quad dpe_top,$(foreach stage,$(PHYS_UTIL_STAGES),$(PHYS)/utilization/$(level)_$(stage).record))

# ---------------------------------------------------------------------------
# Channels and orientations of the placed partitions

check-channels:
	@rm -rf $(PHYS)/channels && mkdir -p $(PHYS)/channels
	@PHYS_DB=$(PHYS_TOP)/6_detail_place.odb $(call phys_run,$(PHYS_SCRIPTS)/channels.tcl,$(PHYS)/channels/dpe_top)
	@$(PHYS_COLLECT) --check check-channels --summary $(PHYS)/channels.txt $(PHYS)/channels/dpe_top.record

# ---------------------------------------------------------------------------
# Flat clock and timing reading of both levels, one corner a session

PHYS_CORNERS := slow fast
flat_run = PHYS_TASK=$(1) PHYS_MODE=$(2) PHYS_CORNER=$(3) PHYS_QUAD=$(PHYS_QUAD) PHYS_TOP=$(PHYS_TOP) \
    $(call phys_run,$(PHYS_SCRIPTS)/flat.tcl,$(PHYS)/$(1)/$(2)_$(3))

check-clocks:
	@rm -rf $(PHYS)/clocks && mkdir -p $(PHYS)/clocks
	@$(foreach corner,$(PHYS_CORNERS),$(call flat_run,clocks,func,$(corner));)
	@$(PHYS_COLLECT) --check check-clocks --summary $(PHYS)/clocks.txt \
	    $(foreach corner,$(PHYS_CORNERS),$(PHYS)/clocks/func_$(corner).record)

check-flat-timing:
	@rm -rf $(PHYS)/timing && mkdir -p $(PHYS)/timing
	@$(foreach mode,func shift,$(foreach corner,$(PHYS_CORNERS),$(call flat_run,timing,$(mode),$(corner));))
	@$(PHYS_COLLECT) --check check-flat-timing --summary $(PHYS)/timing.txt \
	    $(foreach mode,func shift,$(foreach corner,$(PHYS_CORNERS),$(PHYS)/timing/$(mode)_$(corner).record))

# Run every check, even after one has failed
check-phys:
	@failed=0; \
	for check in utilization channels clocks flat-timing; do \
	    $(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) check-$$check || failed=1; \
	done; \
	test $$failed = 0

# Copy what the checks read, so that a flow that runs meanwhile cannot mix
# two of its runs into one reading; then run with PHYS_QUAD and PHYS_TOP
# set to the copies
PHYS_COPIED := 2_floorplan.odb 5_global_place.odb 6_detail_place.odb final.odb final.v
phys-snapshot:
	@rm -rf $(PHYS)/snapshot && mkdir -p $(PHYS)/snapshot/dpe_quad $(PHYS)/snapshot/dpe_top
	cp -p $(addprefix $(PHYS_QUAD)/,$(PHYS_COPIED) 12_fill.spef) $(PHYS)/snapshot/dpe_quad/
	cp -p $(addprefix $(PHYS_TOP)/,$(PHYS_COPIED) 12_final.spef) $(PHYS)/snapshot/dpe_top/

# ---------------------------------------------------------------------------
# Each check must fail on its bad input

PHYS_CASES := \
    utilization:phys_utilization_box_die:FAIL.utilization.dpe_top \
    channels:phys_channel_moved:FAIL.orientation.u_quad2 \
    clocks:phys_clock_late_leaf:FAIL.clk_core.slow.skew \
    flat-timing:phys_timing_slow_boundary:FAIL.setup.func.slow.into.u_quad1

# A case passes only when its check fails on the item that the edit breaks
check-phys-cases:
	@mkdir -p $(PHYS)/cases
	@failed=0; \
	for case in $(PHYS_CASES); do \
	    check=$${case%%:*}; rest=$${case#*:}; expected=$${rest#*:}; \
	    edit=tests/cases/$${rest%%:*}.tcl; out=$(PHYS)/cases/$$check.out; \
	    echo "-- check-$$check on $$edit"; \
	    if $(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) check-$$check PHYS=$(PHYS)/cases/$$check PHYS_EDIT=$$edit > $$out 2>&1; then \
	        echo "FAIL check-$$check passed $$edit"; failed=1; \
	    elif grep -qE "^$$expected" $$out; then \
	        grep -E "^$$expected" $$out | tail -1; \
	        echo "PASS check-$$check rejects $$edit"; \
	    else \
	        echo "FAIL check-$$check failed on $$edit, but not on $$expected"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0

.PHONY: check-utilization check-channels check-clocks check-flat-timing check-phys check-phys-cases phys-snapshot
