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

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# db_ready crosses the die like the doorbell, so it takes the same 610 ps
[[timing.port]]
name     = "db_ready"
modes    = ["func"]
input_ns = [0.0, 0.61]

# Chains end on a falling-edge lockup latch, so scan_out moves half a period late
[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3.0
