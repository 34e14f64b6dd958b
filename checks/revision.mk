# Revision field checks, included by the project Makefile

REVISION := $(PYTHON) checks/revision.py
REVISION_ID := 0x03
REVISION_OUT := build/revision-case
REVISION_CASE := tests/cases/revision_bit_folded.py

# Each wired tie drives one pin of the kept instance, and the ties read ID[7:0]
check-revision: synth-top
	$(REVISION) $(TOP)/1_synth.v --expect $(REVISION_ID)

# The same on the placed layout and on the final netlist
check-revision-placed: top-6_detail_place
	$(REVISION) $(TOP)/6_detail_place.def --expect $(REVISION_ID)

check-revision-final: top-12_final
	$(REVISION) $(TOP)/final.v --expect $(REVISION_ID)

# The same check on a copy of the synthesized netlist with bit 0 folded into
# its gate, which must fail
check-revision-case: synth-top
	@mkdir -p $(REVISION_OUT)
	$(PYTHON) $(REVISION_CASE) $(TOP)/1_synth.v $(REVISION_OUT)/1_synth.v
	@if $(REVISION) $(REVISION_OUT)/1_synth.v --expect $(REVISION_ID) > $(REVISION_OUT)/case.log 2>&1; then \
	    cat $(REVISION_OUT)/case.log; echo "FAIL check-revision passed $(REVISION_CASE)"; false; \
	elif ! grep -q 'bit 0: .* missing' $(REVISION_OUT)/case.log; then \
	    cat $(REVISION_OUT)/case.log; echo "FAIL check-revision failed on $(REVISION_CASE) for another reason"; false; \
	else \
	    grep '^FAIL' $(REVISION_OUT)/case.log; echo "PASS check-revision rejects $(REVISION_CASE)"; \
	fi

.PHONY: check-revision check-revision-placed check-revision-final check-revision-case

CI_TARGETS += check-revision check-revision-case check-revision-placed
