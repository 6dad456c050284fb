# ============================================================================
# route.tcl  Port partition global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set_mode func
load_stage $::env(STAGE_INPUT) 1
read_shift_mode
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage here, ahead of the
# detailed router
global_route -congestion_report_file [file join $reports_dir route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scenes

# Repair on the global routes, both modes
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_held_trees
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports_dir route.congestion_repair.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule and no diode cell, so a
# violation here can only be bridged in metal
set antennas [check_antennas -report_file [file join $reports_dir route.antenna.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $reports_dir route.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1
check_route_markers $drc_report

# Fill cells carry no metal above the rails, so they go in after routing
filler_placement $route_fill_cells
global_connect
check_placement -verbose

check_stage 1
save_stage

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------

time_extracted [file join $results_dir route.spef]
report_stage
report_scenes
report_clock_trees
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
