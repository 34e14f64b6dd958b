# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := em_pipeline frame_protocol

# Each mutant sets one constant of a model and must give a counterexample.
MODEL_MUTANTS := \
	em_pipeline:HAZARD_LAST:9 \
	em_pipeline:CLEAR_INVALIDATES:false \
	frame_protocol:END_WAITS_FOR_RETURN:false \
	frame_protocol:IDLE_NEEDS_ACK_LOW:false \
	frame_protocol:DONE_RESET_BOTH_SIDES:false \
	frame_protocol:ABORT_ASYNC:false

.PHONY: model model-mutants $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# Translate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run one model, which passes only on a full search without error
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: searching, at most $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	echo "  $$(( $$(date +%s) - start )) s wall, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		echo "model $*: pass"; \
	else \
		grep -m1 -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1; \
		echo "model $*: FAIL (exit $$status)"; exit 1; \
	fi

# Check that every mutant is caught
model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutants
	@failed=0; passed=0; \
	for mutant in $(MODEL_MUTANTS); do \
		model=$${mutant%%:*}; rest=$${mutant#*:}; name=$${rest%%:*}; value=$${rest#*:}; \
		stem=$(MODEL_BUILD)/mutants/$$model-$$name; \
		echo "mutant $$model $$name = $$value"; \
		sed "s/^\(  $$name:\).*;/\1 $$value;/" $(MODEL_DIR)/$$model.m > $$stem.m; \
		$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$stem.c $$stem.m && \
		$(MODEL_CC) -std=c11 -O2 -mcx16 -o $$stem.bin $$stem.c -lpthread || exit 1; \
		timeout $(MODEL_TIMEOUT) ./$$stem.bin > $$stem.log 2>&1; \
		if grep -q 'error trace for' $$stem.log; then \
			grep -m1 -A2 'error trace for' $$stem.log | tail -1; \
			echo "  caught"; passed=$$((passed + 1)); \
		else \
			echo "  not caught, log $$stem.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "mutants: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
