# dpe_top targets, included by the project Makefile

TOP := build/dpe_top
TOP_SDC := constraints/dpe_top_func.sdc
TOP_SHIFT_SDC := constraints/dpe_top_shift.sdc
TOP_DESIGN := designs/dpe_top.json
TOP_RTL := $(filter-out rtl/dpe_quad.sv rtl/quad_% rtl/sram_sp_%,\
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))
TOP_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_FLOW := flow/common/platform.tcl flow/common/tracks.tcl flow/common/spares.tcl flow/common/spare_centres.py flow/common/spef_corners.py flow/top/settings.tcl flow/top/summary.tcl
TOP_THREADS := 4


# Partition views: the hardened partition's once they exist, else a
# provisional abstract of the estimated size
QUAD_ABSTRACT := build/dpe_quad/abstract
ifneq ($(wildcard $(QUAD_ABSTRACT)/dpe_quad.lef),)
QUAD_VIEWS := $(QUAD_ABSTRACT)
else
QUAD_VIEWS := $(TOP)/abstract
endif
export QUAD_LEF := $(QUAD_VIEWS)/dpe_quad.lef
export QUAD_LIB_SLOW := $(QUAD_VIEWS)/dpe_quad_slow.lib
export QUAD_LIB_FAST := $(QUAD_VIEWS)/dpe_quad_fast.lib
export FLOW_TOP := flow/top

$(TOP)/abstract/dpe_quad.lef: flow/top/quad_abstract.py
	$(PYTHON) flow/top/quad_abstract.py --width 1160 --height 1160 --out $(TOP)/abstract

abstract-top: $(if $(filter $(TOP)/abstract,$(QUAD_VIEWS)),$(TOP)/abstract/dpe_quad.lef)

# Synthesis, with the partitions as black boxes from their slow view
synth-top: abstract-top $(TOP)/.dir
	DESIGN_TOP=dpe_top SYNTH_NETLIST=$(TOP)/1_synth.v SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	SLOW_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	SRAM_SLOW_LIBS="$(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) $(QUAD_LIB_SLOW)" \
	TECH_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(synth_env) \
	RTL_FILES="$(TOP_RTL)" \
	$(STAMP) $(TOP)/stamps/0_synthesis --in $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(QUAD_LIB_SLOW) \
	    --out $(TOP)/1_synth.v --env $(SYNTH_ENV_NAMES) RTL_FILES SRAM_SLOW_LIBS -- \
	    '$(call synth_run,$(SYNTH_SCRIPT),$(TOP)/logs/0_synthesis.log)'

# Layout stages, each from the database of the one before
top_env = STAGE_DIR=$(TOP) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) NETLIST=$(TOP)/1_synth.v THREADS=$(TOP_THREADS)
top_stage = $(top_env) $(STAMP) $(TOP)/stamps/$(1) \
    --in flow/top/$(1).tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(QUAD_LEF) $(QUAD_LIB_SLOW) $(QUAD_LIB_FAST) $(2) \
    --out $(TOP)/$(1).odb --env QUAD_LEF -- \
    '$(top_env) $(call pnr_run,flow/top/$(1).tcl,$(TOP)/logs/$(1).log)'

top-1_synth: synth-top
	$(call top_stage,1_synth,$(TOP)/1_synth.v)

top-2_floorplan: top-1_synth
	$(call top_stage,2_floorplan,$(TOP)/1_synth.odb)

top-3_pdn: top-2_floorplan
	$(call top_stage,3_pdn,$(TOP)/2_floorplan.odb)

top-4_scan: top-3_pdn
	$(call top_stage,4_scan,$(TOP)/3_pdn.odb)

top-5_global_place: top-4_scan
	$(call top_stage,5_global_place,$(TOP)/4_scan.odb flow/top/scan_stitch.tcl)

top-6_detail_place: top-5_global_place
	$(call top_stage,6_detail_place,$(TOP)/5_global_place.odb)

top-7_cts: top-6_detail_place
	$(call top_stage,7_cts,$(TOP)/6_detail_place.odb)

top-8_shift_hold: top-7_cts
	$(call top_stage,8_shift_hold,$(TOP)/7_cts.odb)

top-9_global_route: top-8_shift_hold
	$(call top_stage,9_global_route,$(TOP)/8_shift_hold.odb)

top-10_detail_route: top-9_global_route
	$(call top_stage,10_detail_route,$(TOP)/9_global_route.odb)

top-11_eco: top-10_detail_route
	$(call top_stage,11_eco,$(TOP)/10_detail_route.odb)

top-12_final: top-11_eco
	$(call top_stage,12_final,$(TOP)/11_eco.odb)

place-top: top-6_detail_place
route-top: top-10_detail_route

# GDS: the final DEF with the cell, SRAM and partition layouts
QUAD_GDS := build/dpe_quad/final.gds
gds-top: top-12_final
	$(STAMP) $(TOP)/stamps/13_gds --in $(TOP)/final.def flow/top/merge_gds.py $(QUAD_LEF) $(QUAD_GDS) \
	    --out $(TOP)/final.gds -- \
	    'klayout -zz -rd def=$(TOP)/final.def -rd out=$(TOP)/final.gds -rd kit=$(KIT) \
	     -rd srams="$(TOP_SRAMS)" -rd top=dpe_top -rd blocks="dpe_quad:$(QUAD_LEF):$(QUAD_GDS)" \
	     -r flow/top/merge_gds.py > $(TOP)/logs/13_gds.log 2>&1'

# Picture of the placed top
# The picture hides the supply wiring, which only the GUI's display controls
# can do, so the open tool runs its GUI on an offscreen display.
doc/img/dpe_top_placed.png: top-6_detail_place
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/6_detail_place.def IMAGE=$@ QUAD_LEF=$(QUAD_LEF) \
	    openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP)/logs/image.log flow/top/image.tcl > /dev/null 2>&1

# Picture of the routed top
doc/img/dpe_top_routed.png: gds-top
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def IMAGE=$@ QUAD_LEF=$(QUAD_LEF) \
	    openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP)/logs/image_routed.log flow/top/image.tcl > /dev/null 2>&1

image-top: doc/img/dpe_top_placed.png doc/img/dpe_top_routed.png

.PHONY: abstract-top synth-top place-top route-top gds-top image-top \
    $(foreach s,1_synth 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place 7_cts 8_shift_hold 9_global_route 10_detail_route 11_eco 12_final,top-$(s))

# CI: placement on the views at hand, held to the placed clk_core goal
ci-top: top-6_detail_place
	awk '$$1 == "setup_slack_clk_core_ns" { print "placed clk_core setup slack " $$2 " ns (goal -0.43 or better)"; exit ($$2 < -0.43) }' \
	    $(TOP)/reports/6_place.summary

.PHONY: ci-top

# Abstract of the top: one LEF, and a timing view for each corner from a session of its own
# The session times the port arcs again at the budget's drive and load, and
# port_tables.py puts those tables into the view.
TOP_CORNERS := slow typ fast
TOP_VIEWS_FLOW := flow/top/14_abstract.tcl flow/top/port_tables.tcl flow/top/port_tables.py
export QUAD_VIEWS
abstract-views-top: top-12_final
	sed '/^\s*set_driving_cell/d' $(TOP_SDC) > $(TOP)/abstract.sdc
	$(PYTHON) flow/common/spef_corners.py $(TOP)/12_final.spef --prefix $(TOP)/12_final
	$(foreach corner,$(TOP_CORNERS),\
	$(top_env) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP)/abstract.sdc ABSTRACT_TABLES=$(TOP)/views/port_tables_$(corner).tsv \
	$(STAMP) $(TOP)/stamps/14_abstract_$(corner) \
	    --in $(TOP_VIEWS_FLOW) $(TOP_FLOW) $(TOP_SDC) $(TOP)/abstract.sdc $(TOP)/final.odb $(TOP)/12_final_$(corner).spef $(QUAD_LEF) \
	        $(QUAD_VIEWS)/dpe_quad_$(corner).lib \
	    --out $(TOP)/views/dpe_top_$(corner).lib --env ABSTRACT_CORNER -- \
	    '$(top_env) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP)/abstract.sdc ABSTRACT_TABLES=$(TOP)/views/port_tables_$(corner).tsv \
	     $(call pnr_run,flow/top/14_abstract.tcl,$(TOP)/logs/14_abstract_$(corner).log) && \
	     $(PYTHON) flow/top/port_tables.py $(TOP)/views/dpe_top_$(corner).lib --points $(TOP)/views/port_tables_$(corner).tsv' &&) true
	$(PYTHON) flow/top/lef_outline.py --def $(TOP)/final.def --lef $(TOP)/views/dpe_top_box.lef --out $(TOP)/views/dpe_top.lef

.PHONY: abstract-views-top
