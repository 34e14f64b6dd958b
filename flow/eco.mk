# Base-layer listings and the metal-only ECO of each level

RELEASE ?= 1.6
BASE_DIR ?= signoff/release
BASE_LAYERS := $(PYTHON) flow/common/base_layers.py
QUAD_BASE = $(BASE_DIR)/dpe_quad_base_$(RELEASE).txt
TOP_BASE = $(BASE_DIR)/dpe_top_base_$(RELEASE).txt
base_source = $(1) of release $(RELEASE), commit $$(git describe --always --dirty), $(THREADS) threads

# Listing of each level's final layout
base-quad: quad-12_fill
	@mkdir -p $(BASE_DIR)
	$(BASE_LAYERS) $(QUAD)/final.def --write $(QUAD_BASE) --source "$(call base_source,$(QUAD)/final.def)"

base-top: top-12_final
	@mkdir -p $(BASE_DIR)
	$(BASE_LAYERS) $(TOP)/final.def --write $(TOP_BASE) --source "$(call base_source,$(TOP)/final.def)"

base: base-quad base-top

# Each level's final layout against its committed listing
check-base:
	$(BASE_LAYERS) $(QUAD)/final.def --expect $(QUAD_BASE)
	$(BASE_LAYERS) $(TOP)/final.def --expect $(TOP_BASE)

.PHONY: base-quad base-top base check-base

# ---------------------------------------------------------------------------
# Metal-only ECO on each level's final database, into a folder of its own

ECO_THREADS ?= $(THREADS)
ECO_FLOW := flow/common/metal_eco.tcl flow/common/base_layers.py flow/common/changed_nets.py flow/common/spef_corners.py
QUAD_ECO := build/dpe_quad_eco
TOP_ECO := build/dpe_top_eco
ECO_QUAD_EDITS ?= eco/dpe_quad_trial.txt
ECO_TOP_EDITS ?= eco/dpe_top_buffer_full.txt
ECO_QUAD_START ?= $(QUAD)/final.odb
ECO_TOP_START ?= $(TOP)/final.odb

eco_quad_env = STAGE_DIR=$(QUAD_ECO) SDC_FILE=$(QUAD_SDC) ECO_STAGE=14_metal_eco ECO_START=$(ECO_QUAD_START) \
    ECO_BASE=$(QUAD_BASE) ECO_EDITS=$(ECO_QUAD_EDITS) ECO_SPEF_NAME=12_fill
eco_top_env = STAGE_DIR=$(TOP_ECO) SDC_FILE=$(TOP_SDC) ECO_STAGE=15_metal_eco ECO_START=$(ECO_TOP_START) \
    ECO_BASE=$(TOP_BASE) ECO_EDITS=$(ECO_TOP_EDITS) ECO_SPEF_NAME=12_final

eco-quad: quad-12_fill $(QUAD_ECO)/.dir
	$(eco_quad_env) $(STAMP) $(QUAD_ECO)/stamps/14_metal_eco \
	    --in flow/quad/14_metal_eco.tcl $(ECO_FLOW) $(QUAD_FLOW) $(QUAD_SDC) $(ECO_QUAD_START) $(QUAD_BASE) $(ECO_QUAD_EDITS) \
	    --out $(QUAD_ECO)/final.odb $(QUAD_ECO)/final.def -- \
	    '$(eco_quad_env) $(call pnr_run_at,flow/quad/14_metal_eco.tcl,$(QUAD_ECO)/logs/14_metal_eco.log,$(ECO_THREADS))'
	@sed -n '/^metal eco: router violations/,$$p' $(QUAD_ECO)/logs/14_metal_eco.log | grep '^metal eco' | head -40

eco-top: top-12_final $(TOP_ECO)/.dir
	$(eco_top_env) $(STAMP) $(TOP_ECO)/stamps/15_metal_eco \
	    --in flow/top/15_metal_eco.tcl $(ECO_FLOW) $(TOP_FLOW) $(TOP_SDC) $(QUAD_LEF) $(QUAD_LIB_SLOW) $(QUAD_LIB_FAST) \
	        $(ECO_TOP_START) $(TOP_BASE) $(ECO_TOP_EDITS) \
	    --out $(TOP_ECO)/final.odb $(TOP_ECO)/final.def --env QUAD_LEF -- \
	    '$(eco_top_env) $(call pnr_run_at,flow/top/15_metal_eco.tcl,$(TOP_ECO)/logs/15_metal_eco.log,$(ECO_THREADS))'
	@sed -n '/^metal eco: router violations/,$$p' $(TOP_ECO)/logs/15_metal_eco.log | grep '^metal eco' | head -40

# GDS of each ECO; the top's takes the partition's release layout unless told otherwise
ECO_QUAD_GDS ?= $(QUAD_GDS)
gds-quad-eco: eco-quad
	$(STAMP) $(QUAD_ECO)/stamps/14_gds --in $(QUAD_ECO)/final.def flow/common/def2gds.py --out $(QUAD_ECO)/final.gds -- \
	    'klayout -zz -rd def=$(QUAD_ECO)/final.def -rd out=$(QUAD_ECO)/final.gds -rd kit=$(KIT) \
	     -rd srams="$(QUAD_SRAMS)" -rd top=dpe_quad -r flow/common/def2gds.py > $(QUAD_ECO)/logs/14_gds.log 2>&1'

gds-top-eco: eco-top
	$(STAMP) $(TOP_ECO)/stamps/15_gds --in $(TOP_ECO)/final.def flow/top/merge_gds.py $(QUAD_LEF) $(ECO_QUAD_GDS) \
	    --out $(TOP_ECO)/final.gds -- \
	    'klayout -zz -rd def=$(TOP_ECO)/final.def -rd out=$(TOP_ECO)/final.gds -rd kit=$(KIT) \
	     -rd srams="$(TOP_SRAMS)" -rd top=dpe_top -rd blocks="dpe_quad:$(QUAD_LEF):$(ECO_QUAD_GDS)" \
	     -r flow/top/merge_gds.py > $(TOP_ECO)/logs/15_gds.log 2>&1'

eco: gds-quad-eco gds-top-eco

.PHONY: eco-quad eco-top gds-quad-eco gds-top-eco eco

# The partition's ECO on a copy of its database with one cell moved by a
# site, which must stop before any edit
ECO_CASE := build/eco-case
ECO_CASE_MOVE := tests/cases/eco_cell_moved.tcl
eco-quad-case: quad-12_fill $(ECO_CASE)/.dir
	$(BASE_LAYERS) $(QUAD)/final.def --expect $(QUAD_BASE)
	@rm -f $(ECO_CASE)/14_metal_eco.odb $(ECO_CASE)/final.odb
	CASE_DB=$(QUAD)/final.odb CASE_OUT=$(ECO_CASE)/moved.odb \
	    $(call pnr_run_at,$(ECO_CASE_MOVE),$(ECO_CASE)/logs/moved.log,$(ECO_THREADS))
	@grep '^eco case' $(ECO_CASE)/logs/moved.log
	@if $(eco_quad_env) STAGE_DIR=$(ECO_CASE) ECO_START=$(ECO_CASE)/moved.odb \
	    $(call pnr_run_at,flow/quad/14_metal_eco.tcl,$(ECO_CASE)/logs/14_metal_eco.log,$(ECO_THREADS)) > /dev/null; then \
	    echo "FAIL eco-quad ran on $(ECO_CASE_MOVE)"; false; \
	elif ! grep -q '^metal eco: FAIL base layers: .*start.def differs from' $(ECO_CASE)/logs/14_metal_eco.log \
	    || test -f $(ECO_CASE)/final.odb; then \
	    tail -5 $(ECO_CASE)/logs/14_metal_eco.log; echo "FAIL eco-quad stopped on $(ECO_CASE_MOVE) for another reason"; false; \
	else \
	    grep -E '^metal eco: +(region|master)' $(ECO_CASE)/logs/14_metal_eco.log; \
	    echo "PASS eco-quad stops before any edit on $(ECO_CASE_MOVE)"; \
	fi

.PHONY: eco-quad-case

# Worst hold into the depth SRAMs at the fast corner, in each mode, from the
# per-endpoint slack list of a sign-off timing run of the top (a reading)
SRAM_HOLD_RUN ?= build/eco-top-so
report-sram-hold:
	@for mode in func shift; do \
	    list=$(SRAM_HOLD_RUN)/timing/$$mode/fast_1p32V_m40C/sta.tsv; \
	    test -f $$list || { echo "FAIL report-sram-hold: no $$list"; exit 1; }; \
	    worst=$$(awk -F'\t' -v mode=$$mode '$$1 == "slack" && $$2 == "min" && $$6 ~ /^u_depth[0-3]\.u_macro\// \
	        { print mode, $$3, $$5, $$6, $$7 }' $$list | sort -k3,3g | head -3); \
	    test -n "$$worst" || { echo "FAIL report-sram-hold: no depth SRAM endpoint in $$list"; exit 1; }; \
	    echo "$$worst"; \
	done

.PHONY: report-sram-hold

# ---------------------------------------------------------------------------
# Release 1.7: the buffer-full fix as a patch to a copy of the sources, and
# in metal on release 1.6's top (eco-top with eco/dpe_top_buffer_full.txt)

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
