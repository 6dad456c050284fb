# ============================================================================
# arras_amq_eco1.toml  Sign-off configuration of ECO 1 on the top level
# ============================================================================

include = ["signoff/arras_amq.limits.toml", "signoff/arras_amq.spread.toml", "signoff/arras_amq.common.toml",
           "signoff/arras_amq_eco1.frozen.toml"]
name    = "arras_amq-eco1"
design  = "eco/design.json"

[files]
synth = "build/arras_amq_eco1/synth.v"
def   = "build/arras_amq_eco1/final.def"
gds   = "build/arras_amq_eco1/final.gds"
