# ============================================================================
# global_place.tcl  Top level global placement around the fixed blocks
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $routing_layers -clock $clock_layers

# Partitions and macros stay where the floorplan put them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "global_place: [$inst getName] is not fixed"
  }
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding -random_seed $place_seed

estimate_parasitics -placement
save_stage
report_stage
