# ============================================================================
# amq_port.toml  Sign-off configuration of the port partition
# ============================================================================

include = "signoff/amq_port.limits.toml"
design  = "designs/amq_port.json"

[files]
synth = "build/amq_port/synth.v"
def   = "build/amq_port/final.def"
gds   = "build/amq_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amq_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amq_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the specification's partition boundary budget
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "axis_t*"
modes    = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name      = "axis_credit"
modes     = ["func"]
output_ns = [0.0, 2.05]

[[timing.port]]
name     = "word_ready"
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = "word_*"
modes     = ["func"]
output_ns = [-0.030, 0.631]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# Chains end on a falling-edge lockup latch, so scan_out moves half a period late
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.56]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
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
