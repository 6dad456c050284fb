# ============================================================================
# route.tcl  Top level global and detailed routing, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set_mode func
load_stage $::env(STAGE_INPUT) 1
read_shift_mode
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on any overflow that it cannot
# remove, so detailed routing never starts on a congested die.
set congestion [file join $reports_dir route.congestion.rpt]
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_scenes

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Setup repair leaves the clock tree alone (-skip_last_gasp): its last steps
# delay capture registers, which put port registers 80 ps off their clock's
# mean arrival.
global_route -start_incremental
repair_design -case_ports
repair_held_trees
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
remove_unloaded_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_scenes

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF holds no antenna rules, so the check finds
# nothing here; on a kit with rules, metal bridges mend what it finds.
set antennas [check_antennas -report_file [file join $reports_dir route.antenna.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $reports_dir route.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_route_markers $drc_report

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_top

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------

# The database is saved before extraction, which drops the router's patches.
save_stage
time_extracted [file join $results_dir route.spef]
report_stage
report_scenes
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
