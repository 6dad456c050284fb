# ============================================================================
# finish.tcl  Top level final database, DEF and reports
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set_mode func
load_stage $::env(STAGE_INPUT) 1 [file join $results_dir eco.spef]
read_shift_mode

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_top
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} {
  error "finish: [llength $unplaced] instances are not placed, such as [lrange $unplaced 0 4]"
}

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage

# Taps and fill carry no logic, so the netlist leaves them out.
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] [file join $results_dir final.v]

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

time_extracted [file join $results_dir final.spef]
report_stage
report_scenes
report_top_clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir finish.electrical.rpt]
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
