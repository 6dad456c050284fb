# ============================================================================
# arras_amq.common.toml  Top level macros, ports and crossings
# ============================================================================

# Shared by the tops of release 1.2, ECO 1 and ECO 2, which differ in sources,
# layout and, for ECO 2, in the functional mode's port constraints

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

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

# u_port0/scan_in is compared as 0. Layout feeds it from the top's lockup
# latches where the RTL passes scan_in straight through, and the partition
# reads it only while scan_en is 1.
[[inserted]]
hold   = { scan_en = 0, "u_port0/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan, and the chains with their lockup latches are stitched after global placement, which puts the top's own segments between scan_in and u_port0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at each change of clock tree along a chain and on the ring_clk tree ahead of u_port0"

# ----------------------------------------------------------------------------
# Reserved inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cons_data[19]", "cons_data[20]", "cons_data[21]", "cons_data[22]", "cons_data[23]", "cons_data[24]", "cons_data[25]",
          "cons_data[26]", "cons_data[27]", "cons_data[28]", "cons_data[29]", "cons_data[30]", "cons_data[31]"]
reason = "bits 31 to 19 of a head return are reserved and ignored (ARRAS-AMQ specification, section 14.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Register bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_level", "u_reg_bridge.ack_level"]
reason = "four-phase request and acknowledge levels of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.target_rdata_held", "u_reg_bridge.target_err_held"]
to     = ["u_ring_node.frame"]
reason = "the answer is held in core_clk until the synchronized acknowledge level is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame"]
to     = ["u_reg_bridge.target_addr", "u_reg_bridge.target_wdata", "u_reg_bridge.target_write"]
reason = "the request is held in ring_clk until the synchronized request level is seen"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.stage", "u_reg_bridge.u_target_reset_ring.stage"]
reason = "core reset synchronizers in core_clk and ring_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
reason = "ring reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["port_rst_n*"]
to     = ["g_port_reset[*].u_port_reset_core.stage"]
reason = "port reset synchronizers in core_clk, which flush each port's partial assembly"

# Partition resets
# A partition is a macro here, so its own sign-off checks the synchronizers
# behind these pins.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "port_rst_n*", "ring_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.port_rst_n", "u_port*.ring_rst_n"]
reason = "each partition takes the raw resets only into reset synchronizers of its own, which the partition's crossing check verifies as reset schemes"

# Scan hops into the partitions
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_lockup_*", "u_port*.scan_out"]
to     = ["u_port*.scan_in"]
reason = "the hops carry chain data only while scan_en is 1, when every flop is clocked by scan_clk. With scan_en at 0 no scan flop selects its scan input, which the partition's equivalence check proves with scan_en held at 0 against its RTL, where scan_in is not read"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "amq_ring_node"
text   = ["default: begin"]
reason = "node_state takes five of its eight codes, each written only by the other arms under a synchronous reset, so no input reaches the default arm"
