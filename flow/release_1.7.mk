# Release 1.7: the buffer-full fix as a patch to a copy of the sources, and in
# metal on release 1.6's top (eco-top with eco/dpe_top_buffer_full.txt)
#
# The Makefile does not include this file. It runs at commit 5140d2c, whose
# tree holds release 1.6's sources, and is kept as the record of release
# 1.7's build. There it was part of flow/eco.mk, with make signoff running
# views-eco, eco-synth and these checks.

ECO_TOP_EDITS := eco/dpe_top_buffer_full.txt

ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/dpe_top
ECO_PATCH := eco/buffer_full.patch
ECO_TREES := rtl tb designs checks/sim checks/revision.mk
ECO_SOURCES = $(shell find $(ECO_TREES) -type f | sort)
ECO_DESIGN := $(ECO_SRC)/dpe_top_eco.json
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_REVISION_ID = $$(sed -n 's/^REVISION_ID := //p' $(ECO_SRC)/checks/revision.mk)

# Copy the sources, patch them and describe the copy
eco-src:
	@mkdir -p build/eco/stamps
	$(STAMP) build/eco/stamps/0_src --in $(ECO_PATCH) $(ECO_SOURCES) flow/common/eco_design.py --out $(ECO_DESIGN) -- \
	    'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/ && \
	     patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && \
	     $(PYTHON) flow/common/eco_design.py $(ECO_SRC)/designs/dpe_top.json --root $(ECO_SRC) --out $(ECO_DESIGN)'

# Synthesize the patched top as synth-top does
eco-synth: eco-src abstract-top $(ECO_SYNTH)/.dir
	DESIGN_TOP=dpe_top SYNTH_NETLIST=$(ECO_SYNTH)/1_synth.v SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	SLOW_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	SRAM_SLOW_LIBS="$(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) $(QUAD_LIB_SLOW)" \
	TECH_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(synth_env) \
	RTL_FILES="$(ECO_TOP_RTL)" \
	$(STAMP) $(ECO_SYNTH)/stamps/0_synthesis --in $(ECO_DESIGN) $(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(QUAD_LIB_SLOW) \
	    --out $(ECO_SYNTH)/1_synth.v --env $(SYNTH_ENV_NAMES) RTL_FILES SRAM_SLOW_LIBS -- \
	    '$(call synth_run,$(SYNTH_SCRIPT),$(ECO_SYNTH)/logs/0_synthesis.log)'

# Timing views of the ECO's top for each corner, each from a session of its
# own, and its LEF
abstract-views-top-eco: eco-top
	sed '/^\s*set_driving_cell/d' $(TOP_SDC) > $(TOP_ECO)/abstract.sdc
	$(foreach corner,$(TOP_CORNERS),\
	$(top_env) STAGE_DIR=$(TOP_ECO) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP_ECO)/abstract.sdc \
	ABSTRACT_TABLES=$(TOP_ECO)/views/port_tables_$(corner).tsv \
	$(STAMP) $(TOP_ECO)/stamps/16_abstract_$(corner) \
	    --in $(TOP_VIEWS_FLOW) $(TOP_FLOW) $(TOP_SDC) $(TOP_ECO)/abstract.sdc $(TOP_ECO)/final.odb $(TOP_ECO)/12_final_$(corner).spef \
	        $(QUAD_LEF) $(QUAD_VIEWS)/dpe_quad_$(corner).lib \
	    --out $(TOP_ECO)/views/dpe_top_$(corner).lib --env ABSTRACT_CORNER -- \
	    '$(top_env) STAGE_DIR=$(TOP_ECO) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP_ECO)/abstract.sdc \
	     ABSTRACT_TABLES=$(TOP_ECO)/views/port_tables_$(corner).tsv \
	     $(call pnr_run,flow/top/14_abstract.tcl,$(TOP_ECO)/logs/16_abstract_$(corner).log) && \
	     $(PYTHON) flow/top/port_tables.py $(TOP_ECO)/views/dpe_top_$(corner).lib --points $(TOP_ECO)/views/port_tables_$(corner).tsv' &&) true
	$(PYTHON) flow/top/lef_outline.py --def $(TOP_ECO)/final.def --lef $(TOP_ECO)/views/dpe_top_box.lef --out $(TOP_ECO)/views/dpe_top.lef

# Hand-off views of release 1.7: the partition's of release 1.6, the top's
# from the ECO's database
views-eco:
	$(MAKE) gds-quad abstract-quad
	$(MAKE) gds-top-eco abstract-views-top-eco
	rm -rf $(VIEWS)/dpe_quad $(VIEWS)/dpe_top
	mkdir -p $(VIEWS)/dpe_quad $(VIEWS)/dpe_top
	cp $(QUAD)/final.gds $(QUAD)/final.v $(QUAD)/abstract/dpe_quad.lef $(QUAD)/abstract/dpe_quad_*.lib $(VIEWS)/dpe_quad/
	$(foreach corner,$(QUAD_CORNERS),cp $(QUAD)/12_fill_$(corner).spef $(VIEWS)/dpe_quad/dpe_quad_$(corner).spef &&) true
	cp $(QUAD_SDC) $(QUAD_SHIFT_SDC) $(VIEWS)/dpe_quad/
	cp $(TOP_ECO)/final.gds $(TOP_ECO)/final.v $(TOP_ECO)/views/dpe_top.lef $(TOP_ECO)/views/dpe_top_*.lib $(VIEWS)/dpe_top/
	$(foreach corner,$(TOP_CORNERS),cp $(TOP_ECO)/12_final_$(corner).spef $(VIEWS)/dpe_top/dpe_top_$(corner).spef &&) true
	cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(VIEWS)/dpe_top/
	ls -l $(VIEWS)/dpe_quad $(VIEWS)/dpe_top

# The top's hand-off Liberty and SPEF from the sign-off's extraction of the
# ECO's layout
TOP_ECO_SIGNOFF := build/signoff/dpe_top_eco
views-signoff-eco:
	$(PYTHON) flow/common/signoff_layout.py $(TOP_ECO_SIGNOFF)/report.json $(TOP_ECO)/final.def
	$(foreach corner,$(TOP_CORNERS),\
	$(top_env) STAGE_DIR=$(TOP_ECO) ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(TOP_ECO)/abstract.sdc \
	    ABSTRACT_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef ABSTRACT_OUT=$(VIEWS)/dpe_top \
	    ABSTRACT_TABLES=$(TOP_ECO)/views/port_tables_signoff_$(corner).tsv \
	    $(call pnr_run,flow/top/14_abstract.tcl,$(TOP_ECO)/logs/views_signoff_$(corner).log) && \
	$(PYTHON) flow/top/port_tables.py $(VIEWS)/dpe_top/dpe_top_$(corner).lib --points $(TOP_ECO)/views/port_tables_signoff_$(corner).tsv && \
	cp $(TOP_ECO_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef $(VIEWS)/dpe_top/dpe_top_$(corner).spef &&) true
	rm -f $(VIEWS)/dpe_top/dpe_top_box.lef
	ls -l $(VIEWS)/dpe_top

.PHONY: eco-src eco-synth abstract-views-top-eco views-eco views-signoff-eco

# ---------------------------------------------------------------------------
# Own checks of release 1.7, on the patched copy and the ECO's top, each into
# folders of its own so that release 1.6's results stay beside them

ECO_SIM := SIM_RTL_ROOT=$(ECO_SRC) SIM_DESIGN_DIR=$(ECO_SRC)/designs SIM_BENCH_DIR=$(ECO_SRC)/checks/sim \
    SIM_OUT=build/simchecks-eco
ECO_PHYS := PHYS=build/physchecks-eco PHYS_TOP=$(TOP_ECO)
ECO_BASE_RELEASE := 1.7
sub_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Four-state runs on the patched RTL and its synthesis, then on the ECO's
# final netlist with the partition's
check-xprop-eco: eco-src eco-synth
	$(sub_make) check-xprop $(ECO_SIM) SIM_TOP_SYNTH=$(ECO_SYNTH)/1_synth.v
	$(sub_make) check-xprop $(ECO_SIM) SIM_OUT=build/simchecks-eco/final \
	    SIM_TOP_SYNTH=$(TOP_ECO)/final.v SIM_QUAD_SYNTH=$(QUAD)/final.v

check-stop-restart-eco: eco-src
	$(sub_make) check-stop-restart $(ECO_SIM)

check-stop-restart-gates-eco: eco-src
	$(sub_make) check-stop-restart-gates $(ECO_SIM) SIM_TOP_FINAL=$(TOP_ECO)/final.v

check-scan-shift-eco:
	$(sub_make) check-scan-shift SIM_OUT=build/simchecks-eco SIM_TOP_SCAN=$(TOP_ECO)/final.v

check-clocks-eco:
	$(sub_make) check-clocks $(ECO_PHYS)

check-flat-timing-eco:
	$(sub_make) check-flat-timing $(ECO_PHYS)

check-liberty-eco:
	$(sub_make) check-liberty $(ECO_PHYS) LIBERTY_SIGNOFF=$(TOP_ECO_SIGNOFF)

check-antenna-strict-eco:
	$(sub_make) check-antenna-strict ANTENNA_TOP=$(TOP_ECO) ANTENNA=build/antenna-eco

check-clock-gates-eco:
	$(CLOCK_GATES) $(TOP_ECO)/final.v --top dpe_top $(CLOCK_GATES_TOP)

check-pins-eco:
	$(LEF_PINS) $(QUAD)/abstract/dpe_quad.lef --expect $(PINS_RELEASE)/dpe_quad_pins_1.1.txt
	$(LEF_PINS) $(TOP_ECO)/views/dpe_top.lef --expect $(PINS_RELEASE)/dpe_top_pins_1.1.txt

# Spare cells of the ECO's final top, counted by master with the used ones
ECO_SPARES_USED = $$(grep -v '^\#' $(ECO_TOP_EDITS) | grep -o 'u_spare[0-9]*\.u_[a-z0-9]*' | sort -u | tr '\n' ' ')
check-spares-eco:
	SPARES_USED_dpe_top="$(ECO_SPARES_USED)" $(sub_make) check-spares $(ECO_PHYS) SPARE_STAGES=final

# Revision of the patched synthesis and of the ECO's final netlist, as the
# patched copy's revision check gives it
check-revision-eco: eco-src eco-synth
	$(REVISION) $(ECO_SYNTH)/1_synth.v --expect $(ECO_REVISION_ID)
	$(REVISION) $(TOP_ECO)/final.v --expect $(ECO_REVISION_ID)

# Base layers of release 1.7: the partition's final layout and the ECO's top
# against the 1.7 listings, and the ECO's top against release 1.6's too
base-eco:
	$(BASE_LAYERS) $(QUAD)/final.def --write $(BASE_DIR)/dpe_quad_base_$(ECO_BASE_RELEASE).txt \
	    --source "$(QUAD)/final.def of release $(ECO_BASE_RELEASE), commit $$(git describe --always --dirty), $(THREADS) threads"
	$(BASE_LAYERS) $(TOP_ECO)/final.def --write $(BASE_DIR)/dpe_top_base_$(ECO_BASE_RELEASE).txt \
	    --source "$(TOP_ECO)/final.def of release $(ECO_BASE_RELEASE), commit $$(git describe --always --dirty), $(THREADS) threads"

check-base-eco:
	$(BASE_LAYERS) $(QUAD)/final.def --expect $(BASE_DIR)/dpe_quad_base_$(ECO_BASE_RELEASE).txt
	$(BASE_LAYERS) $(TOP_ECO)/final.def --expect $(BASE_DIR)/dpe_top_base_$(ECO_BASE_RELEASE).txt
	$(BASE_LAYERS) $(QUAD)/final.def --expect $(QUAD_BASE)
	$(BASE_LAYERS) $(TOP_ECO)/final.def --expect $(TOP_BASE)

# Equivalence of the ECO's top with the patched RTL and its synthesis, and
# release 1.6's top shown not equal to the patched RTL (tools/eqcheck.mk)
ECO_EQ := EQ_TOP_RTL_ROOT=$(ECO_SRC)/rtl EQ_TOP_NETLIST=$(ECO_SYNTH)/1_synth.v

check-equiv-eco: eco-src eco-synth
	$(sub_make) check-equiv-top $(ECO_EQ) EQ_TOP_DB=$(TOP_ECO)/final.odb
	$(sub_make) check-equiv-eco-synth $(ECO_EQ)
	$(sub_make) check-equiv-release-differs $(ECO_EQ)

ECO_OWN_CHECKS := check-xprop-eco check-stop-restart-eco check-stop-restart-gates-eco check-scan-shift-eco \
    check-clocks-eco check-flat-timing-eco check-liberty-eco check-antenna-strict-eco check-clock-gates-eco \
    check-pins-eco check-spares-eco check-revision-eco check-base-eco check-equiv-eco

.PHONY: base-eco $(ECO_OWN_CHECKS)

# Pictures of the ECO's top with the edited nets and cells marked, the whole
# die and the part of it that holds the edits
doc/img/dpe_top_eco.png: gds-top-eco
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_ECO)/final.def IMAGE=$@ IMAGE_ZOOM=doc/img/dpe_top_eco_zoom.png \
	    QUAD_LEF=$(QUAD_LEF) ECO_EDITS=$(ECO_TOP_EDITS) \
	    openroad -gui -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP_ECO)/logs/image.log flow/top/eco_image.tcl > /dev/null 2>&1
	grep '^marked\|^wrote' $(TOP_ECO)/logs/image.log
	convert $@ -colors 64 $@
	convert doc/img/dpe_top_eco_zoom.png -colors 64 doc/img/dpe_top_eco_zoom.png

image-eco: doc/img/dpe_top_eco.png

.PHONY: image-eco
