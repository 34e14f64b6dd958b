# Base-layer listings and the metal-only ECO of each level

RELEASE ?= 1.8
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
ECO_TOP_EDITS ?= eco/dpe_top_trial.txt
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
