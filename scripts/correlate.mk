# ============================================================================
# correlate.mk  Flow against sign-off setup slack on the worst endpoints
# ============================================================================

CORRELATE_OUT   := $(BUILD)/correlate
CORRELATE_ORDER ?= wires

# Reads a level's final database and the slack file of its last sign-off
# run; CORRELATE_ORDER=flow reads the constraints before the wires, as the
# flow did up to the fifth top run.
# $(call correlate_rules,LEVEL)
define correlate_rules
.PHONY: correlate-$(1)
correlate-$(1):
	@test -s $(BUILD)/$(1)/final.odb || { echo "correlate-$(1): $(BUILD)/$(1)/final.odb is missing"; exit 1; }
	@mkdir -p $(CORRELATE_OUT)/$(1)/logs $(CORRELATE_OUT)/$(1)/reports
	@DESIGN=$(1) STAGE=correlate RESULTS_DIR=$(CORRELATE_OUT)/$(1) STAGE_INPUT=$(BUILD)/$(1)/final.odb \
	  NETLIST=$(BUILD)/$(1)/synth.v SIGNOFF_TIMING=$$(SIGNOFF_OUT)/$(1)/timing/func/SS CONSTRAINT_ORDER=$(CORRELATE_ORDER) \
	  $$($(1)_ENV) $$(PNR_RUN) scripts/correlate_extraction.tcl > $(CORRELATE_OUT)/$(1)/logs/correlate_$(CORRELATE_ORDER).log 2>&1 \
	  || { tail -20 $(CORRELATE_OUT)/$(1)/logs/correlate_$(CORRELATE_ORDER).log; echo "correlate-$(1) failed"; exit 1; }
	@cat $(CORRELATE_OUT)/$(1)/reports/correlate_$(CORRELATE_ORDER).rpt
endef

$(foreach level,amq_port arras_amq,$(eval $(call correlate_rules,$(level))))
