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

# Worst setup path into each endpoint set of PHYS_PATHS, with the clock paths
# expanded, read in a session of the partition alone and in a flat one at
# the slow corner (a reading, not a check)
PHYS_PATHS ?= u_quad0/u_em.s10_r_product*/D
report-paths:
	@rm -rf $(PHYS)/paths && mkdir -p $(PHYS)/paths
	@PHYS_PATHS='$(subst u_quad0/,,$(PHYS_PATHS))' PHYS_TASK=paths PHYS_MODE=func PHYS_CORNER=slow PHYS_QUAD=$(PHYS_QUAD) \
	    PHYS_TOP=$(PHYS)/paths/no_top $(call phys_run,$(PHYS_SCRIPTS)/flat.tcl,$(PHYS)/paths/partition_func_slow)
	@PHYS_PATHS='$(PHYS_PATHS)' $(call flat_run,paths,func,slow)
	@mv $(PHYS)/paths/func_slow.record $(PHYS)/paths/flat_func_slow.record
	@mv $(PHYS)/paths/func_slow.record.paths $(PHYS)/paths/flat_func_slow.record.paths
	@ls $(PHYS)/paths

# Rising clock arrivals at each pin set of PHYS_ARRIVALS (clock=pattern), in a
# session of the partition alone at both corners (a reading, not a check)
PHYS_ARRIVALS ?= clk_tdc=u_fifo.g_entry*.data*/CLK clk_tdc=u_fifo.wr_gray*/CLK
report-arrivals:
	@rm -rf $(PHYS)/arrivals && mkdir -p $(PHYS)/arrivals
	@$(foreach corner,$(PHYS_CORNERS),PHYS_ARRIVALS='$(PHYS_ARRIVALS)' PHYS_TASK=arrivals PHYS_MODE=func \
	    PHYS_CORNER=$(corner) PHYS_QUAD=$(PHYS_QUAD) PHYS_TOP=$(PHYS)/arrivals/no_top \
	    $(call phys_run,$(PHYS_SCRIPTS)/flat.tcl,$(PHYS)/arrivals/partition_func_$(corner));)
	@cat $(PHYS)/arrivals/*.record

# Narrowest clk_core pulses, flat, in the functional mode at both corners,
# for the duty cycle that the block needs (a reading, not a check)
report-pulses:
	@rm -rf $(PHYS)/pulses && mkdir -p $(PHYS)/pulses
	@$(foreach corner,$(PHYS_CORNERS),$(call flat_run,pulses,func,$(corner));)
	@cat $(PHYS)/pulses/*.record

# Run every check, even after one has failed
check-phys:
	@failed=0; \
	for check in utilization channels clocks flat-timing spares; do \
	    $(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) check-$$check || failed=1; \
	done; \
	test $$failed = 0

# Copy what the checks read, so that a flow that runs meanwhile cannot mix
# two of its runs into one reading; then run with PHYS_QUAD and PHYS_TOP
# set to the copies
PHYS_COPIED := 2_floorplan.odb 5_global_place.odb 6_detail_place.odb final.odb final.v
phys-snapshot:
	@rm -rf $(PHYS)/snapshot && mkdir -p $(PHYS)/snapshot/dpe_quad $(PHYS)/snapshot/dpe_top
	cp -p $(addprefix $(PHYS_QUAD)/,$(PHYS_COPIED) 12_fill.spef 12_fill_slow.spef 12_fill_fast.spef) $(PHYS)/snapshot/dpe_quad/
	cp -p $(addprefix $(PHYS_TOP)/,$(PHYS_COPIED) 12_final.spef 12_final_slow.spef 12_final_fast.spef) $(PHYS)/snapshot/dpe_top/

# ---------------------------------------------------------------------------
# The top's Liberty views against the routed top's port timing, one corner a
# session, on the sign-off's parasitics or with LIBERTY_SPEF=flow on the
# flow's own extraction, which the views were written from

LIBERTY_CORNERS := slow fast
LIBERTY_TOLERANCE_PS ?= 20
LIBERTY_TOLERANCE_PCT ?= 0.5
LIBERTY_SIGNOFF ?= build/signoff/dpe_top
LIBERTY_SPEF ?= signoff
LIBERTY_VIEW_DIR ?= build/views/dpe_top
LIBERTY_DELAY_DERATE ?= 0.95 1.05
LIBERTY_OUT = $(PHYS)/liberty
liberty_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
liberty_spef = $(if $(filter flow,$(LIBERTY_SPEF)),$(PHYS_TOP)/12_final.spef,$(LIBERTY_SIGNOFF)/parasitics/$(call liberty_corner_name,$(1)).spef)
liberty_run = PHYS_CORNER=$(1) PHYS_TOP=$(PHYS_TOP) PHYS_QUAD_VIEWS=$(PHYS_QUAD)/abstract PHYS_TOP_SPEF=$(call liberty_spef,$(1)) \
    PHYS_PORTS=$(LIBERTY_OUT)/ports_$(1).tsv $(call phys_run,$(PHYS_SCRIPTS)/liberty_ports.tcl,$(LIBERTY_OUT)/ports_$(1))
liberty_compare = python3 $(PHYS_SCRIPTS)/liberty_check.py --tolerance-ps $(LIBERTY_TOLERANCE_PS) --tolerance-pct $(LIBERTY_TOLERANCE_PCT) --delay-derate $(LIBERTY_DELAY_DERATE) \
    $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner) $(1)/dpe_top_$(corner).lib $(LIBERTY_OUT)/ports_$(corner).tsv) \
    $(if $(filter flow,$(LIBERTY_SPEF)),,--signoff $(LIBERTY_SIGNOFF)/report.json)

liberty-ports:
	@rm -rf $(LIBERTY_OUT) && mkdir -p $(LIBERTY_OUT)
	@$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_run,$(corner));)

check-liberty: liberty-ports
	@$(call liberty_compare,$(LIBERTY_VIEW_DIR)) --details $(LIBERTY_OUT)/details.tsv --summary $(PHYS)/liberty.txt

# A bad copy of the slow view, made at run time, must fail on the item it
# breaks, which passes on the view itself.
LIBERTY_CASES := \
    arc:FAIL.slow.frame_start.hold.rise: \
    pin:FAIL.slow.port.frame_start: \
    extra:FAIL.slow.port.frame_start_spare: \
    table:FAIL.slow:.cannot.run,.*dpe_top_slow.lib:[0-9]+:.*values \
    syntax:FAIL.slow:.cannot.run,.*dpe_top_slow.lib:[0-9]+:.expected \
    missing:FAIL.slow:.cannot.run,.*is.missing

check-liberty-cases:
	@$(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) liberty-ports PHYS=$(PHYS)/cases
	@$(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) liberty-case-compare PHYS=$(PHYS)/cases

liberty-case-compare:
	@set -f; failed=0; base=$(LIBERTY_OUT)/base.out; \
	$(call liberty_compare,$(LIBERTY_VIEW_DIR)) --summary $(LIBERTY_OUT)/base.txt > $$base 2>&1; \
	for case in $(LIBERTY_CASES); do \
	    kind=$${case%%:*}; expected=$${case#*:}; views=$(LIBERTY_OUT)/$$kind; out=$$views.out; \
	    echo "-- check-liberty on a copy of the slow view ($$kind)"; \
	    mkdir -p $$views && cp $(LIBERTY_VIEW_DIR)/dpe_top_fast.lib $$views/; \
	    python3 tests/cases/liberty_bad_copy.py $$kind $(LIBERTY_VIEW_DIR)/dpe_top_slow.lib $$views/dpe_top_slow.lib || failed=1; \
	    if grep -qE "^$$expected" $$base; then \
	        echo "FAIL check-liberty already fails on $$expected without the edit"; failed=1; \
	    elif $(call liberty_compare,$$views) --summary $$views.txt > $$out 2>&1; then \
	        echo "FAIL check-liberty passed the $$kind copy"; failed=1; \
	    elif grep -qE "^$$expected" $$out; then \
	        grep -E "^$$expected" $$out | tail -1; \
	        echo "PASS check-liberty rejects the $$kind copy"; \
	    else \
	        echo "FAIL check-liberty failed on the $$kind copy, but not on $$expected"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0

# ---------------------------------------------------------------------------
# Spare clusters of both levels, placed and final

SPARE_STAGES ?= 6_detail_place final
spare_run = PHYS_LEVEL=$(1) PHYS_STAGE=$(2) PHYS_DB=$(3)/$(2).odb FLOW_COMMON=flow/common \
    $(call phys_run,$(PHYS_SCRIPTS)/spares.tcl,$(PHYS)/spares/$(1)_$(2))

check-spares:
	@rm -rf $(PHYS)/spares && mkdir -p $(PHYS)/spares
	@$(foreach stage,$(SPARE_STAGES),$(call spare_run,dpe_quad,$(stage),$(PHYS_QUAD));)
	@$(foreach stage,$(SPARE_STAGES),$(call spare_run,dpe_top,$(stage),$(PHYS_TOP));)
	@$(PHYS_COLLECT) --check check-spares --summary $(PHYS)/spares.txt \
	    $(foreach level,dpe_quad dpe_top,$(foreach stage,$(SPARE_STAGES),$(PHYS)/spares/$(level)_$(stage).record))

# CI reads the partition after global placement and the top after detailed placement
check-spares-placed:
	@mkdir -p $(PHYS)/spares && rm -f $(PHYS)/spares/dpe_quad_5_global_place.record $(PHYS)/spares/dpe_top_6_detail_place.record
	@$(call spare_run,dpe_quad,5_global_place,$(PHYS_QUAD)) | sed 's/^/dpe_quad: /'
	@PHYS_PROVISIONAL=$(if $(filter $(TOP)/abstract,$(QUAD_VIEWS)),1,0) \
	    $(call spare_run,dpe_top,6_detail_place,$(PHYS_TOP)) | sed 's/^/dpe_top: /'
	@$(PHYS_COLLECT) --check check-spares-placed --summary $(PHYS)/spares_placed.txt \
	    $(PHYS)/spares/dpe_quad_5_global_place.record $(PHYS)/spares/dpe_top_6_detail_place.record

# ---------------------------------------------------------------------------
# Each check must fail on its bad input

PHYS_CASES := \
    utilization:phys_utilization_box_die:FAIL.utilization.dpe_top \
    channels:phys_channel_moved:FAIL.orientation.u_quad2 \
    clocks:phys_clock_late_leaf:FAIL.clk_core.slow.skew \
    flat-timing:phys_timing_slow_boundary:FAIL.setup.func.slow.into.u_quad1 \
    spares:phys_spare_buffer_removed:FAIL.every.spare.cluster.holds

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

.PHONY: report-paths report-arrivals report-pulses check-utilization check-channels check-clocks check-flat-timing check-spares check-spares-placed check-phys check-phys-cases phys-snapshot \
    liberty-ports check-liberty check-liberty-cases liberty-case-compare

# ---------------------------------------------------------------------------
# Timing exceptions of both levels on their routed databases, with the SDC as
# the flow reads it and with the sign-off's case analysis, beside a sign-off run

EXCEPTIONS ?= build/exceptions-work
EXCEPTIONS_SIGNOFF ?= build/signoff
exceptions_run = PHYS_LEVEL=$(1) PHYS_MODE=$(2) PHYS_READING=$(3) PHYS_DB=$(4)/final.odb PHYS_SPEF=$(4)/$(5) \
    QUAD_LEF=$(PHYS_QUAD)/abstract/dpe_quad.lef QUAD_LIB_SLOW=$(PHYS_QUAD)/abstract/dpe_quad_slow.lib \
    QUAD_LIB_FAST=$(PHYS_QUAD)/abstract/dpe_quad_fast.lib \
    $(call phys_run,$(PHYS_SCRIPTS)/exceptions.tcl,$(EXCEPTIONS)/sessions/$(1)_$(2)_$(3))

report-exceptions:
	@rm -rf $(EXCEPTIONS)/sessions && mkdir -p $(EXCEPTIONS)/sessions
	@$(foreach mode,func shift,$(foreach reading,flow signoff,$(call exceptions_run,dpe_quad,$(mode),$(reading),$(PHYS_QUAD),12_fill.spef);))
	@$(foreach mode,func shift,$(foreach reading,flow signoff,$(call exceptions_run,dpe_top,$(mode),$(reading),$(PHYS_TOP),12_final.spef);))
	@python3 $(PHYS_SCRIPTS)/exceptions_report.py --records $(EXCEPTIONS)/sessions --signoff $(EXCEPTIONS_SIGNOFF) \
	    --flow-summary dpe_quad $(PHYS_QUAD)/reports/12_fill.summary --flow-summary dpe_top $(PHYS_TOP)/reports/12_final.summary \
	    --out $(EXCEPTIONS)/exceptions.rst

# Passes only when the bad crossing bound of the case fails its own line
EXCEPTIONS_CASE := tests/cases/phys_exception_same_clock.tcl
report-exceptions-case:
	@mkdir -p $(EXCEPTIONS)/case
	@echo "-- report-exceptions on $(EXCEPTIONS_CASE)"
	@if $(MAKE) --no-print-directory -f $(PHYS_MAKEFILE) report-exceptions EXCEPTIONS=$(EXCEPTIONS)/case \
	        PHYS_EDIT=$(EXCEPTIONS_CASE) > $(EXCEPTIONS)/case.out 2>&1; then \
	    echo "FAIL report-exceptions passed $(EXCEPTIONS_CASE)"; false; \
	elif grep -E "^FAIL func (flow|signoff) $(notdir $(EXCEPTIONS_CASE)):" $(EXCEPTIONS)/case.out; then \
	    echo "PASS report-exceptions rejects $(EXCEPTIONS_CASE)"; \
	else \
	    echo "FAIL report-exceptions failed on $(EXCEPTIONS_CASE), but not on its bound"; false; \
	fi

.PHONY: report-exceptions report-exceptions-case
