# Simulation checks

PDK_ROOT ?= /opt/pdk
SIM := poppy sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_SEEDS ?= 1 2 3 4 5 6 7 8
SIM_TIMEOUT ?= 900
SIM_OUT := build/simchecks
SIM_PYTHON := python3

# Models from the kit. FUNCTIONAL takes the SRAMs' models without their
# timing checks, which -nospecify would leave with undriven delayed pins.
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Sources, from a copy when a bad case is run
SIM_RTL_ROOT ?= .
SIM_DESIGN_DIR ?= designs
SIM_BENCH_DIR ?= checks/sim
sim_design_files = $(addprefix $(SIM_RTL_ROOT)/,$(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
SIM_TOP_RTL = $(call sim_design_files,$(SIM_DESIGN_DIR)/dpe_top.json)
SIM_QUAD_RTL = $(call sim_design_files,$(SIM_DESIGN_DIR)/dpe_quad.json)
SIM_QUAD_SYNTH ?= build/dpe_quad/1_synth.v
SIM_TOP_SYNTH ?= build/dpe_top/1_synth.v
SIM_QUAD_SCAN ?= build/dpe_quad/final.v
SIM_TOP_SCAN ?= build/dpe_top/final.v

# clk_core period of the grade, from the first clock of the top's design
# description, and the other grade that the same layout serves (117.5 MHz)
SIM_PERIOD ?= $(shell $(SIM_PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN_DIR)/dpe_top.json"))["clocks"][0]["period_ns"])')
SIM_OTHER_GRADES ?= 8.5106

# One run: name, sources, simulator options, run options, seed
sim_run = $(SIM_PYTHON) checks/sim/run.py --name $(1) --out $(SIM_OUT) --timeout $(SIM_TIMEOUT) $(4) \
    --files $(SIM_MODELS) $(2) -- \
    $(SIM) -f $(SIM_OUT)/$(1).f --top tb --seed $(or $(5),$(SIM_SEED)) --threads $(SIM_THREADS) -nospecify \
    +define+FUNCTIONAL +seed=$(or $(5),$(SIM_SEED)) $(3)

sim_verdict = if [ $$status = 0 ]; then echo "PASS $(1)"; else echo "FAIL $(1)"; fi; exit $$status

# X after reset, on the RTL and the synthesized netlists
check-xprop:
	@mkdir -p $(SIM_OUT)
	@status=0; \
	$(call sim_run,xprop_top_rtl,$(SIM_TOP_RTL) $(SIM_BENCH_DIR)/xprop_top_tb.sv,+period_ns=$(SIM_PERIOD)) || status=1; \
	$(call sim_run,xprop_quad_rtl,$(SIM_QUAD_RTL) checks/sim/xprop_quad_tb.sv,+period_ns=$(SIM_PERIOD)) || status=1; \
	$(call sim_run,xprop_quad_synth,$(SIM_QUAD_SYNTH) checks/sim/xprop_quad_tb.sv,+period_ns=$(SIM_PERIOD)) || status=1; \
	$(call sim_run,xprop_top_synth,$(SIM_TOP_SYNTH) $(SIM_QUAD_SYNTH) $(SIM_BENCH_DIR)/xprop_top_tb.sv,+period_ns=$(SIM_PERIOD)) || status=1; \
	$(call sim_verdict,check-xprop)

# Gate latencies, pulse widths and event counts, one run a seed, at the
# grade's period and then at each other grade's
check-stop-restart:
	@mkdir -p $(SIM_OUT)
	@status=0; \
	$(foreach seed,$(SIM_SEEDS),$(call sim_run,stop_restart_$(seed),$(SIM_TOP_RTL) $(SIM_BENCH_DIR)/stop_restart_tb.sv,+period_ns=$(SIM_PERIOD),--quiet,$(seed)) \
	    || status=1;) \
	$(SIM_PYTHON) $(SIM_BENCH_DIR)/figures.py $(foreach seed,$(SIM_SEEDS),$(SIM_OUT)/stop_restart_$(seed).log) || status=1; \
	$(foreach period,$(SIM_OTHER_GRADES),\
	$(foreach seed,$(SIM_SEEDS),$(call sim_run,stop_restart_$(period)_$(seed),$(SIM_TOP_RTL) $(SIM_BENCH_DIR)/stop_restart_tb.sv,+period_ns=$(period),--quiet,$(seed)) \
	    || status=1;) \
	echo "grade of $(period) ns:"; \
	$(SIM_PYTHON) $(SIM_BENCH_DIR)/figures.py $(foreach seed,$(SIM_SEEDS),$(SIM_OUT)/stop_restart_$(period)_$(seed).log) || status=1;) \
	$(call sim_verdict,check-stop-restart)

# The same runs on the partition's netlist inside the top's RTL, then on the
# netlists of both levels, without delays
SIM_QUAD_FINAL ?= build/dpe_quad/final.v
SIM_TOP_FINAL ?= build/dpe_top/final.v
SIM_TOP_SHELL = $(filter-out $(SIM_RTL_ROOT)/rtl/dpe_quad.sv,$(SIM_TOP_RTL))

check-stop-restart-gates:
	@mkdir -p $(SIM_OUT)
	@status=0; \
	for netlist in $(SIM_QUAD_FINAL) $(SIM_TOP_FINAL); do \
	    [ -f $$netlist ] && echo "netlist $$netlist, md5 $$(md5sum < $$netlist | cut -c 1-12), written $$(date -r $$netlist '+%F %T')"; \
	done; \
	$(foreach seed,$(SIM_SEEDS),$(call sim_run,stop_restart_partition_netlist_$(seed),$(SIM_TOP_SHELL) $(SIM_QUAD_FINAL) \
	    $(SIM_BENCH_DIR)/stop_restart_tb.sv,+period_ns=$(SIM_PERIOD),--quiet,$(seed)) || status=1;) \
	$(foreach seed,$(SIM_SEEDS),$(call sim_run,stop_restart_netlists_$(seed),$(SIM_TOP_FINAL) $(SIM_QUAD_FINAL) \
	    $(SIM_BENCH_DIR)/stop_restart_tb.sv,+define+GATES_TOP +period_ns=$(SIM_PERIOD),--quiet,$(seed)) || status=1;) \
	echo "partition's netlist in the top's RTL:"; \
	$(SIM_PYTHON) $(SIM_BENCH_DIR)/figures.py $(foreach seed,$(SIM_SEEDS),$(SIM_OUT)/stop_restart_partition_netlist_$(seed).log) || status=1; \
	echo "netlists of both levels:"; \
	$(SIM_PYTHON) $(SIM_BENCH_DIR)/figures.py $(foreach seed,$(SIM_SEEDS),$(SIM_OUT)/stop_restart_netlists_$(seed).log) || status=1; \
	$(call sim_verdict,check-stop-restart-gates)

# Shift through every chain of the stitched netlists
check-scan-shift:
	@mkdir -p $(SIM_OUT)
	@status=0; \
	$(SIM_PYTHON) checks/sim/scan_chains.py --top dpe_quad --plusargs $(SIM_OUT)/chains_quad.f $(SIM_QUAD_SCAN) \
	    && $(call sim_run,scan_quad,$(SIM_QUAD_SCAN) checks/sim/scan_shift_tb.sv,-f $(SIM_OUT)/chains_quad.f) || status=1; \
	$(SIM_PYTHON) checks/sim/scan_chains.py --top dpe_top --plusargs $(SIM_OUT)/chains_top.f $(SIM_TOP_SCAN) $(SIM_QUAD_SCAN) \
	    && $(call sim_run,scan_top,$(SIM_TOP_SCAN) $(SIM_QUAD_SCAN) checks/sim/scan_shift_tb.sv,-f $(SIM_OUT)/chains_top.f +define+SCAN_TOP) \
	    || status=1; \
	$(call sim_verdict,check-scan-shift)

# Each check on its bad input, where it must fail
SIM_CASE_XPROP := tests/cases/sim_xprop_readout_count.patch
SIM_CASE_STOP := tests/cases/sim_stop_ro_gate_early.patch
SIM_CASE_WAKE := tests/cases/sim_stop_wake_sync_late.patch
SIM_CASE_SWEEP := tests/cases/sim_stop_sweep_slow.patch
SIM_CASE_GATES := tests/cases/sim_gates_core2_enable_high.sed
SIM_CASE_GATES_RO := tests/cases/sim_gates_ro_enable_high.sed
SIM_CASE_SCAN := tests/cases/sim_scan_sce_low.txt

# command, check, case, log and the line that the case must cause there
sim_expect_fail = if $(1); then echo "FAIL $(2) passed $(3)"; status=1; \
    elif ! grep -q '$(5)' $(4); then echo "FAIL $(2) failed on $(3) without '$(5)' in $(4)"; status=1; \
    else echo "$(2) rejects $(3):"; grep -m 1 '$(5)' $(4); fi

SIM_CASE_DIRS := $(addprefix $(SIM_OUT)/,case_xprop case_period case_stop case_wake case_sweep case_gates case_gates_ro case_scan)

check-sim-cases:
	@rm -rf $(SIM_CASE_DIRS)
	@mkdir -p $(SIM_CASE_DIRS)
	@cp -r rtl $(SIM_OUT)/case_xprop/ && patch -s -p1 -d $(SIM_OUT)/case_xprop < $(SIM_CASE_XPROP)
	@cp -r rtl $(SIM_OUT)/case_stop/ && patch -s -p1 -d $(SIM_OUT)/case_stop < $(SIM_CASE_STOP)
	@cp -r rtl $(SIM_OUT)/case_wake/ && patch -s -p1 -d $(SIM_OUT)/case_wake < $(SIM_CASE_WAKE)
	@cp -r rtl $(SIM_OUT)/case_sweep/ && patch -s -p1 -d $(SIM_OUT)/case_sweep < $(SIM_CASE_SWEEP)
	@status=0; \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop SIM_RTL_ROOT=$(SIM_OUT)/case_xprop \
	    SIM_OUT=$(SIM_OUT)/case_xprop,check-xprop,$(SIM_CASE_XPROP),$(SIM_OUT)/case_xprop/xprop_top_rtl.log,XPROP depth_valid); \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart SIM_RTL_ROOT=$(SIM_OUT)/case_stop \
	    SIM_OUT=$(SIM_OUT)/case_stop SIM_SEEDS=1 SIM_OTHER_GRADES=,check-stop-restart,$(SIM_CASE_STOP),$(SIM_OUT)/case_stop/stop_restart_1.log,ERROR beat); \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart SIM_RTL_ROOT=$(SIM_OUT)/case_wake \
	    SIM_OUT=$(SIM_OUT)/case_wake SIM_SEEDS=1 SIM_OTHER_GRADES=,check-stop-restart,$(SIM_CASE_WAKE),$(SIM_OUT)/case_wake/stop_restart_1.log,limit 10 .woken by a timestamp); \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart SIM_RTL_ROOT=$(SIM_OUT)/case_sweep \
	    SIM_OUT=$(SIM_OUT)/case_sweep SIM_SEEDS=1 SIM_OTHER_GRADES=,check-stop-restart,$(SIM_CASE_SWEEP),$(SIM_OUT)/case_sweep/stop_restart_1.log,over its bound .0 entries and the sweep); \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart \
	    SIM_OUT=$(SIM_OUT)/case_period SIM_SEEDS=1 SIM_OTHER_GRADES= SIM_PERIOD=0,check-stop-restart,a clk_core period of 0,$(SIM_OUT)/case_period/stop_restart_1.log,no clk_core period); \
	sed -E -f $(SIM_CASE_GATES) $(SIM_TOP_FINAL) > $(SIM_OUT)/case_gates/dpe_top.v || status=1; \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart-gates \
	    SIM_OUT=$(SIM_OUT)/case_gates SIM_SEEDS=1 SIM_TOP_FINAL=$(SIM_OUT)/case_gates/dpe_top.v,check-stop-restart-gates,$(SIM_CASE_GATES),$(SIM_OUT)/case_gates/stop_restart_netlists_1.log,the stop of u_gate_core2 never completed); \
	sed -E -f $(SIM_CASE_GATES_RO) $(SIM_TOP_FINAL) > $(SIM_OUT)/case_gates_ro/dpe_top.v || status=1; \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-stop-restart-gates \
	    SIM_OUT=$(SIM_OUT)/case_gates_ro SIM_SEEDS=1 SIM_TOP_FINAL=$(SIM_OUT)/case_gates_ro/dpe_top.v,check-stop-restart-gates,$(SIM_CASE_GATES_RO),$(SIM_OUT)/case_gates_ro/stop_restart_netlists_1.log,the stop of u_gate_ro never completed); \
	$(SIM_PYTHON) checks/sim/scan_chains.py --top dpe_quad --edit "$$(grep -v '^#' $(SIM_CASE_SCAN))" \
	    --output $(SIM_OUT)/case_scan/dpe_quad.v $(SIM_QUAD_SCAN) || status=1; \
	$(call sim_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift SIM_OUT=$(SIM_OUT)/case_scan \
	    SIM_QUAD_SCAN=$(SIM_OUT)/case_scan/dpe_quad.v,check-scan-shift,$(SIM_CASE_SCAN),$(SIM_OUT)/case_scan/scan_quad.log,chain 1: the pattern never came out); \
	$(call sim_verdict,check-sim-cases)

check-sim: check-xprop check-stop-restart check-stop-restart-gates check-scan-shift check-sim-cases

.PHONY: check-xprop check-stop-restart check-stop-restart-gates check-scan-shift check-sim-cases check-sim

# Reference model tests: convergence of the EM step, and frame, header and payload order
model-test:
	mkdir -p $(SIM_OUT)/model
	timeout $(SIM_TIMEOUT) $(SIM) model/dpe_model_pkg.sv tests/model/model_frame.sv --top model_frame --threads $(SIM_THREADS) \
	    2>&1 | tee $(SIM_OUT)/model/frame.log
	timeout $(SIM_TIMEOUT) $(SIM) model/dpe_model_pkg.sv tests/model/model_convergence.sv --top model_convergence --threads $(SIM_THREADS) \
	    2>&1 | tee $(SIM_OUT)/model/convergence.log

.PHONY: model-test
