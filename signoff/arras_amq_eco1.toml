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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arras_amq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arras_amq.shift.sdc"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Derived from the patch before its layout run (run record 'ECO 1', section 3):
# 352 new cells and 258 cells left without loads in the routed netlist, with
# a tenth more cells for the repair of the new paths, and 960 nets whose pins
# change, three times over for the neighbours that the router reroutes.
[[goal]]
figure = "cells_added"
max = 387

[[goal]]
figure = "cells_removed"
max = 271

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 2880
