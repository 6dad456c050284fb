# ============================================================================
# murphi.mk  ECO 1 protocol model runs (make model)
# ============================================================================

ECO_MODEL_TREE   := $(BUILD)/$(ECO_NAME)/murphi
ECO_MODEL_SOURCE := $(ECO_MODEL_TREE)/model/murphi
ECO_MODEL_BUILD  := $(BUILD)/$(ECO_NAME)/model

# ----------------------------------------------------------------------------
# Patched models
# ----------------------------------------------------------------------------

# The released model/murphi/ stays as it is. Its copy keeps model.mk, which
# every run rule takes as a prerequisite.
$(ECO_MODEL_SOURCE)/ring_protocol.m $(ECO_MODEL_SOURCE)/update_pipeline.m $(ECO_MODEL_SOURCE)/model.mk &: \
    $(wildcard model/murphi/*) eco/murphi.patch eco/murphi.mk
	@rm -rf $(ECO_MODEL_TREE)
	@mkdir -p $(ECO_MODEL_TREE)/model
	@cp -r model/murphi $(ECO_MODEL_TREE)/model/
	@patch -s -p1 -F0 -d $(ECO_MODEL_TREE) --no-backup-if-mismatch < eco/murphi.patch \
	  || { echo "ECO 1: eco/murphi.patch does not apply"; exit 1; }
	@echo "ECO 1: eco/murphi.patch applied in $(ECO_MODEL_TREE)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Same fields as the released runs. Ring 1 of the no-limit runs has neither
# limit nor age seal, and the stall runs keep release 1.2's rule there.

ECO_MODEL_RUNS := \
  eco1_ring_protocol \
  eco1_ring_no_limit \
  eco1_ring_stall \
  eco1_pipeline \
  eco1_pipeline_four_ports \
  eco1_pipeline_no_limit \
  eco1_pipeline_stall

eco1_ring_protocol.model        := ring_protocol
eco1_ring_protocol.settings     :=
eco1_ring_protocol.expect       := pass

eco1_ring_no_limit.model        := ring_protocol
eco1_ring_no_limit.settings     := NO_LIMIT_RING=true
eco1_ring_no_limit.expect       := pass

eco1_ring_stall.model           := ring_protocol
eco1_ring_stall.settings        := NO_LIMIT_RING=true ROOM_CLOSE=false
eco1_ring_stall.expect          := deadlock

# Two-word messages to ring 0 are left out to stay within the time limit.
# Ring 0 closes every batch at its commit, so the change never acts there.
eco1_pipeline.model             := update_pipeline
eco1_pipeline.settings          := RING0_ONE_WORD=true
eco1_pipeline.expect            := pass

eco1_pipeline_four_ports.model    := update_pipeline
eco1_pipeline_four_ports.settings := PORTS=4 ONE_RING=true covers=off
eco1_pipeline_four_ports.expect   := pass

# Neither ring can then request an age seal (ring 0 closes every batch at its
# commit), so no seal meets a batch just closed. The two covers of that case
# are out of reach, and the covers are dropped.
eco1_pipeline_no_limit.model    := update_pipeline
eco1_pipeline_no_limit.settings := NO_LIMIT_RING=true covers=off
eco1_pipeline_no_limit.expect   := pass

eco1_pipeline_stall.model       := update_pipeline
eco1_pipeline_stall.settings    := NO_LIMIT_RING=true ROOM_CLOSE=false covers=off
eco1_pipeline_stall.expect      := message refused with nothing to free its ring

# The run rule of model.mk expands its paths when it is called, so it is
# called here with the source and build folders pointed at the ECO copies.
RELEASE_MODEL_SOURCE := $(MODEL_SOURCE)
RELEASE_MODEL_BUILD  := $(MODEL_BUILD)
MODEL_SOURCE         := $(ECO_MODEL_SOURCE)
MODEL_BUILD          := $(ECO_MODEL_BUILD)
$(foreach run,$(ECO_MODEL_RUNS),$(eval $(call model_run,$(run))))
MODEL_SOURCE         := $(RELEASE_MODEL_SOURCE)
MODEL_BUILD          := $(RELEASE_MODEL_BUILD)

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

model: $(foreach run,$(ECO_MODEL_RUNS),$(ECO_MODEL_BUILD)/$(run).result)

MODEL_RUNS += $(ECO_MODEL_RUNS)
