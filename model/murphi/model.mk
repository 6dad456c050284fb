# ============================================================================
# model.mk  Murphi protocol model runs (make model)
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# name | model | constant settings | expected outcome (pass, or the error text)
# Settings are NAME=VALUE pairs applied to the model's constants; covers=off
# drops the cover statements in a run whose traffic cannot reach them.
# Runs with a named error are counterexamples with one rule switched off,
# and they fail the target unless exactly that error is found.

MODEL_RUNS := \
  ring_protocol \
  ring_due_open \
  pipeline \
  pipeline_four_ports \
  case_refused_ahead \
  case_double_close \
  case_late_seal \
  case_seal_starvation \
  case_early_doorbell

ring_protocol.model        := ring_protocol
ring_protocol.settings     :=
ring_protocol.expect       := pass

ring_due_open.model        := ring_protocol
ring_due_open.settings     := DUE_REFUSES=false
ring_due_open.expect       := batch within its count limit

pipeline.model             := update_pipeline
pipeline.settings          :=
pipeline.expect            := pass

pipeline_four_ports.model    := update_pipeline
pipeline_four_ports.settings := PORTS=4 ONE_RING=true covers=off
pipeline_four_ports.expect   := pass

case_refused_ahead.model     := update_pipeline
case_refused_ahead.settings  := GRANT_AFTER_VERDICT=false
case_refused_ahead.expect    := message committed ahead of an older one

case_double_close.model      := update_pipeline
case_double_close.settings   := SLOT_FLAG_AT_I3=false
case_double_close.expect     := doorbell slot overwritten

case_late_seal.model         := update_pipeline
case_late_seal.settings      := EMPTY_SEAL_IGNORED=false
case_late_seal.expect        := due only for a batch with messages

case_seal_starvation.model    := update_pipeline
case_seal_starvation.settings := PORTS=4 ONE_RING=true WAIT_BOUND=8 SEAL_PRIORITY=false covers=off
case_seal_starvation.expect   := waiting seal granted within the bound

case_early_doorbell.model    := update_pipeline
case_early_doorbell.settings := DOORBELL_AFTER_WRITE=false
case_early_doorbell.expect   := doorbell for an empty batch

# ----------------------------------------------------------------------------
# One run: generate, translate, compile, check
# ----------------------------------------------------------------------------

# Counterexample runs switch symmetry reduction off, so that their traces
# name the ports as they are.
define model_run
$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$($(1).model).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $(MODEL_BUILD)/$(1).m
	@for setting in $($(1).settings); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  if [ "$$$$name" = covers ]; then \
	    awk '/^ *cover "/ { skip = 1 } skip { if (/;$$$$/) skip = 0; next } { print }' \
	      $(MODEL_BUILD)/$(1).m > $(MODEL_BUILD)/$(1).tmp && mv $(MODEL_BUILD)/$(1).tmp $(MODEL_BUILD)/$(1).m; \
	  elif grep -q "^ *$$$$name *:" $(MODEL_BUILD)/$(1).m; then \
	    sed -i "s/^\( *$$$$name *: *\)[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  else \
	    echo "model $(1): no constant $$$$name"; exit 1; \
	  fi; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) \
	  $(if $(filter pass,$($(1).expect)),,--symmetry-reduction off) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$($(1).expect)" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): error found, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  outcome="no error"; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$($(1).expect)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): expected error '$($(1).expect)' not found"; exit 1; \
	  fi; \
	  outcome="expected error"; \
	fi; \
	printf '%-24s %-16s %12s states %5s s\n' $(1) "$$$$outcome" "$$$$states" "$$$$seconds" | tee $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@echo "protocol models: $(words $(MODEL_RUNS)) runs as expected"
	@cat $^
