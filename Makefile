# Sturgeon-DPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-quad

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STAMP := python3 flow/common/stamp.py

# The platform's copy of a view where it has one, as the sign-off takes it
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(if $(filter RM_%,$(2)),sg13g2_sram,sg13g2_stdcell)/$(1)/$(2))
PYTHON := python3

export PDK_ROOT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS
export FLOW_COMMON := flow/common
export SIGNOFF_SDC_DIR := /opt/signoff

CI_TARGETS := ci-quad ci-top

# ---------------------------------------------------------------------------
# dpe_quad

QUAD := build/dpe_quad
QUAD_SDC := constraints/dpe_quad_func.sdc
QUAD_SHIFT_SDC := constraints/dpe_quad_shift.sdc
QUAD_DESIGN := designs/dpe_quad.json
QUAD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(QUAD_DESIGN)"))["files"]))')
QUAD_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
QUAD_FLOW := flow/common/platform.tcl flow/common/tracks.tcl flow/common/report.tcl flow/common/spares.tcl flow/common/spare_centres.py flow/quad/settings.tcl

# Synthesis
synth-quad: $(QUAD)/.dir
	DESIGN_TOP=dpe_quad SYNTH_NETLIST=$(QUAD)/1_synth.v SDC_FILE=$(QUAD_SDC) \
	SLOW_LIBS="$(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib)" \
	SRAM_SLOW_LIBS="$(foreach m,$(QUAD_SRAMS),$(call view,lib,$(m)_slow_1p08V_125C.lib))" \
	TECH_LEF=$(call view,lef,sg13g2_tech.lef) \
	$(synth_env) \
	RTL_FILES="$(QUAD_RTL)" \
	$(STAMP) $(QUAD)/stamps/0_synthesis --in $(QUAD_DESIGN) $(QUAD_RTL) $(QUAD_SDC) $(SYNTH_SCRIPT) \
	    --out $(QUAD)/1_synth.v --env $(SYNTH_ENV_NAMES) RTL_FILES SLOW_LIBS SRAM_SLOW_LIBS TECH_LEF -- \
	    '$(call synth_run,$(SYNTH_SCRIPT),$(QUAD)/logs/0_synthesis.log)'

# Layout stages, each from the database of the one before
export FLOW_QUAD := flow/quad
quad_env = STAGE_DIR=$(QUAD) SDC_FILE=$(QUAD_SDC) SHIFT_SDC_FILE=$(QUAD_SHIFT_SDC) NETLIST=$(QUAD)/1_synth.v
quad_stage = $(quad_env) $(STAMP) $(QUAD)/stamps/$(1) \
    --in flow/quad/$(1).tcl $(QUAD_FLOW) $(QUAD_SDC) $(QUAD_SHIFT_SDC) $(2) $(3) --out $(QUAD)/$(1).odb -- \
    '$(quad_env) $(call pnr_run,flow/quad/$(1).tcl,$(QUAD)/logs/$(1).log)'

quad-1_synth: synth-quad $(QUAD)/.dir
	$(call quad_stage,1_synth,$(QUAD)/1_synth.v)

quad-2_floorplan: quad-1_synth
	$(call quad_stage,2_floorplan,$(QUAD)/1_synth.odb)

quad-3_pdn: quad-2_floorplan
	$(call quad_stage,3_pdn,$(QUAD)/2_floorplan.odb)

quad-4_scan: quad-3_pdn
	$(call quad_stage,4_scan,$(QUAD)/3_pdn.odb)

quad-5_global_place: quad-4_scan
	$(call quad_stage,5_global_place,$(QUAD)/4_scan.odb,flow/quad/scan_stitch.tcl)

quad-6_detail_place: quad-5_global_place
	$(call quad_stage,6_detail_place,$(QUAD)/5_global_place.odb)

quad-7_cts: quad-6_detail_place
	$(call quad_stage,7_cts,$(QUAD)/6_detail_place.odb)

quad-8_shift_hold: quad-7_cts
	$(call quad_stage,8_shift_hold,$(QUAD)/7_cts.odb)

quad-9_global_route: quad-8_shift_hold
	$(call quad_stage,9_global_route,$(QUAD)/8_shift_hold.odb)

quad-10_detail_route: quad-9_global_route
	$(call quad_stage,10_detail_route,$(QUAD)/9_global_route.odb)

quad-11_eco: quad-10_detail_route
	$(call quad_stage,11_eco,$(QUAD)/10_detail_route.odb)

quad-12_fill: quad-11_eco
	$(call quad_stage,12_fill,$(QUAD)/11_eco.odb)

place-quad: quad-6_detail_place
route-quad: quad-10_detail_route

# GDS: the final DEF with the kit's cell and SRAM layouts
gds-quad: quad-12_fill
	$(STAMP) $(QUAD)/stamps/12_gds --in $(QUAD)/final.def flow/common/def2gds.py --out $(QUAD)/final.gds -- \
	    'klayout -zz -rd def=$(QUAD)/final.def -rd out=$(QUAD)/final.gds -rd kit=$(KIT) \
	     -rd srams="$(QUAD_SRAMS)" -rd top=dpe_quad -r flow/common/def2gds.py > $(QUAD)/logs/12_gds.log 2>&1'

# Abstract: one LEF, and a timing view for each corner from a session of its own
QUAD_CORNERS := slow typ fast
abstract-quad: quad-12_fill
	sed '/^\s*set_driving_cell/d' $(QUAD_SDC) > $(QUAD)/abstract.sdc
	$(PYTHON) flow/common/spef_corners.py $(QUAD)/12_fill.spef --prefix $(QUAD)/12_fill
	$(foreach corner,$(QUAD_CORNERS),\
	$(quad_env) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(QUAD)/abstract.sdc $(STAMP) $(QUAD)/stamps/13_abstract_$(corner) \
	    --in flow/quad/13_abstract.tcl $(QUAD_FLOW) $(QUAD)/abstract.sdc $(QUAD)/12_fill.odb $(QUAD)/12_fill_$(corner).spef \
	    --out $(QUAD)/abstract/dpe_quad_$(corner).lib --env ABSTRACT_CORNER -- \
	    '$(quad_env) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(QUAD)/abstract.sdc $(call pnr_run,flow/quad/13_abstract.tcl,$(QUAD)/logs/13_abstract_$(corner).log)' &&) true

# Early DEF for the sign-off's constraint check
early-def-quad: quad-6_detail_place
	$(quad_env) $(call pnr_run,flow/common/write_early_def.tcl,$(QUAD)/logs/early_def.log)

# Picture of the placed partition
doc/img/dpe_quad_placed.png: quad-6_detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(QUAD)/6_detail_place.def IMAGE=$@ \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -log $(QUAD)/logs/image.log flow/common/save_image.tcl > /dev/null 2>&1

# Picture of the routed partition
doc/img/dpe_quad_routed.png: gds-quad
	QT_QPA_PLATFORM=offscreen DEF=$(QUAD)/final.def IMAGE=$@ \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -log $(QUAD)/logs/image_routed.log flow/common/save_image.tcl > /dev/null 2>&1

# Picture of the routed partition with its spare cells marked
doc/img/dpe_quad_spares.png: gds-quad
	QT_QPA_PLATFORM=offscreen DEF=$(QUAD)/final.def IMAGE=$@ QUAD_LEF= \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -log $(QUAD)/logs/image_spares.log flow/common/spares_image.tcl > /dev/null 2>&1

image-quad: doc/img/dpe_quad_placed.png doc/img/dpe_quad_routed.png doc/img/dpe_quad_spares.png

# CI: through global placement, then the constraint, macro, supply and floorplan checks
QUAD_BAD_FLOORPLAN := tests/cases/floorplan_flipped_sram.tcl
ci-quad: quad-5_global_place
	$(quad_env) CHECK_STAGE=5_global_place $(call pnr_run,flow/quad/ci_checks.tcl,$(QUAD)/logs/ci_checks.log)
	@grep -E '^(PASS|FAIL)|passed' $(QUAD)/logs/ci_checks.log
	$(quad_env) SDC_FILE=$(QUAD_SHIFT_SDC) CHECK_SDC_ONLY=1 CHECK_STAGE=5_global_place \
	    $(call pnr_run,flow/quad/ci_checks.tcl,$(QUAD)/logs/ci_checks_shift.log)
	@grep -E '^(PASS|FAIL)|passed' $(QUAD)/logs/ci_checks_shift.log
	$(quad_env) CHECK_STAGE=5_global_place $(call pnr_run,flow/check_floorplan.tcl,$(QUAD)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)|passed' $(QUAD)/logs/check_floorplan.log
	@if $(quad_env) CHECK_STAGE=5_global_place CHECK_EDIT=$(QUAD_BAD_FLOORPLAN) \
	    $(call pnr_run,flow/check_floorplan.tcl,$(QUAD)/logs/check_floorplan_bad.log) > /dev/null; then \
	    echo "check_floorplan passed $(QUAD_BAD_FLOORPLAN)"; false; \
	else \
	    grep -E '^FAIL' $(QUAD)/logs/check_floorplan_bad.log; \
	    echo "check_floorplan rejects $(QUAD_BAD_FLOORPLAN)"; \
	fi

%/.dir:
	mkdir -p $* $*/stamps $*/logs $*/reports
	touch $@

.PHONY: synth-quad place-quad route-quad gds-quad abstract-quad early-def-quad image-quad ci-quad ci \
    $(foreach s,1_synth 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place 7_cts 8_shift_hold 9_global_route 10_detail_route 11_eco 12_fill,quad-$(s))

# ---------------------------------------------------------------------------
# Other levels and checks

-include flow/top/top.mk
include tools/sim.mk
include tools/phys.mk
include tools/eqcheck.mk
include model/murphi/model.mk
include checks/revision.mk
include flow/eco.mk


# ---------------------------------------------------------------------------
# Sign-off

SIGNOFF := signoff
CI_OUT := build/ci

# Lock, design, bench, coverage, mutants and the testbench's faults of both levels
ci-signoff:
	$(SIGNOFF) run signoff/dpe_top.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/dpe_top
	$(SIGNOFF) run signoff/dpe_quad.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/dpe_quad

# Constraints and taps of each placed level
ci-early-quad: quad-5_global_place
	$(SIGNOFF) run signoff/dpe_quad.toml --early $(QUAD)/5_global_place.def --out $(CI_OUT)/dpe_quad_early

ci-early-top: top-6_detail_place
	$(SIGNOFF) run signoff/dpe_top.toml --early $(TOP)/6_detail_place.def -D quad_views=$(QUAD_VIEWS) \
	    --out $(CI_OUT)/dpe_top_early

# Spare clusters of both placed levels
ci-spares: quad-5_global_place top-6_detail_place
	$(MAKE) check-spares-placed

CI_TARGETS += ci-early-quad ci-early-top ci-signoff ci-spares

# Every level from a clean checkout, then the sign-off and the project's own checks
# The equivalence checks prove both levels' final netlists equal to the RTL.
OWN_CHECKS := check-xprop check-stop-restart check-scan-shift check-clocks check-flat-timing \
    check-stop-restart-gates check-liberty check-antenna-strict check-utilization check-channels \
    check-clock-gates check-pins check-mutant-proof check-spares check-revision-final check-base $(EQUIVALENCE_CHECKS)

# Release 1.8's sign-off, with SIGNOFF_ARGS=--record renewing runs/signoff.csv
# and --release running the release bars. The views and own checks still run
# after a failed sign-off run, and the target then fails.
signoff: views
	@status=0; \
	$(SIGNOFF) run signoff/dpe_quad.toml $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/dpe_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) views-signoff || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	if [ $$status != 0 ]; then echo "make signoff: FAIL (a sign-off run, the views or an own check failed)"; fi; \
	exit $$status

.PHONY: ci-signoff ci-early-quad ci-early-top ci-spares signoff

# Every clock gate of both final netlists takes its test enable from scan_en
CLOCK_GATES := $(PYTHON) checks/phys/clock_gates.py
CLOCK_GATES_TOP := --forbid-clock clk_ro --allow u_clkrst.u_gate_ro.u_cell
check-clock-gates:
	$(CLOCK_GATES) $(QUAD)/final.v --top dpe_quad --min-gates $(if $(SYNTH_CLOCK_GATE),1,0)
	$(CLOCK_GATES) $(TOP)/final.v --top dpe_top $(CLOCK_GATES_TOP)

# The same check on a copy of the partition with one gate's test enable tied
# low, and on the top without the clk_ro stop gate's exemption, which must fail
CLOCK_GATES_CASE := tests/cases/clock_gate_tied.py
check-clock-gates-case:
	@mkdir -p build/clock-gates-case
	$(PYTHON) $(CLOCK_GATES_CASE) $(QUAD)/final.v build/clock-gates-case/dpe_quad.v
	@if $(CLOCK_GATES) build/clock-gates-case/dpe_quad.v --top dpe_quad; then \
	    echo "FAIL check-clock-gates passed $(CLOCK_GATES_CASE)"; false; \
	else echo "PASS check-clock-gates rejects $(CLOCK_GATES_CASE)"; fi
	@if $(CLOCK_GATES) $(TOP)/final.v --top dpe_top --forbid-clock clk_ro; then \
	    echo "FAIL check-clock-gates passed the clk_ro stop gate without its exemption"; false; \
	else echo "PASS check-clock-gates rejects a gate behind clk_ro"; fi

.PHONY: check-clock-gates check-clock-gates-case

# Outline, pins and pin order of both levels' LEFs, as release 1.1 has them
LEF_PINS := $(PYTHON) flow/common/lef_pins.py
PINS_RELEASE := signoff/release
check-pins:
	$(LEF_PINS) $(QUAD)/abstract/dpe_quad.lef --expect $(PINS_RELEASE)/dpe_quad_pins_1.1.txt
	$(LEF_PINS) $(TOP)/views/dpe_top.lef --expect $(PINS_RELEASE)/dpe_top_pins_1.1.txt

# The same check on a copy of the partition's LEF with one pin moved, which must fail
PINS_CASE := tests/cases/lef_pin_moved.py
check-pins-case:
	@mkdir -p build/pins-case
	$(PYTHON) $(PINS_CASE) $(QUAD)/abstract/dpe_quad.lef build/pins-case/dpe_quad.lef
	@if $(LEF_PINS) build/pins-case/dpe_quad.lef --expect $(PINS_RELEASE)/dpe_quad_pins_1.1.txt; then \
	    echo "FAIL check-pins passed $(PINS_CASE)"; false; \
	else echo "PASS check-pins rejects $(PINS_CASE)"; fi

.PHONY: check-pins check-pins-case

# Antennas across the partition edge, on the top's merged GDS, with a stricter
# copy of the kit's deck made at run time
ANTENNA := build/antenna
ANTENNA_TOP ?= $(TOP)
check-antenna-strict:
	@test -f $(ANTENNA_TOP)/final.gds || { echo "FAIL check-antenna-strict: no $(ANTENNA_TOP)/final.gds"; false; }
	@mkdir -p $(ANTENNA)
	@$(STAMP) $(ANTENNA)/stamp --in $(ANTENNA_TOP)/final.gds checks/phys/antenna_strict.sh --out $(ANTENNA)/dpe_top.lyrdb -- \
	    'checks/phys/antenna_strict.sh $(ANTENNA_TOP)/final.gds dpe_top $(ANTENNA)'
	@$(PYTHON) checks/phys/antenna_report.py $(ANTENNA)/dpe_top.lyrdb --summary $(ANTENNA)/summary.txt

# The strict deck on a gate whose long Metal2 wire reaches its diode only over
# Metal3, which the kit's deck passes: it must fail
check-antenna-strict-case:
	@mkdir -p $(ANTENNA)/case
	@$(PYTHON) tests/cases/antenna_late_diode.py $(ANTENNA)/case/late_diode.gds
	@checks/phys/antenna_strict.sh $(ANTENNA)/case/late_diode.gds ANT $(ANTENNA)/case
	@if $(PYTHON) checks/phys/antenna_report.py $(ANTENNA)/case/ANT.lyrdb --summary $(ANTENNA)/case/summary.txt; then \
	    echo "FAIL check-antenna-strict passed tests/cases/antenna_late_diode.py"; false; \
	else echo "check-antenna-strict rejects tests/cases/antenna_late_diode.py"; fi

.PHONY: check-antenna-strict check-antenna-strict-case

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
VIEWS := build/views
# The top's make is started afresh once the partition's views exist, since
# the choice between them and the provisional abstract is made when make reads
# flow/top/top.mk.
views:
	$(MAKE) gds-quad abstract-quad
	$(MAKE) gds-top abstract-views-top
	rm -rf $(VIEWS)/dpe_quad $(VIEWS)/dpe_top
	mkdir -p $(VIEWS)/dpe_quad $(VIEWS)/dpe_top
	cp $(QUAD)/final.gds $(QUAD)/final.v $(QUAD)/abstract/dpe_quad.lef $(QUAD)/abstract/dpe_quad_*.lib $(VIEWS)/dpe_quad/
	$(foreach corner,$(QUAD_CORNERS),cp $(QUAD)/12_fill_$(corner).spef $(VIEWS)/dpe_quad/dpe_quad_$(corner).spef &&) true
	cp $(QUAD_SDC) $(QUAD_SHIFT_SDC) $(VIEWS)/dpe_quad/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/views/dpe_top.lef $(TOP)/views/dpe_top_*.lib $(VIEWS)/dpe_top/
	$(foreach corner,$(TOP_CORNERS),cp $(TOP)/12_final_$(corner).spef $(VIEWS)/dpe_top/dpe_top_$(corner).spef &&) true
	cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(VIEWS)/dpe_top/
	ls -l $(VIEWS)/dpe_quad $(VIEWS)/dpe_top

# The top's hand-off Liberty and SPEF from the sign-off's extraction of the
# same layout, so that the views give the signed-off port timing
TOP_SIGNOFF := build/signoff/dpe_top
signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
views-signoff:
	$(PYTHON) flow/common/signoff_layout.py $(TOP_SIGNOFF)/report.json $(TOP)/final.def
	$(foreach corner,$(TOP_CORNERS),\
	$(top_env) STAGE_DIR=$(TOP) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP)/abstract.sdc \
	    ABSTRACT_SPEF=$(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef ABSTRACT_OUT=$(VIEWS)/dpe_top \
	    ABSTRACT_TABLES=$(TOP)/views/port_tables_signoff_$(corner).tsv \
	    $(call pnr_run,flow/top/14_abstract.tcl,$(TOP)/logs/views_signoff_$(corner).log) && \
	$(PYTHON) flow/top/port_tables.py $(VIEWS)/dpe_top/dpe_top_$(corner).lib --points $(TOP)/views/port_tables_signoff_$(corner).tsv && \
	cp $(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef $(VIEWS)/dpe_top/dpe_top_$(corner).spef &&) true
	rm -f $(VIEWS)/dpe_top/dpe_top_box.lef
	ls -l $(VIEWS)/dpe_top

.PHONY: views views-signoff

# Scan chain description, from the routed netlists of both levels
SCAN_DOC := doc/scan_chains.rst
SCAN_WORK := build/scan-work
SCAN_CASE := tests/cases/scan_chains_cut.txt
SCAN_TOP ?= $(TOP)
describe_scan = $(PYTHON) flow/common/describe_scan.py --quad $(QUAD) --top $(SCAN_TOP) --constraints constraints

scan-chains:
	$(describe_scan) --out $(SCAN_DOC)

# The description must refuse a partition netlist with one scan input cut
check-scan-chains-case:
	@mkdir -p $(SCAN_WORK)
	$(PYTHON) checks/sim/scan_chains.py --top dpe_quad --edit "$$(grep -v '^#' $(SCAN_CASE))" \
	    --output $(SCAN_WORK)/dpe_quad_cut.v $(QUAD)/final.v
	@if $(describe_scan) --quad-netlist $(SCAN_WORK)/dpe_quad_cut.v --out $(SCAN_WORK)/scan_chains_cut.rst \
	    > $(SCAN_WORK)/case.log 2>&1; then \
	    echo "FAIL scan-chains passed $(SCAN_CASE)"; false; \
	elif ! grep -q 'chain 1 is broken after 100 flops' $(SCAN_WORK)/case.log; then \
	    cat $(SCAN_WORK)/case.log; echo "FAIL scan-chains failed on $(SCAN_CASE) for another reason"; false; \
	else \
	    grep -m 1 'broken' $(SCAN_WORK)/case.log; echo "scan-chains rejects $(SCAN_CASE)"; \
	fi

.PHONY: scan-chains check-scan-chains-case

# Small copy of the top's picture for the README
doc/img/dpe_top_small.png: doc/img/dpe_top_placed.png
	convert $< -resize 800x $@

# Continuous integration, after every include has added its targets
ci: $(CI_TARGETS)
