# ECO of the released top, included by the project Makefile
#
# The change to the RTL and the testbenches stands as a patch, applied to a
# copy in the build folder. The patched copy is synthesized like the top, the
# plan compares that netlist with the release's, and the stages edit the
# release's routed database.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/dpe_top
ECO_PATCH := eco/clk_lat.patch
ECO_TREES := rtl tb model designs checks/sim
ECO_SOURCES = $(shell find $(ECO_TREES) -type f \( -name '*.sv' -o -name '*.json' -o -name '*.py' \) | sort)
ECO_DESIGN := $(ECO_SRC)/dpe_top_eco.json
ECO_START := $(TOP)/final.odb
ECO_FLOW := flow/common/platform.tcl flow/top/settings.tcl flow/top/summary.tcl flow/eco/settings.tcl flow/eco/eco.tcl
export FLOW_ECO := flow/eco

# Patched copy of the sources, and a design description that points into it
eco-src:
	@mkdir -p $(ECO)/stamps
	$(STAMP) $(ECO)/stamps/0_src --in $(ECO_PATCH) $(ECO_SOURCES) flow/eco/design_json.py --out $(ECO_DESIGN) -- \
	    'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/ && \
	     patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	     $(PYTHON) flow/eco/design_json.py $(ECO_SRC)/designs/dpe_top.json --root $(ECO_SRC) --out $(ECO_DESIGN)'

# Synthesis of the patched top, as synth-top
eco_rtl = $$($(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_SRC)/designs/dpe_top.json"))["files"] if f != "rtl/dpe_quad.sv" and not f.startswith(("rtl/quad_", "rtl/sram_sp_"))))' | sed 's|rtl/|$(ECO_SRC)/rtl/|g')
eco-synth: eco-src abstract-top
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	RTL_FILES="$(eco_rtl)" DESIGN_TOP=dpe_top SYNTH_NETLIST=$(ECO_TOP)/1_synth.v SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	SLOW_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	SRAM_SLOW_LIBS="$(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) $(QUAD_LIB_SLOW)" \
	TECH_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
	$(STAMP) $(ECO_TOP)/stamps/0_synthesis --in $(ECO_DESIGN) $(eco_rtl) $(TOP_SDC) $(SYNTH_SCRIPT) $(QUAD_LIB_SLOW) \
	    --out $(ECO_TOP)/1_synth.v --env DONT_USE_CELLS RTL_FILES SRAM_SLOW_LIBS -- \
	    '$(call synth_run,$(SYNTH_SCRIPT),$(ECO_TOP)/logs/0_synthesis.log)'

# Plan: the registers, ports and macro pins whose logic changed, and the
# cells that make the new logic
ECO_LIBS := $(QUAD_LIB_SLOW) $(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
ECO_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
eco-plan: eco-synth top-12_final
	$(STAMP) $(ECO_TOP)/stamps/0_plan --in flow/eco/plan.py $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v $(TOP)/final.v $(ECO_LIBS) \
	    --out $(ECO_TOP)/plan.tcl $(ECO_TOP)/reports/plan.txt $(ECO_TOP)/removed.toml -- \
	    '$(PYTHON) flow/eco/plan.py --old-synth $(TOP)/1_synth.v --new-synth $(ECO_TOP)/1_synth.v --routed $(TOP)/final.v \
	     $(foreach lib,$(ECO_LIBS),--liberty $(lib)) --cells $(ECO_CELLS) \
	     --out $(ECO_TOP)/plan.tcl --summary $(ECO_TOP)/reports/plan.txt --removed $(ECO_TOP)/removed.toml'

# Layout stages on the release's routed database
eco_env = STAGE_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) ECO_START=$(ECO_START) \
    ECO_PLAN=$(ECO_TOP)/plan.tcl THREADS=$(TOP_THREADS)
eco_stage = $(eco_env) $(3) $(STAMP) $(ECO_TOP)/stamps/$(1) \
    --in flow/eco/$(2).tcl $(ECO_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(QUAD_LEF) $(QUAD_LIB_SLOW) $(QUAD_LIB_FAST) $(4) \
    --out $(ECO_TOP)/$(1).odb -- \
    '$(eco_env) $(3) $(call pnr_run,flow/eco/$(2).tcl,$(ECO_TOP)/logs/$(1).log)'

eco-1_patch: eco-plan
	$(call eco_stage,1_patch,1_patch,,$(ECO_START) $(ECO_TOP)/plan.tcl)

eco-2_repair: eco-1_patch
	$(call eco_stage,2_repair,repair,ECO_STAGE=2_repair ECO_MODE=func ECO_FROM=1_patch,$(ECO_TOP)/1_patch.odb)

eco-3_shift_hold: eco-2_repair
	$(call eco_stage,3_shift_hold,repair,ECO_STAGE=3_shift_hold ECO_MODE=shift ECO_FROM=2_repair,$(ECO_TOP)/2_repair.odb)

eco-4_final: eco-3_shift_hold
	$(call eco_stage,4_final,4_final,,$(ECO_TOP)/3_shift_hold.odb)

# GDS of the ECO's top, with the release's partition
gds-eco: eco-4_final
	$(STAMP) $(ECO_TOP)/stamps/5_gds --in $(ECO_TOP)/final.def flow/top/merge_gds.py $(QUAD_LEF) $(QUAD_GDS) \
	    --out $(ECO_TOP)/final.gds -- \
	    'klayout -zz -rd def=$(ECO_TOP)/final.def -rd out=$(ECO_TOP)/final.gds -rd kit=$(KIT) \
	     -rd srams="$(TOP_SRAMS)" -rd top=dpe_top -rd blocks="dpe_quad:$(QUAD_LEF):$(QUAD_GDS)" \
	     -r flow/top/merge_gds.py > $(ECO_TOP)/logs/5_gds.log 2>&1'

# Abstract of the ECO's top: one LEF, and a timing view for each corner from a session of its own
abstract-views-eco: gds-eco
	sed '/^\s*set_driving_cell/d' $(TOP_SDC) > $(ECO_TOP)/abstract.sdc
	$(PYTHON) flow/common/spef_corners.py $(ECO_TOP)/12_final.spef --prefix $(ECO_TOP)/12_final
	$(foreach corner,$(TOP_CORNERS),\
	STAGE_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(ECO_TOP)/abstract.sdc \
	ABSTRACT_TABLES=$(ECO_TOP)/views/port_tables_$(corner).tsv \
	$(STAMP) $(ECO_TOP)/stamps/6_abstract_$(corner) \
	    --in $(TOP_VIEWS_FLOW) $(TOP_FLOW) $(TOP_SDC) $(ECO_TOP)/abstract.sdc $(ECO_TOP)/final.odb $(ECO_TOP)/12_final_$(corner).spef \
	        $(QUAD_LEF) $(QUAD_VIEWS)/dpe_quad_$(corner).lib \
	    --out $(ECO_TOP)/views/dpe_top_$(corner).lib --env ABSTRACT_CORNER -- \
	    'STAGE_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(ECO_TOP)/abstract.sdc \
	     ABSTRACT_TABLES=$(ECO_TOP)/views/port_tables_$(corner).tsv \
	     $(call pnr_run,flow/top/14_abstract.tcl,$(ECO_TOP)/logs/6_abstract_$(corner).log) && \
	     $(PYTHON) flow/top/port_tables.py $(ECO_TOP)/views/dpe_top_$(corner).lib --points $(ECO_TOP)/views/port_tables_$(corner).tsv' &&) true
	$(PYTHON) flow/top/lef_outline.py --def $(ECO_TOP)/final.def --lef $(ECO_TOP)/views/dpe_top_box.lef --out $(ECO_TOP)/views/dpe_top.lef

eco: abstract-views-eco

.PHONY: eco-src eco-synth eco-plan eco-1_patch eco-2_repair eco-3_shift_hold eco-4_final gds-eco abstract-views-eco eco

# Pictures of the ECO's top with the new cells marked, the whole die and the
# spine where most of them stand
doc/img/dpe_top_eco.png: gds-eco
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_TOP)/final.def IMAGE=$@ IMAGE_ZOOM=doc/img/dpe_top_eco_zoom.png QUAD_LEF=$(QUAD_LEF) \
	    ECO_CELLS=$(ECO_TOP)/3_shift_hold.cells \
	    openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -log $(ECO_TOP)/logs/image.log flow/eco/image.tcl > /dev/null 2>&1
	convert $@ -colors 64 $@
	convert doc/img/dpe_top_eco_zoom.png -colors 64 doc/img/dpe_top_eco_zoom.png

image-eco: doc/img/dpe_top_eco.png

.PHONY: image-eco

# CI: the patched stop-and-restart testbench on the patched RTL
ci-eco: eco-src
	$(MAKE) check-stop-restart SIM_RTL_ROOT=$(ECO_SRC) SIM_DESIGN_DIR=$(ECO_SRC)/designs SIM_BENCH_DIR=$(ECO_SRC)/checks/sim \
	    SIM_OUT=build/simchecks-eco

CI_TARGETS += ci-eco

.PHONY: ci-eco
