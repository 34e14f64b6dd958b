# Equivalence of the flow's netlists with the RTL

EQ_OUT := build/eqcheck
EQ_THREADS ?= 4
# The partition's routed netlist took 711 s at 7.4074 ns, where repair rebuilt
# more of the EM cones than the hints describe
EQ_BUDGET_S ?= 1800
EQ_JOB := tools/eqcheck/job.yaml.in
EQ_WRITE := tools/eqcheck/write_netlist.tcl
EQ_STAGES := tools/eqcheck/synth_stages.tcl
EQ_CASE := tests/cases/eq_inverted_gate.py
EQ_REPORT := $(CURDIR)/tools/eqcheck/report.py

# Every path that the checker reads must be free of links, build/ included
eq_real = $$(readlink -f $(1))

# Inputs of one check: level, synthesis netlist, layout database, work folder,
# then the synthesis variables as for synth-quad and synth-top
# The synthesis runs again with its inner stages kept, as hints for the
# search. It must give the flow's netlist byte for byte, or the hints
# would describe another run.
define eq_inputs
@test -f $(2) || { echo "FAIL $(1): no synthesis netlist $(2)"; false; }
@test -f $(3) || { echo "FAIL $(1): no layout database $(3)"; false; }
@rm -rf $(4) && mkdir -p $(4)/in
@echo "-- $(1): synthesis again with its stages"
@THREADS=$(EQ_THREADS) SYNTH_NETLIST=$(4)/synth.v EQ_STAGES=$(4)/in/stages EQ_SYNTH_SCRIPT=$(SYNTH_SCRIPT) $(5) \
    $(call synth_run,$(EQ_STAGES),$(4)/synth.log)
@cmp -s $(4)/synth.v $(2) || { echo "FAIL $(1): synthesis no longer gives $(2); run the flow again"; false; }
@echo "-- $(1): reference"
@gatesyn ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out --threads $(EQ_THREADS) \
    --findings $(4)/ref.findings -o $(4)/in/ref.v $(7) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; false; }
@echo "-- $(1): netlist of $(3)"
@EQ_STAGE_DB=$(3) EQ_NETLIST=$(4)/in/net.v EQ_SCAN_IN=scan_in EQ_SCAN_OUT=scan_out $(8) \
    $(call pnr_run,$(EQ_WRITE),$(4)/netlist.log)
@libs=""; for lib in $(6); do libs="$$libs$${libs:+, }'$(call eq_real,$$lib)'"; done; \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$(9)|" \
    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" $(EQ_JOB) > $(4)/job.yaml
endef

# One run in the real work folder, which leaves the exit code in status
eq_prove = echo "-- $(1): proof, at most $(EQ_BUDGET_S) s"; \
    cd $(call eq_real,$(2)) || exit 1; start=$$(date +%s); \
    timeout $$(( $(EQ_BUDGET_S) + 300 )) eqcheck --config job.yaml 2>&1 | tee run.out | grep --line-buffered 'at work'; \
    status=$${PIPESTATUS[0]}; \
    echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.out; \
    grep -E 'diagnosis|Verdict' run.out | head -8 | cut -c1-400; tail -1 run.out

# Pass only on a full proof, and name the points that stayed open
eq_run = @$(call eq_prove,$(1),$(2)); \
    python3 $(EQ_REPORT) report.json in/ref.v; \
    if [ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT' run.out; then echo "PASS $(1)"; \
    else echo "FAIL $(1): exit $$status, see $(2)/run.out"; exit 1; fi

# A copy of a check's inputs with one gate inverted
define eq_bad_copy
@rm -rf $(2) && mkdir -p $(2)/in
@cp -r $(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/stages $(2)/in/
@cp $(1)/job.yaml $(2)/
@python3 $(EQ_CASE) $(1)/in/net.v $(2)/in/net.v
endef

# Passes when the copy fails as not equivalent, not for want of an answer
eq_cases = @$(call eq_prove,$(1)-bad,$(2)); \
    if [ $$status = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' run.out; then \
        echo "PASS $(1) rejects $(EQ_CASE)"; \
    else echo "FAIL $(1)-bad ended with exit $$status, not as a difference"; exit 1; fi

# ---------------------------------------------------------------------------
# dpe_quad after global placement, with the chains stitched

EQ_QUAD := $(EQ_OUT)/dpe_quad
EQ_QUAD_LIBS = $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
    $(foreach m,$(QUAD_SRAMS),$(call view,lib,$(m)_slow_1p08V_125C.lib))
EQ_QUAD_SYNTH = DESIGN_TOP=dpe_quad SDC_FILE=$(QUAD_SDC) TECH_LEF=$(call view,lef,sg13g2_tech.lef) \
    SLOW_LIBS="$(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib)" \
    SRAM_SLOW_LIBS="$(foreach m,$(QUAD_SRAMS),$(call view,lib,$(m)_slow_1p08V_125C.lib))" \
    $(synth_env) RTL_FILES="$(QUAD_RTL)"

EQ_QUAD_CLOCKS := clk_core, clk_tdc

check-equiv-quad-placed-inputs: quad-5_global_place
	$(call eq_inputs,dpe_quad,$(QUAD)/1_synth.v,$(QUAD)/5_global_place.odb,$(EQ_QUAD),$(EQ_QUAD_SYNTH),$(EQ_QUAD_LIBS),$(QUAD_RTL),,$(EQ_QUAD_CLOCKS))

check-equiv-quad-placed: check-equiv-quad-placed-inputs
	$(call eq_run,check-equiv-quad-placed,$(EQ_QUAD))

# The same check on a copy with one gate inverted, which must fail
EQ_QUAD_BAD := $(EQ_OUT)/dpe_quad_bad

check-equiv-quad-placed-bad: check-equiv-quad-placed-inputs
	$(call eq_bad_copy,$(EQ_QUAD),$(EQ_QUAD_BAD))
	$(call eq_run,check-equiv-quad-placed-bad,$(EQ_QUAD_BAD))

check-equiv-quad-placed-cases: check-equiv-quad-placed-inputs
	$(call eq_bad_copy,$(EQ_QUAD),$(EQ_QUAD_BAD))
	$(call eq_cases,check-equiv-quad-placed,$(EQ_QUAD_BAD))

CI_TARGETS += check-equiv-quad-placed

# ---------------------------------------------------------------------------
# dpe_quad at its last stage, as 12_fill wrote it

# From 6_detail_place on, repair_timing rebuilds cones of logic, and the
# synthesis stages no longer decide the u_em products. The search proves
# them without the hints, so this proof takes minutes, not seconds.
EQ_QUAD_FINAL := $(EQ_OUT)/dpe_quad_final
EQ_QUAD_FINAL_BAD := $(EQ_OUT)/dpe_quad_final_bad

check-equiv-quad-inputs: quad-12_fill
	$(call eq_inputs,dpe_quad,$(QUAD)/1_synth.v,$(QUAD)/final.odb,$(EQ_QUAD_FINAL),$(EQ_QUAD_SYNTH),$(EQ_QUAD_LIBS),$(QUAD_RTL),,$(EQ_QUAD_CLOCKS))

check-equiv-quad: check-equiv-quad-inputs
	$(call eq_run,check-equiv-quad,$(EQ_QUAD_FINAL))

check-equiv-quad-cases: check-equiv-quad-inputs
	$(call eq_bad_copy,$(EQ_QUAD_FINAL),$(EQ_QUAD_FINAL_BAD))
	$(call eq_cases,check-equiv-quad,$(EQ_QUAD_FINAL_BAD))

# ---------------------------------------------------------------------------
# dpe_top at its last stage, the partitions compared at their pins

# Another top is proved by the same recipe from its own RTL folder, synthesis
# netlist and database (EQ_TOP_RTL_ROOT, EQ_TOP_NETLIST, EQ_TOP_DB). Its work
# folder follows the database.
# Only the flow's own database brings in the layout stages.
EQ_TOP_RTL_ROOT ?= rtl
EQ_TOP_NETLIST ?= $(TOP)/1_synth.v
EQ_TOP_DB ?= $(TOP)/final.odb
EQ_TOP_RTL = $(patsubst rtl/%,$(EQ_TOP_RTL_ROOT)/%,$(TOP_RTL))
EQ_TOP ?= $(EQ_OUT)/$(or $(patsubst build/%/final.odb,%,$(filter build/%/final.odb,$(EQ_TOP_DB))),dpe_top)
EQ_TOP_BAD = $(EQ_TOP)_bad
EQ_TOP_LAYOUT = $(if $(filter $(TOP)/final.odb,$(EQ_TOP_DB)),top-12_final)

EQ_TOP_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) $(QUAD_LIB_SLOW)
EQ_TOP_SYNTH = DESIGN_TOP=dpe_top SDC_FILE=$(TOP_SDC) TECH_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    SLOW_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    SRAM_SLOW_LIBS="$(foreach m,$(TOP_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) $(QUAD_LIB_SLOW)" \
    $(synth_env) RTL_FILES="$(EQ_TOP_RTL)"

# The top stitches its own flops in front of u_quad0, so the copy takes
# that partition's chain entry back to the scan_in port as the RTL has it.
EQ_TOP_CLOCKS := clk_core, clk_tdc, clk_ro, pclk, scan_clk
EQ_TOP_EDIT = EQ_BLOCK_LEFS=$(QUAD_LEF) EQ_CHAIN_ENTRY=u_quad0

check-equiv-top-inputs: $(EQ_TOP_LAYOUT)
	@test -d $(EQ_TOP_RTL_ROOT) || { echo "FAIL dpe_top: no RTL folder $(EQ_TOP_RTL_ROOT)"; false; }
	$(call eq_inputs,dpe_top,$(EQ_TOP_NETLIST),$(EQ_TOP_DB),$(EQ_TOP),$(EQ_TOP_SYNTH),$(EQ_TOP_LIBS),$(EQ_TOP_RTL),$(EQ_TOP_EDIT),$(EQ_TOP_CLOCKS))

check-equiv-top: check-equiv-top-inputs
	$(call eq_run,check-equiv-top,$(EQ_TOP))

check-equiv-top-cases: check-equiv-top-inputs
	$(call eq_bad_copy,$(EQ_TOP),$(EQ_TOP_BAD))
	$(call eq_cases,check-equiv-top,$(EQ_TOP_BAD))

# ---------------------------------------------------------------------------
# A mutant that no output can show, proved by synthesis of the mutated
# partition against the unchanged RTL

# Top mutant 28 reads bit 6 of the S10 move product as 1. The proof passes
# only on EQUIVALENT, and the same recipe with bit 9, which reaches the
# position, must end NOT-EQUIVALENT.
EQ_MUTANT_PATCH := tests/cases/proof_move_product_bit6.patch
EQ_MUTANT_BAD_PATCH := tests/cases/proof_move_product_bit9.patch
EQ_MUTANT := $(EQ_OUT)/mutant_move_bit6
EQ_MUTANT_BAD := $(EQ_OUT)/mutant_move_bit9

# Patch, work folder
define eq_mutant_inputs
@rm -rf $(2) && mkdir -p $(2)/in $(2)/source
@cp -r rtl $(2)/source/ && patch -s -p1 -d $(2)/source < $(1)
@echo "-- dpe_quad with $(1): synthesis with its stages"
@THREADS=$(EQ_THREADS) SYNTH_NETLIST=$(2)/in/net.v EQ_STAGES=$(2)/in/stages EQ_SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
    $(subst RTL_FILES="$(QUAD_RTL)",RTL_FILES="$(addprefix $(2)/source/,$(QUAD_RTL))",$(EQ_QUAD_SYNTH)) \
    $(call synth_run,$(EQ_STAGES),$(2)/synth.log)
@echo "-- dpe_quad: reference from the unchanged RTL"
@gatesyn ref --top dpe_quad $(foreach lib,$(EQ_QUAD_LIBS),--lib $(lib)) --threads $(EQ_THREADS) \
    --findings $(2)/ref.findings -o $(2)/in/ref.v $(QUAD_RTL) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; false; }
@libs=""; for lib in $(EQ_QUAD_LIBS); do libs="$$libs$${libs:+, }'$(call eq_real,$$lib)'"; done; \
sed -e "s|@TOP@|dpe_quad|" -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$(EQ_QUAD_CLOCKS)|" \
    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" $(EQ_JOB) > $(2)/job.yaml
endef

check-mutant-proof:
	$(call eq_mutant_inputs,$(EQ_MUTANT_PATCH),$(EQ_MUTANT))
	$(call eq_run,check-mutant-proof,$(EQ_MUTANT))

check-mutant-proof-case:
	$(call eq_mutant_inputs,$(EQ_MUTANT_BAD_PATCH),$(EQ_MUTANT_BAD))
	@$(call eq_prove,check-mutant-proof-bad,$(EQ_MUTANT_BAD)); \
	if [ $$status = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' run.out; then \
	    echo "PASS check-mutant-proof rejects $(EQ_MUTANT_BAD_PATCH)"; \
	else echo "FAIL check-mutant-proof on $(EQ_MUTANT_BAD_PATCH) ended with exit $$status, not as a difference"; exit 1; fi

.PHONY: check-mutant-proof check-mutant-proof-case

# Proofs of the final netlists, run by the sign-off
EQUIVALENCE_CHECKS := check-equiv-quad check-equiv-top

.PHONY: check-equiv-quad-placed-inputs check-equiv-quad-placed check-equiv-quad-placed-bad check-equiv-quad-placed-cases \
    check-equiv-quad-inputs check-equiv-quad check-equiv-quad-cases \
    check-equiv-top-inputs check-equiv-top check-equiv-top-cases
