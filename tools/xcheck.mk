# ============================================================================
# xcheck.mk  Four-state reset simulation of the whole top
# ============================================================================

# With an ECO of the top (scripts/top_layout.mk), its patched copy of the
# sources is simulated in place of the released files.
XCHECK_OUT       := $(BUILD)/checks$(OWN_SUFFIX)/xcheck
XCHECK_BENCH     := $(TOP_SOURCE_ROOT)tb/xcheck/arras_amq_xcheck_tb.sv
XCHECK_SOURCES    = $(addprefix $(TOP_SOURCE_ROOT),rtl/amq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                      $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                      $(sort $(wildcard model/macros/*.v)) $(sort $(wildcard model/cells/*.v))) $(XCHECK_BENCH)
XCHECK_SEED      ?= 1
XCHECK_BAD_RESET ?= port2
XCHECK_LIMIT_S   ?= 600

# Four states from the first instant: flops and macro arrays start unknown
XCHECK_SIM = timeout $(XCHECK_LIMIT_S) $(SIM_RUN) sim --timescale 1ns/1ps --threads 1 \
             --top arras_amq_xcheck_tb --seed $(XCHECK_SEED) -f $(XCHECK_OUT)/files.f

$(XCHECK_OUT)/files.f: $(TOP_SOURCE_STAMP) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_OUT)/files.f
	@echo "four-state reset simulation of arras_amq"
	@$(XCHECK_SIM) > $(XCHECK_OUT)/xcheck.log 2>&1 \
	  || { grep -E '^(ERROR|xcheck)' $(XCHECK_OUT)/xcheck.log | head -40; \
	       echo "xcheck FAILED: $(XCHECK_OUT)/xcheck.log"; exit 1; }
	@grep -q '^xcheck: PASS$$' $(XCHECK_OUT)/xcheck.log \
	  || { echo "xcheck FAILED: no PASS line in $(XCHECK_OUT)/xcheck.log"; exit 1; }
	@grep -E '^xcheck: [0-9]+ samples' $(XCHECK_OUT)/xcheck.log

# Negative test: one reset never asserted, which must leave unknown outputs
xcheck-bad: $(XCHECK_OUT)/files.f
	@echo "four-state reset simulation without $(XCHECK_BAD_RESET) reset, expected to fail"
	@if $(XCHECK_SIM) +skip_reset=$(XCHECK_BAD_RESET) > $(XCHECK_OUT)/xcheck_bad.log 2>&1; then \
	  echo "xcheck-bad FAILED: the run without $(XCHECK_BAD_RESET) reset passed"; exit 1; fi
	@grep -q 'unknown after reset' $(XCHECK_OUT)/xcheck_bad.log \
	  || { tail -20 $(XCHECK_OUT)/xcheck_bad.log; \
	       echo "xcheck-bad FAILED: the run failed without reporting an unknown output"; exit 1; }
	@grep -E '^xcheck: [0-9]+ samples' $(XCHECK_OUT)/xcheck_bad.log
	@echo "xcheck-bad: unknown outputs found without $(XCHECK_BAD_RESET) reset, as expected"
