# ============================================================================
# flow.mk  Stage rules with content stamps for both levels
# ============================================================================

BUILD      ?= build
FLOW_SETUP := flow/common/setup.tcl flow/common/libraries.tcl

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's input files and of its words. It is
# rewritten only when one of them changes, so a stage runs again after a change
# of content, never after a new date alone.
# $(call write_stamp,FILES,WORDS), in a recipe whose target is the stamp
define write_stamp
@mkdir -p $(@D)
@{ md5sum $(1) && echo '$(2)' | md5sum; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_rules,DESIGN,RTL FILES,SDC,WORDS,VIEWS)
# WORDS go to the synthesis script's environment (SYNTH_BLACKBOXES and so on).
# VIEWS are the timing views that synthesis reads besides the kit's, such as a
# partition's, which the stamp must hash like the RTL.
define synth_rules
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.md5
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) $(4) \
	  $$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; echo "synthesis of $(1) failed: $(BUILD)/$(1)/logs/synth.log"; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/logs/synth.log || true

$(BUILD)/$(1)/stamps/synth.md5: $(2) $(3) $(5) $$(SYNTH_SCRIPT) flow/common/libraries.tcl FORCE
	$$(call write_stamp,$(2) $(3) $(5) $$(SYNTH_SCRIPT) flow/common/libraries.tcl,$(4) $$(SYNTH_RUN))

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Database name of a stage: its own, unless DESIGN_STAGE_DB names another
# (the last stage writes final.odb and final.def)
stage_db = $(or $($(1)_$(2)_DB),$(2))

# $(call stage_rules,DESIGN,STAGE,INPUT)
# Each stage runs flow/DESIGN/STAGE.tcl on the database of the stage before
# (STAGE_INPUT, with NETLIST the synthesized netlist) and writes STAGE.odb and
# STAGE.def. DESIGN_ENV holds the level's words, DESIGN_FILES the files that
# every stage of the level reads, and DESIGN_STAGE_FILES those of one stage.
define stage_rules
$(BUILD)/$(1)/$(call stage_db,$(1),$(2)).odb: $(BUILD)/$(1)/stamps/$(2).md5
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@DESIGN=$(1) STAGE=$(2) STAGE_DB=$(call stage_db,$(1),$(2)) STAGE_INPUT=$(3) NETLIST=$(BUILD)/$(1)/synth.v \
	  RESULTS_DIR=$(BUILD)/$(1) $$($(1)_ENV) \
	  $$(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed: $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@test -s $$@ || { echo "$(1) $(2) wrote no database"; exit 1; }

$(BUILD)/$(1)/$(call stage_db,$(1),$(2)).def: $(BUILD)/$(1)/$(call stage_db,$(1),$(2)).odb
	@test -s $$@ || { echo "$(1) $(2) wrote no DEF"; exit 1; }

$(BUILD)/$(1)/stamps/$(2).md5: $(3) flow/$(1)/$(2).tcl $(FLOW_SETUP) $$($(1)_FILES) $$($(1)_$(2)_FILES) FORCE
	$$(call write_stamp,$(3) flow/$(1)/$(2).tcl $(FLOW_SETUP) $$($(1)_FILES) $$($(1)_$(2)_FILES),$$($(1)_ENV) $$(PNR_RUN))

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(call stage_db,$(1),$(2)).odb
endef

# $(call stage_chain,DESIGN,FIRST INPUT,STAGES), expanded by $(eval)
stage_chain = $(if $(3),$(call stage_rules,$(1),$(firstword $(3)),$(2))$(newline)$(call stage_chain,$(1),$(BUILD)/$(1)/$(call stage_db,$(1),$(firstword $(3))).odb,$(wordlist 2,$(words $(3)),$(3))))

define newline


endef
