# ============================================================================
# eco.tcl  Top level repair of the last violations on the routed design
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# The routed stage's extraction, since extracting here would drop the
# router's patches from the database that this stage writes
set spef [file join $results_dir route.spef]

set_mode func
load_stage $::env(STAGE_INPUT) 1 $spef
read_shift_mode
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

# Setup ends below the ECO's setup margin and hold ends below zero, in any
# scene of either mode. The margin is the setup that the design keeps at SS
# in sign-off's figure. With the constraints read after the wires, this
# stage reads port paths within a few ps of sign-off, mostly on the safe side.
set eco_setup_margin 20
proc violations {} {
  set found {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set floor [expr {$side eq "max" ? $::eco_setup_margin : 0.0}]
      if {$slack < $floor} {
        lappend found [format "%s %s %.1f ps" [$scene name] [expr {$side eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  return $found
}

# Slew, capacitance and fanout over their limits. On the first pass these
# were strings of delay cells on long wires, which hold repair builds on the
# stream inputs at the south edge.
proc electrical {} {
  set found {}
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count] "held tree" [held_tree_violations]] {
    if {$count > 0} {
      lappend found "$count $kind"
    }
  }
  return $found
}

report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir eco.electrical.rpt]
set before [violations]
set limits [electrical]

if {![llength $before] && ![llength $limits]} {
  puts "eco: nothing left to repair; the routed design is saved as it stands"
  save_stage
  file copy -force $spef [file join $results_dir eco.spef]
  report_stage
  exit
}
puts "eco: repairing [join [concat $before $limits] {, }]"

# Only new and resized cells may move: the others are locked around the
# legalization and freed again after it. Each repair runs only for its own
# kind of violation, so that met ends get no more padding.
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName]
  }
}

proc found {kind} {
  expr {[lsearch -glob $::before "* $kind *"] >= 0}
}

remove_fillers
global_route -start_incremental
if {[llength $limits]} {
  repair_design
  repair_held_trees
}
if {[found setup]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[found hold]} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
}
remove_unloaded_cells

set block [ord::get_db_block]
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_route -end_incremental

set drc_report [file join $reports_dir eco.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_route_markers $drc_report
filler_placement $filler_cells
global_connect
check_placement -verbose
check_top

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage
time_extracted [file join $results_dir eco.spef]
report_stage
report_scenes
set after [violations]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir eco.electrical_after.rpt]
set limits_after [electrical]
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
puts "eco: before [join $before {, }]"
puts "eco: after  [expr {[llength $after] ? [join $after {, }] : "nothing"}]"
puts "eco: limits after [expr {[llength $limits_after] ? [join $limits_after {, }] : "met"}] (reports/eco.electrical_after.rpt)"
