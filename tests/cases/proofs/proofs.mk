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
	@grep -E 'summary: (Elapsed clock|engine_0|  failed)|DONE' $(PROOF_OUT)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'; \
	  [ "$$(cat $(PROOF_OUT)/$(1)/status)" != 124 ] || echo "no result within $(PROOF_LIMIT_S) s"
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

# ----------------------------------------------------------------------------
# Port FIFO: entry gate on the inverted port clock
# ----------------------------------------------------------------------------

# Both clocks are free in the model, so every ratio and phase is covered.
# The proof runs one task per group of lemmas, at most four processes at once.
# The fault run inverts the entry's gate enable, which stores later words in
# the entry, and a bounded check must find that change at the word interface.
FIFO_ENTRY         ?= 20
FIFO_ENTRY_LIMIT_S ?= 1800
FIFO_ENTRY_JOBS    ?= 4
FIFO_ENTRY_TASKS   := reset_lemmas copy_lemmas count_lemmas message_lemmas follow_lemmas entry_lemmas
FIFO_FAULT_ENTRY   ?= 0

# $(call fifo_entry_run,RUN,ENTRY,PIN,TASKS,LIMIT)
define fifo_entry_run
	@rm -rf $(PROOF_OUT)/$(1)
	@mkdir -p $(PROOF_OUT)/$(1)
	@python3 -B $(PROOF_CASES)/invert_entry_gate.py --source rtl/port/amq_port_fifo.sv --entry $(2) --pin $(3) \
	  --module amq_port_fifo_mutant --output $(PROOF_OUT)/$(1)/amq_port_fifo_mutant.sv
	@start=$$(date +%s); \
	  PROOF_RTL=$(CURDIR)/rtl PROOF_MODEL=$(CURDIR)/model PROOF_CASES=$(CURDIR)/$(PROOF_CASES) \
	  PROOF_MUTANT=$(abspath $(PROOF_OUT)/$(1)) \
	  timeout $(5) $(PROOF_SBY) -j $(FIFO_ENTRY_JOBS) -f $(PROOF_CASES)/fifo_entry.sby --prefix $(PROOF_OUT)/$(1)/sby $(4) \
	  > $(PROOF_OUT)/$(1)/sby.log 2>&1; \
	  echo $$? > $(PROOF_OUT)/$(1)/status; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/$(1)/elapsed
	@grep -E 'summary: (Elapsed clock|engine_0|  failed)|DONE' $(PROOF_OUT)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'; \
	  cat $(PROOF_OUT)/$(1)/elapsed; \
	  [ "$$(cat $(PROOF_OUT)/$(1)/status)" != 124 ] || echo "no result within $(5) s"
endef

.PHONY: proof-fifo-entry proof-fifo-entry-fault
proof-fifo-entry:
	$(call fifo_entry_run,fifo_entry,$(FIFO_ENTRY),clk,$(FIFO_ENTRY_TASKS),$(FIFO_ENTRY_LIMIT_S))
	@[ "$$(grep -c 'DONE (PASS, rc=0)' $(PROOF_OUT)/fifo_entry/sby.log)" = $(words $(FIFO_ENTRY_TASKS)) ] \
	  && [ "$$(cat $(PROOF_OUT)/fifo_entry/status)" = 0 ] \
	  || { echo "port FIFO entry proof FAILED (exit $$(cat $(PROOF_OUT)/fifo_entry/status)): $(PROOF_OUT)/fifo_entry/sby.log"; exit 1; }
	@echo "port FIFO entry proof passed: word interface unchanged"

proof-fifo-entry-fault:
	$(call fifo_entry_run,fifo_entry_fault,$(FIFO_FAULT_ENTRY),enable,bmc,$(FIFO_ENTRY_LIMIT_S))
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_OUT)/fifo_entry_fault/sby.log \
	  || { echo "port FIFO fault run found no counterexample: $(PROOF_OUT)/fifo_entry_fault/sby.log"; exit 1; }
	@echo "port FIFO fault run failed as it must, trace in $(PROOF_OUT)/fifo_entry_fault/sby_bmc"

# ----------------------------------------------------------------------------
# Port register bridge: acknowledge input held at 1
# ----------------------------------------------------------------------------

# The ring rules of the interface document (sections 3.6 and 4) are proved on
# the partition's ring node and register block in three groups: the frame and
# error rules, the value read, and the answer time. Each group is proved with
# the original block and with the bridge's acknowledge held at 1, and every
# proof must pass. A reach run shows that the rules' cases occur. Each fault
# run ties one bridge pin so that one group must fail: the acknowledge at 0
# (no answer: time), the read data at 1 (a value never held: value), and the
# target's error input at 1 (the error flag on a settled domain: frame). The
# difference run covers both responses leaving ring_out of the original and
# of the held copy, in different cycles or with different bytes, so the two
# are not equivalent. Its fault run gives the script that reads the trace a
# copy with the two responses made equal, on which it must fail.
REG_RULES_LIMIT_S ?= 3600
REG_RULES_JOBS    ?= 3
REG_RULES_GROUPS  := frame value time
REG_RULES_BRIDGE  := --instance u_port_bridge --pin

# $(call reg_rules_run,RUN,TIE_ARGS,TASKS)
define reg_rules_run
	@rm -rf $(PROOF_OUT)/$(1)
	@mkdir -p $(PROOF_OUT)/$(1)
	@python3 -B $(PROOF_CASES)/tie_connection.py --source rtl/port/amq_port_regs.sv $(2) \
	  --module amq_port_regs_under_test --output $(PROOF_OUT)/$(1)/amq_port_regs_under_test.sv
	@start=$$(date +%s); \
	  PROOF_RTL=$(CURDIR)/rtl PROOF_MODEL=$(CURDIR)/model PROOF_CASES=$(CURDIR)/$(PROOF_CASES) \
	  PROOF_MUTANT=$(abspath $(PROOF_OUT)/$(1)) \
	  timeout $(REG_RULES_LIMIT_S) $(PROOF_SBY) -j $(REG_RULES_JOBS) -f $(PROOF_CASES)/reg_rules.sby \
	  --prefix $(PROOF_OUT)/$(1)/sby $(3) > $(PROOF_OUT)/$(1)/sby.log 2>&1; \
	  echo $$? > $(PROOF_OUT)/$(1)/status; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/$(1)/elapsed
	@echo "$(1):"; grep -E 'summary: (Elapsed clock|engine_0|  failed|  reached)|DONE' $(PROOF_OUT)/$(1)/sby.log \
	  | sed 's/^SBY [0-9:]* //'; cat $(PROOF_OUT)/$(1)/elapsed; \
	  [ "$$(cat $(PROOF_OUT)/$(1)/status)" != 124 ] || echo "no result within $(REG_RULES_LIMIT_S) s"
endef

# $(call reg_rules_passed,RUN,COUNT)
define reg_rules_passed
	@[ "$$(grep -c 'DONE (PASS, rc=0)' $(PROOF_OUT)/$(1)/sby.log)" = $(2) ] && [ "$$(cat $(PROOF_OUT)/$(1)/status)" = 0 ] \
	  || { echo "$(1) FAILED (exit $$(cat $(PROOF_OUT)/$(1)/status)): $(PROOF_OUT)/$(1)/sby.log"; exit 1; }
endef

# $(call reg_rules_failed,RUN)
define reg_rules_failed
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF_OUT)/$(1)/sby.log \
	  || { echo "$(1) found no counterexample: $(PROOF_OUT)/$(1)/sby.log"; exit 1; }
endef

.PHONY: proof-reg-rules proof-reg-rules-fault proof-reg-differ proof-reg-differ-fault
proof-reg-rules:
	$(call reg_rules_run,reg_rules_original,,$(REG_RULES_GROUPS) reach)
	$(call reg_rules_run,reg_rules_held,$(REG_RULES_BRIDGE) target_ack --value 1,$(REG_RULES_GROUPS) reach)
	$(call reg_rules_passed,reg_rules_original,$(words $(REG_RULES_GROUPS) reach))
	$(call reg_rules_passed,reg_rules_held,$(words $(REG_RULES_GROUPS) reach))
	@echo "register ring rules proved for the original and for the acknowledge held at 1, every case reached"

proof-reg-rules-fault:
	$(call reg_rules_run,reg_rules_fault_ack,$(REG_RULES_BRIDGE) target_ack --value 0,time)
	$(call reg_rules_run,reg_rules_fault_data,$(REG_RULES_BRIDGE) target_rdata --value 1,value)
	$(call reg_rules_run,reg_rules_fault_error,$(REG_RULES_BRIDGE) target_err --value 1,frame)
	$(call reg_rules_failed,reg_rules_fault_ack)
	$(call reg_rules_failed,reg_rules_fault_data)
	$(call reg_rules_failed,reg_rules_fault_error)
	@echo "register ring rules fault runs failed as they must, traces under $(PROOF_OUT)/reg_rules_fault_*"

proof-reg-differ:
	$(call reg_rules_run,reg_differ,$(REG_RULES_BRIDGE) target_ack --value 1,differ)
	$(call reg_rules_passed,reg_differ,1)
	@python3 -B $(PROOF_CASES)/first_difference.py $(PROOF_OUT)/reg_differ/sby_differ/engine_0/trace0.vcd

# On a copy of the difference run's trace whose two responses are made equal
proof-reg-differ-fault:
	@[ -f $(PROOF_OUT)/reg_differ/sby_differ/engine_0/trace0.vcd ] \
	  || { echo "no trace of the difference run: run make proof-reg-differ first"; exit 1; }
	@python3 -B $(PROOF_CASES)/equal_trace.py $(PROOF_OUT)/reg_differ/sby_differ/engine_0/trace0.vcd \
	  $(PROOF_OUT)/reg_differ/equal.vcd
	@if python3 -B $(PROOF_CASES)/first_difference.py $(PROOF_OUT)/reg_differ/equal.vcd; then \
	  echo "first_difference.py passed a trace with two equal responses"; exit 1; fi
	@echo "first_difference.py failed on two equal responses, as it must"
