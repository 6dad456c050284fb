# ============================================================================
# place.tcl  Top level port buffers, repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
# scan_en and test_mode are held by case analysis in every mode, so their
# nets are buffered only when asked for; scan_en reaches every scan flop.
buffer_ports -inputs -outputs
repair_design -case_ports

# Setup repair against the ideal clocks
repair_timing -setup
remove_unloaded_cells

# Legal placement
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage
report_stage
