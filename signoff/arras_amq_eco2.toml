# ============================================================================
# arras_amq_eco2.toml  Sign-off configuration of ECO 2 on the top level
# ============================================================================

include = ["signoff/arras_amq.limits.toml", "signoff/arras_amq.spread.toml", "signoff/arras_amq.common.toml",
           "signoff/arras_amq_eco2.frozen.toml"]
name    = "arras_amq-eco2"
design  = "eco/eco2/design.json"

[files]
synth = "build/arras_amq_eco2/synth.v"
def   = "build/arras_amq_eco2/final.def"
gds   = "build/arras_amq_eco2/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arras_amq_eco2.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arras_amq.shift.sdc"]
