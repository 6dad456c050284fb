# ============================================================================
# Makefile  ARRAS-AMQ synthesis, layout and sign-off
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/scan.mk
include flow/common/flow.mk

# ----------------------------------------------------------------------------
# Levels and the top's ECO
# ----------------------------------------------------------------------------

include flow/amq_port/amq_port.mk
include flow/arras_amq/arras_amq.mk
include eco/eco.mk
include eco/eco2/eco2.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/top_layout.mk
include scripts/checks.mk
include scripts/metrics.mk
include scripts/correlate.mk
include scripts/handoff.mk
include tools/checks_tools.mk
include model/murphi/model.mk
include eco/murphi.mk
include tb/bench.mk
include tests/cases/proofs/proofs.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include signoff/signoff.mk

.PHONY: all
all: amq_port

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)
