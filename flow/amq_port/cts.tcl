# ============================================================================
# cts.tcl  Port partition clock trees, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set_mode func
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree for each of core_clk, port_clk and ring_clk. Shift mode clocks
# scan_clk into the same three pins, so it runs on these trees. The FIFO and
# word interface clock gates are leaves of their tree and keep their own
# subtrees, balanced against the free branches.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew -no_gate_clones
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built trees
read_constraints 1
read_shift_mode
estimate_parasitics -placement
report_clock_trees

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load, the nets of scan_en and test_mode included
repair_design -case_ports

repair_timing -setup -setup_margin $setup_margin

# Hold at every corner of both modes at once
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_held_trees

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_stage 1
save_stage
report_stage
report_scenes
report_clock_trees
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
