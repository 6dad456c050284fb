# ============================================================================
# arras_amq.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/arras_amq.limits.toml"
design  = "design.json"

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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "amq_port"
lef  = "build/amq_port/views/amq_port.lef"
gds  = "build/amq_port/final.gds"
lib  = { slow = "build/amq_port/views/amq_port_SS.lib", typical = "build/amq_port/views/amq_port_TT.lib", fast = "build/amq_port/views/amq_port_FF.lib" }
