# ============================================================================
# place.tcl  Port partition repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage 1
save_stage
report_stage
