# Base-layer listings and the metal-only ECO of each level

RELEASE ?= 1.6
BASE_DIR ?= signoff/release
BASE_LAYERS := $(PYTHON) flow/common/base_layers.py
QUAD_BASE = $(BASE_DIR)/dpe_quad_base_$(RELEASE).txt
TOP_BASE = $(BASE_DIR)/dpe_top_base_$(RELEASE).txt
base_source = $(1) of release $(RELEASE), commit $$(git describe --always --dirty), $(THREADS) threads

# Listing of each level's final layout
base-quad: quad-12_fill
	$(BASE_LAYERS) $(QUAD)/final.def --write $(QUAD_BASE) --source "$(call base_source,$(QUAD)/final.def)"

base-top: top-12_final
	$(BASE_LAYERS) $(TOP)/final.def --write $(TOP_BASE) --source "$(call base_source,$(TOP)/final.def)"

base: base-quad base-top

# Each level's final layout against its committed listing
check-base:
	$(BASE_LAYERS) $(QUAD)/final.def --expect $(QUAD_BASE)
	$(BASE_LAYERS) $(TOP)/final.def --expect $(TOP_BASE)

.PHONY: base-quad base-top base check-base
