# ============================================================================
# arras_amq.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/arras_amq.limits.toml", "signoff/arras_amq.$floorplan.toml", "signoff/arras_amq.common.toml"]
design  = "design.json"

# The floorplan's own file holds its bump sources and outline goal
[vars]
floorplan = "spread"

[files]
synth = "build/arras_amq/synth.v"
def   = "build/arras_amq/final.def"
gds   = "build/arras_amq/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arras_amq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arras_amq.shift.sdc"]
