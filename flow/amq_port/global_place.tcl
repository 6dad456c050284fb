# ============================================================================
# global_place.tcl  Port partition global placement
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

check_stage
save_stage
report_stage
