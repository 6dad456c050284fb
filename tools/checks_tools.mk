# ============================================================================
# checks_tools.mk  Equivalence and four-state reset checks
# ============================================================================

include tools/eqcheck.mk
include tools/xcheck.mk

# Negative tests of both checks, each expected to find its fault
.PHONY: checks-bad
checks-bad: eqcheck-amq_port-bad xcheck-bad

# ----------------------------------------------------------------------------
# Names used outside this folder
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-bad equiv-eco1 equiv-eco2
equiv: eqcheck-amq_port eqcheck-arras_amq
equiv-bad: eqcheck-amq_port-bad
equiv-eco1: eqcheck-arras_amq-eco1-synth eqcheck-arras_amq-eco1
equiv-eco2: eqcheck-arras_amq-eco2-synth eqcheck-arras_amq-eco2
