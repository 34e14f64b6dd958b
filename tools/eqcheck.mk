# Equivalence of the flow's netlists with the RTL

EQ_OUT := build/eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800
EQ_JOB := tools/eqcheck/job.yaml.in
EQ_NETLIST_JOB := tools/eqcheck/job_netlists.yaml.in
EQ_WRITE := tools/eqcheck/write_netlist.tcl
EQ_STAGES := tools/eqcheck/synth_stages.tcl
EQ_CASE := tests/cases/eq_inverted_gate.py
EQ_REPORT := $(CURDIR)/tools/eqcheck/report.py

# Every path that the checker reads must be free of links, build/ included
eq_real = $$(readlink -f $(1))

# Netlist of a layout database without the scan outputs: level, database,
# work folder, variables for the script
define eq_netlist
@test -f $(2) || { echo "FAIL $(1): no layout database $(2)"; false; }
@echo "-- $(1): netlist of $(2)"
@EQ_STAGE_DB=$(2) EQ_NETLIST=$(3)/in/net.v EQ_SCAN_IN=scan_in EQ_SCAN_OUT=scan_out $(4) \
    $(call pnr_run,$(EQ_WRITE),$(3)/netlist.log)
endef

# Job file: template, level, libraries, clocks, work folder, budget in seconds
define eq_job
@libs=""; for lib in $(3); do libs="$$libs$${libs:+, }'$(call eq_real,$$lib)'"; done; \
sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$(4)|" \
    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(6)|" $(1) > $(5)/job.yaml
endef

# Inputs of one check against the RTL: level, synthesis netlist, layout
# database, work folder, the synthesis variables as for synth-quad and
# synth-top, libraries, RTL files, variables for the netlist script, clocks,
# and a budget other than EQ_BUDGET_S
# The synthesis runs again with its inner stages kept, as hints for the
# search. It must give the flow's netlist byte for byte, or the hints
# would describe another run.
define eq_inputs
@test -f $(2) || { echo "FAIL $(1): no synthesis netlist $(2)"; false; }
@rm -rf $(4) && mkdir -p $(4)/in
@echo "-- $(1): synthesis again with its stages"
@THREADS=$(EQ_THREADS) SYNTH_NETLIST=$(4)/synth.v EQ_STAGES=$(4)/in/stages EQ_SYNTH_SCRIPT=$(SYNTH_SCRIPT) $(5) \
    $(call synth_run,$(EQ_STAGES),$(4)/synth.log)
@cmp -s $(4)/synth.v $(2) || { echo "FAIL $(1): synthesis no longer gives $(2); run the flow again"; false; }
@echo "-- $(1): reference"
@gatesyn ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out --threads $(EQ_THREADS) \
    --findings $(4)/ref.findings -o $(4)/in/ref.v $(7) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; false; }
$(call eq_netlist,$(1),$(3),$(4),$(8))
$(call eq_job,$(EQ_JOB),$(1),$(6),$(9),$(4),$(or $(10),$(EQ_BUDGET_S)))
endef

# One run in the real work folder, which leaves the exit code in status
# The time limit comes from the job file, so a copy for a case keeps it.
eq_prove = cd $(call eq_real,$(2)) || exit 1; \
    budget=$$(sed -n 's/^budget_wall_s: *//p' job.yaml); \
    echo "-- $(1): proof, at most $$budget s"; start=$$(date +%s); \
    timeout $$(( budget + 300 )) eqcheck --config job.yaml 2>&1 | tee run.out | grep --line-buffered 'at work'; \
    status=$${PIPESTATUS[0]}; \
    echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.out; \
    grep -E 'diagnosis|Verdict' run.out | head -8 | cut -c1-400; tail -1 run.out

# Pass only on a full proof, and name the points that stayed open
# A third argument names the golden when it is not the RTL reference.
eq_run = @$(call eq_prove,$(1),$(2)); \
    python3 $(EQ_REPORT) report.json $(or $(3),in/ref.v); \
    if [ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT' run.out; then echo "PASS $(1)"; \
    else echo "FAIL $(1): exit $$status, see $(2)/run.out"; exit 1; fi

# A copy of a check's inputs with one gate inverted
define eq_bad_copy
@rm -rf $(2) && mkdir -p $(2)
@cp -r $(1)/in $(1)/job.yaml $(2)/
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
# dpe_quad at its last stage, in two proofs that meet at the synthesis netlist

# From 6_detail_place on, repair_timing rebuilds cones of logic that the
# synthesis stages no longer describe, and one proof of the routed netlist
# against the RTL took 711 s to 1,550 s. The routed netlist is proved against
# the synthesis netlist instead, whose registers it keeps by name, and that
# netlist against the RTL with the hints. Both jobs claim mode replace under
# the same clocks, constants and ports, so the two proofs chain.
EQ_QUAD_SYNTHESIZED := $(EQ_OUT)/dpe_quad_synth
EQ_QUAD_SYNTHESIZED_BAD := $(EQ_OUT)/dpe_quad_synth_bad
EQ_QUAD_ROUTED := $(EQ_OUT)/dpe_quad_routed
EQ_QUAD_ROUTED_BAD := $(EQ_OUT)/dpe_quad_routed_bad

# Budgets of 8 and 12 times the slowest loaded run, that of each case (76 s
# and 25 s), where the proofs themselves took 15 s and 5 s
EQ_QUAD_SYNTH_BUDGET_S ?= 600
EQ_QUAD_ROUTED_BUDGET_S ?= 300

# The synthesis netlist as 1_synth read it, against the RTL
check-equiv-quad-synth-inputs: quad-1_synth
	$(call eq_inputs,dpe_quad,$(QUAD)/1_synth.v,$(QUAD)/1_synth.odb,$(EQ_QUAD_SYNTHESIZED),$(EQ_QUAD_SYNTH),$(EQ_QUAD_LIBS),$(QUAD_RTL),,$(EQ_QUAD_CLOCKS),$(EQ_QUAD_SYNTH_BUDGET_S))

check-equiv-quad-synth: check-equiv-quad-synth-inputs
	$(call eq_run,check-equiv-quad-synth,$(EQ_QUAD_SYNTHESIZED))

check-equiv-quad-synth-cases: check-equiv-quad-synth-inputs
	$(call eq_bad_copy,$(EQ_QUAD_SYNTHESIZED),$(EQ_QUAD_SYNTHESIZED_BAD))
	$(call eq_cases,check-equiv-quad-synth,$(EQ_QUAD_SYNTHESIZED_BAD))

# The routed netlist against the same copy of the synthesis netlist
# The golden must be the very file that the other proof took, or the two
# proofs would not join.
check-equiv-quad-routed-inputs: check-equiv-quad-synth-inputs quad-12_fill
	@rm -rf $(EQ_QUAD_ROUTED) && mkdir -p $(EQ_QUAD_ROUTED)/in
	@cp $(EQ_QUAD_SYNTHESIZED)/in/net.v $(EQ_QUAD_ROUTED)/in/synth.v
	$(call eq_netlist,dpe_quad,$(QUAD)/final.odb,$(EQ_QUAD_ROUTED))
	$(call eq_job,$(EQ_NETLIST_JOB),dpe_quad,$(EQ_QUAD_LIBS),$(EQ_QUAD_CLOCKS),$(EQ_QUAD_ROUTED),$(EQ_QUAD_ROUTED_BUDGET_S))

check-equiv-quad-routed: check-equiv-quad-routed-inputs
	$(call eq_run,check-equiv-quad-routed,$(EQ_QUAD_ROUTED),in/synth.v)

check-equiv-quad-routed-cases: check-equiv-quad-routed-inputs
	$(call eq_bad_copy,$(EQ_QUAD_ROUTED),$(EQ_QUAD_ROUTED_BAD))
	$(call eq_cases,check-equiv-quad-routed,$(EQ_QUAD_ROUTED_BAD))

# Both halves, as the sign-off runs them
check-equiv-quad: check-equiv-quad-synth check-equiv-quad-routed
	@echo "PASS check-equiv-quad: final.odb against the RTL through $(QUAD)/1_synth.v"

check-equiv-quad-cases: check-equiv-quad-synth-cases check-equiv-quad-routed-cases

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
$(call eq_job,$(EQ_JOB),dpe_quad,$(EQ_QUAD_LIBS),$(EQ_QUAD_CLOCKS),$(2),$(EQ_BUDGET_S))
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
    check-equiv-quad-synth-inputs check-equiv-quad-synth check-equiv-quad-synth-cases \
    check-equiv-quad-routed-inputs check-equiv-quad-routed check-equiv-quad-routed-cases \
    check-equiv-quad check-equiv-quad-cases \
    check-equiv-top-inputs check-equiv-top check-equiv-top-cases

# ---------------------------------------------------------------------------
# Release 1.7: the ECO's top against the synthesis of the patched RTL, and
# release 1.6's top against the patched RTL, which must differ. Only
# flow/release_1.7.mk calls these, at commit 5140d2c.

# The patched synthesis netlist is read into a database as the top's first
# stage reads its own, so that both netlists are written alike.
EQ_ECO_SYNTH := $(EQ_OUT)/dpe_top_eco_synth
EQ_RELEASE_DIFFERS := $(EQ_OUT)/dpe_top_release_differs
EQ_ECO_FINAL := $(EQ_OUT)/dpe_top_eco

check-equiv-eco-synth:
	@test -f $(EQ_ECO_FINAL)/in/net.v || { echo "FAIL check-equiv-eco-synth: run check-equiv-top on the ECO's top first"; false; }
	@rm -rf $(EQ_ECO_SYNTH) && mkdir -p $(EQ_ECO_SYNTH)/in $(EQ_ECO_SYNTH)/db/in
	@echo "-- dpe_top: patched synthesis into a database"
	@$(top_env) STAGE_DIR=$(EQ_ECO_SYNTH)/db NETLIST=$(EQ_TOP_NETLIST) \
	    $(call pnr_run,flow/top/1_synth.tcl,$(EQ_ECO_SYNTH)/synth_db.log)
	$(call eq_netlist,dpe_top,$(EQ_ECO_SYNTH)/db/1_synth.odb,$(EQ_ECO_SYNTH)/db,EQ_BLOCK_LEFS=$(QUAD_LEF))
	@mv $(EQ_ECO_SYNTH)/db/in/net.v $(EQ_ECO_SYNTH)/in/synth.v
	@cp $(EQ_ECO_FINAL)/in/net.v $(EQ_ECO_SYNTH)/in/net.v
	$(call eq_job,$(EQ_NETLIST_JOB),dpe_top,$(EQ_TOP_LIBS),$(EQ_TOP_CLOCKS),$(EQ_ECO_SYNTH),$(EQ_BUDGET_S))
	$(call eq_run,check-equiv-eco-synth,$(EQ_ECO_SYNTH),in/synth.v)

check-equiv-release-differs: top-12_final
	$(call eq_inputs,dpe_top,$(EQ_TOP_NETLIST),$(TOP)/final.odb,$(EQ_RELEASE_DIFFERS),$(EQ_TOP_SYNTH),$(EQ_TOP_LIBS),$(EQ_TOP_RTL),$(EQ_TOP_EDIT),$(EQ_TOP_CLOCKS))
	@$(call eq_prove,check-equiv-release-differs,$(EQ_RELEASE_DIFFERS)); \
	if [ $$status = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' run.out; then \
	    echo "PASS check-equiv-release-differs: release 1.6's top is not equal to the patched RTL"; \
	else echo "FAIL check-equiv-release-differs ended with exit $$status, not as a difference"; exit 1; fi

.PHONY: check-equiv-eco-synth check-equiv-release-differs
