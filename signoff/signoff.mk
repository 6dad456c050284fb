# ============================================================================
# signoff.mk  Sign-off runs, early checks and the CI target
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Function checks on the sources
# ----------------------------------------------------------------------------

.PHONY: signoff-bench
signoff-bench:
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/amq_port.bench
	$(SIGNOFF) run signoff/arras_amq.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/arras_amq.bench

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

.PHONY: signoff-early
signoff-early: $(BUILD)/amq_port/global_place.def $(BUILD)/arras_amq/synth.v
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/amq_port/global_place.def --out $(SIGNOFF_OUT)/amq_port.early
	$(SIGNOFF) run signoff/arras_amq.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/arras_amq/synth.v --out $(SIGNOFF_OUT)/arras_amq.early

# ----------------------------------------------------------------------------
# Whole runs, one level at a time, partition first
# ----------------------------------------------------------------------------

.PHONY: signoff-amq_port signoff-arras_amq
signoff-amq_port:
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS)

signoff-arras_amq: signoff-amq_port
	$(SIGNOFF) run signoff/arras_amq.toml -j $(SIGNOFF_JOBS)
