# ============================================================================
# proofs.mk  Formal proofs for surviving partition mutants
# ============================================================================

PROOF_SBY     ?= sby
PROOF_LIMIT_S ?= 600
PROOF_CASES   := tests/cases/proofs
PROOF_OUT     := $(BUILD)/proofs

# ----------------------------------------------------------------------------
# Header check: held final position without its reset
# ----------------------------------------------------------------------------

# The mutant holds the reset condition at line 75 false for the held final
# position alone. The fault run holds the load condition at line 78 false
# instead, which does change the outputs, so that proof must fail.
HDR_CHECK_REGISTER   ?= final_position_held
HDR_CHECK_LINE       ?= 75
HDR_CHECK_FAULT_LINE ?= 78

# $(call hdr_check_proof,RUN,LINE)
define hdr_check_proof
	@rm -rf $(PROOF_OUT)/$(1)
	@mkdir -p $(PROOF_OUT)/$(1)
	@python3 -B $(PROOF_CASES)/hold_condition.py --source rtl/port/amq_hdr_check.sv --line $(2) \
	  --register $(HDR_CHECK_REGISTER) --held false --module amq_hdr_check_mutant \
	  --output $(PROOF_OUT)/$(1)/amq_hdr_check_mutant.sv
	@PROOF_RTL=$(CURDIR)/rtl PROOF_CASES=$(CURDIR)/$(PROOF_CASES) PROOF_MUTANT=$(abspath $(PROOF_OUT)/$(1)) \
	  timeout $(PROOF_LIMIT_S) $(PROOF_SBY) -f -d $(PROOF_OUT)/$(1)/sby $(PROOF_CASES)/hdr_check.sby \
	  > $(PROOF_OUT)/$(1)/sby.log 2>&1; \
	  echo $$? > $(PROOF_OUT)/$(1)/status
	@grep -E 'summary: (Elapsed clock|engine_0|  failed)|DONE' $(PROOF_OUT)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'
endef

.PHONY: proof-hdr-check proof-hdr-check-fault
proof-hdr-check:
	$(call hdr_check_proof,hdr_check,$(HDR_CHECK_LINE))
	@grep -q 'DONE (PASS, rc=0)' $(PROOF_OUT)/hdr_check/sby.log && [ "$$(cat $(PROOF_OUT)/hdr_check/status)" = 0 ] \
	  || { echo "header check proof FAILED (exit $$(cat $(PROOF_OUT)/hdr_check/status)): $(PROOF_OUT)/hdr_check/sby.log"; exit 1; }
	@echo "header check proof passed: outputs equal in every cycle after reset"

proof-hdr-check-fault:
	$(call hdr_check_proof,hdr_check_fault,$(HDR_CHECK_FAULT_LINE))
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_OUT)/hdr_check_fault/sby.log \
	  || { echo "header check fault run found no counterexample: $(PROOF_OUT)/hdr_check_fault/sby.log"; exit 1; }
	@echo "header check fault run failed as it must, trace in $(PROOF_OUT)/hdr_check_fault/sby"
