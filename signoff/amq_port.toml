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

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at each change of clock tree along a chain and at each chain's end"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# In test mode the reset synchronizers pass the raw reset, which the tester holds
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "port_rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers; the tester holds every reset during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.publish_gray", "u_fifo.read_gray", "u_regs.u_core_bridge.ack_level", "u_regs.u_core_bridge.request_level", "u_regs.u_port_bridge.ack_level", "u_regs.u_port_bridge.request_level"]
reason = "Gray-coded committed-message count and word read pointer; four-phase request and acknowledge levels of the register bridges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
reason = "ring reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["port_rst_n"]
to     = ["u_port_reset.stage", "u_port_reset_core.stage", "u_regs.u_port_bridge.u_target_reset_ring.stage"]
reason = "port reset synchronizers in port_clk, core_clk and ring_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.stage", "u_regs.u_core_bridge.u_target_reset_ring.stage", "u_core_active.first_stage"]
reason = "core reset synchronizers in core_clk and ring_clk, and the port side's two-flop view of the core reset that starts the FIFO flush"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].stored"]
to     = ["u_word_if.message_start", "u_word_if.skid_slot", "u_word_if.word_data", "u_word_if.word_desc", "u_word_if.word_last"]
reason = "FIFO words are read only below the synchronized committed-message count"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core_bridge.target_err_held", "u_regs.u_core_bridge.target_rdata_held", "u_regs.u_port_bridge.target_err_held", "u_regs.u_port_bridge.target_rdata_held"]
to     = ["u_ring_node.frame"]
reason = "the answer is held in the target domain until the synchronized acknowledge level is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame"]
to     = ["u_regs.u_port_bridge.target_addr"]
reason = "the request is held in ring_clk until the synchronized request level is seen"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "amq_ring_node"
text   = ["default: begin"]
reason = "node_state takes five of its eight codes, each written only by the other arms under a synchronous reset, so no input reaches the default arm"
