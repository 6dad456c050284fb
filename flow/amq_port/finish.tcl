# ============================================================================
# finish.tcl  Port partition final database, DEF, netlist and SPEF
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set_mode func
load_stage $::env(STAGE_INPUT) 1 [file join $results_dir eco.spef]
read_shift_mode

# Database and DEF first, since extraction drops the router's patches
check_placement -verbose
check_stage 1
save_stage

# Netlist without taps and fill, which have no logic
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP}
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] [file join $results_dir final.v]

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------

time_extracted [file join $results_dir final.spef]
report_stage
report_scenes
report_clock_trees
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir finish.electrical.rpt]
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
