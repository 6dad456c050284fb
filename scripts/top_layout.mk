# ============================================================================
# top_layout.mk  Top layout read by the own checks and the hand-off
# ============================================================================

# Empty for release 1.2's top, or an ECO: eco1 on release 1.2's database, eco2
# on ECO 1's. The partition is release 1.2's in every case.
TOP_ECO ?=

# Databases of a level in the flow's order, each named by its stage unless
# the level's make fragment names it otherwise (the finish stage writes final)
flow_layouts = $(foreach stage,$($(1)_STAGES) $($(1)_LATE_STAGES),$(call stage_db,$(1),$(stage)))

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

ifeq ($(TOP_ECO),)

TOP_DIR          := $(BUILD)/arras_amq
TOP_STAGES       := $(call flow_layouts,arras_amq)
TOP_TREE_STAGE    = $(METRICS_TREE_STAGE)
TOP_CHECK_DB     := $(arras_amq_LAST)
TOP_FINAL        := $(arras_amq_FINAL)
TOP_CONFIG       := signoff/arras_amq.toml
TOP_SIGNOFF      := $(BUILD)/signoff/arras_amq
TOP_SOURCE_ROOT  :=
TOP_SOURCE_STAMP :=
TOP_CHAINS       := $(BUILD)/arras_amq/scan/chains.txt
TOP_FUNC_SDC     := constraints/arras_amq.func.sdc
OWN_SUFFIX       :=

# ----------------------------------------------------------------------------
# ECO on release 1.2's top
# ----------------------------------------------------------------------------

else ifeq ($(TOP_ECO),$(ECO_NAME))

# Only the ECO's own stages are read, never release 1.2's. The first of them
# starts from release 1.2's final database, which already holds the clock
# trees and their hold repair, so it stands as the tree stage. The ECO has
# no placement stage, so the floorplan, scan and capture checks read its
# final database.
TOP_DIR          := $(ECO_TOP)
TOP_STAGES       := $(foreach stage,$(ECO_STAGES),$(firstword $(subst :, ,$(stage))))
TOP_TREE_STAGE   := $(firstword $(TOP_STAGES))
TOP_CHECK_DB     := $(ECO_TOP)/final
TOP_FINAL        := $(ECO_TOP)/final
TOP_CONFIG       := signoff/arras_amq_$(ECO_NAME).toml
TOP_SIGNOFF      := $(BUILD)/signoff/arras_amq-$(ECO_NAME)
TOP_SOURCE_ROOT  := $(ECO_SRC)/
TOP_SOURCE_STAMP := $(ECO_SRC)/applied.md5
TOP_CHAINS       := $(BUILD)/arras_amq/scan/chains.txt
TOP_FUNC_SDC     := constraints/arras_amq.func.sdc
OWN_SUFFIX       := _$(ECO_NAME)

# ----------------------------------------------------------------------------
# ECO 2 on ECO 1's top
# ----------------------------------------------------------------------------

# As for ECO 1. ECO 2 adds flops to the chains, so its first stage writes
# the chain report, and its functional mode has constraints of its own,
# which need the partition's timing view wherever they are read.
else ifeq ($(TOP_ECO),$(ECO2_NAME))

TOP_DIR          := $(ECO2_TOP)
TOP_STAGES       := $(foreach stage,$(ECO2_STAGES),$(firstword $(subst :, ,$(stage))))
TOP_TREE_STAGE   := $(firstword $(TOP_STAGES))
TOP_CHECK_DB     := $(ECO2_TOP)/final
TOP_FINAL        := $(ECO2_TOP)/final
TOP_CONFIG       := signoff/arras_amq_$(ECO2_NAME).toml
TOP_SIGNOFF      := $(BUILD)/signoff/arras_amq-$(ECO2_NAME)
TOP_SOURCE_ROOT  := $(ECO2_SRC)/
TOP_SOURCE_STAMP := $(ECO2_SRC)/applied.md5
TOP_CHAINS       := $(ECO2_TOP)/scan/chains.txt
TOP_FUNC_SDC     := $(ECO2_SDC)
TOP_CAPTURE_LIBS  = $(filter %_SS.lib,$(arras_amq_PORT_LIBS))
OWN_SUFFIX       := _$(ECO2_NAME)

else
$(error TOP_ECO=$(TOP_ECO) is no ECO of the top; eco/eco.mk builds $(ECO_NAME) and eco/eco2/eco2.mk $(ECO2_NAME))
endif

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------

# Layout folder, databases and sign-off of a level
is_top         = $(filter arras_amq,$(1))
layout_dir     = $(if $(call is_top,$(1)),$(TOP_DIR),$(BUILD)/$(1))
layout_stages  = $(if $(call is_top,$(1)),$(TOP_STAGES),$(call flow_layouts,$(1)))
check_db       = $(if $(call is_top,$(1)),$(TOP_CHECK_DB),$($(1)_LAST))
signoff_config = $(if $(call is_top,$(1)),$(TOP_CONFIG),signoff/$(1).toml)
signoff_dir    = $(if $(call is_top,$(1)),$(TOP_SIGNOFF),$(BUILD)/signoff/$(1))
chains_of      = $(if $(call is_top,$(1)),$(TOP_CHAINS),$(BUILD)/$(1)/scan/chains.txt)
func_sdc_of    = $(if $(call is_top,$(1)),$(TOP_FUNC_SDC),constraints/$(1).func.sdc)
