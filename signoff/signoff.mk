# ============================================================================
# signoff.mk  Sign-off runs, early checks and the CI target
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Function checks on the sources
# ----------------------------------------------------------------------------

# The two levels' runs go side by side, the partition's with the cores that
# the top's leaves free, and the partition's output follows the top's.
SIGNOFF_CORES     ?= $(shell nproc)
SIGNOFF_SIDE_JOBS  = $(shell echo $$(( $(SIGNOFF_CORES) > $(SIGNOFF_JOBS) + 1 ? $(SIGNOFF_CORES) - $(SIGNOFF_JOBS) : 1 )))

.PHONY: signoff-bench signoff-bench-eco1 signoff-bench-eco2
signoff-bench:
	@mkdir -p $(SIGNOFF_OUT)
	@$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_SIDE_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/amq_port.bench > $(SIGNOFF_OUT)/amq_port.bench.log 2>&1 & partition=$$!; \
	$(SIGNOFF) run signoff/arras_amq.toml -D floorplan=$(TOP_FLOORPLAN) -j $(SIGNOFF_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/arras_amq.bench; top=$$?; \
	wait $$partition; status=$$?; cat $(SIGNOFF_OUT)/amq_port.bench.log; \
	test $$top -eq 0 -a $$status -eq 0

# ECO 1's patched design and testbench, release 1.3's, outside CI
signoff-bench-eco1: $(ECO_SRC)/applied.md5
	$(SIGNOFF) run signoff/arras_amq_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/arras_amq_eco1.bench

# ECO 2's, on top of ECO 1's
signoff-bench-eco2: $(ECO2_SRC)/applied.md5
	$(SIGNOFF) run signoff/arras_amq_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/arras_amq_eco2.bench

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

.PHONY: signoff-early
signoff-early: $(amq_port_LAST).odb $(amq_port_VIEWS) $(BUILD)/arras_amq/synth.v
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS) --early $(amq_port_LAST).def --out $(SIGNOFF_OUT)/amq_port.early
	$(SIGNOFF) run signoff/arras_amq.toml -D floorplan=$(TOP_FLOORPLAN) -j $(SIGNOFF_JOBS) --early $(BUILD)/arras_amq/synth.v --out $(SIGNOFF_OUT)/arras_amq.early

# ----------------------------------------------------------------------------
# Whole runs, one level at a time, partition first
# ----------------------------------------------------------------------------

.PHONY: signoff-amq_port signoff-arras_amq
signoff-amq_port:
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS)

signoff-arras_amq: signoff-amq_port
	$(SIGNOFF) run signoff/arras_amq.toml -D floorplan=$(TOP_FLOORPLAN) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, so that one landing shows
# every miss; the last line counts them.
CI_STEPS := signoff-bench signoff-bench-eco2 amq_port equiv equiv-bad xcheck xcheck-bad \
            check-floorplan-amq_port check-floorplan-negative \
            scan-sim-amq_port scan-sim-fault-amq_port signoff-early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Release 1.4: every level to GDS, release 1.2's top, ECO 1 on it and ECO 2
# on ECO 1, the sign-off command on the partition and on ECO 2's top, then
# the own checks on both
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory amq_port-final amq_port-views
	$(SIGNOFF) run signoff/amq_port.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory arras_amq-final eco-final eco-frozen-check eco2-final eco2-frozen-check
	$(SIGNOFF) run signoff/arras_amq_eco2.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory -k check-metrics scan-sim check-floorplan capture-mask xcheck hung-pins \
	  TOP_ECO=eco2 CHECK_LEVELS="amq_port arras_amq"
	$(MAKE) --no-print-directory -k equiv-eco2
