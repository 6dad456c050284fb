# ============================================================================
# eco.tcl  Port partition repair of the last violations
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The routed stage's extraction, since extracting here would drop the
# router's patches from the database that this stage writes
set spef [file join $results_dir route.spef]

set_mode func
load_stage $::env(STAGE_INPUT) 1 $spef
read_shift_mode
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Violations left after routing
# ----------------------------------------------------------------------------

proc count_violations {} {
  global hold_margin
  set found [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set found setup_$name [llength [sta::find_timing_paths -path_delay max -scene $scene \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-12]]
    dict set found hold_$name [llength [sta::find_timing_paths -path_delay min -scene $scene \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-12]]
  }
  dict set found slew        [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout      [sta::max_fanout_violation_count]
  dict set found held_trees  [held_tree_violations]
  return $found
}

proc report_violations {label found} {
  set total 0
  set lines {}
  dict for {kind count} $found {
    incr total $count
    lappend lines [format "  %-14s %d" $kind $count]
  }
  puts "eco: $label, $total violations"
  puts [join $lines \n]
  return $total
}

report_scenes
set before [count_violations]
set total [report_violations "after routing" $before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$total == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  save_stage
  file copy -force $spef [file join $results_dir eco.spef]
  exit 0
}

# Fill comes out so that new and resized cells find room. The cells that
# stand are locked through the legalization, so that only new and resized
# cells move and the routes of the rest stay valid.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}

repair_design -case_ports
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_held_trees

set locked {}
dict for {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
set drc_report [file join $reports_dir eco.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1
check_route_markers $drc_report

filler_placement $route_fill_cells
global_connect
check_placement -verbose
check_stage 1
save_stage

# ----------------------------------------------------------------------------
# Results on extracted wires
# ----------------------------------------------------------------------------

time_extracted [file join $results_dir eco.spef]
report_scenes
report_violations "after the repair" [count_violations]
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
