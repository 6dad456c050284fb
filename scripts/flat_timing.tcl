# ============================================================================
# flat_timing.tcl  Setup and hold across both levels, flat
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Setup and hold met at every corner in both modes, so no negative slack
set slack_floor_ps [limit SLACK_FLOOR_PS 0.0 least]

set level     [required METRIC_LEVEL]
set partition [required PARTITION]
set mode      [required MODE]
set sdc       [required SDC_FILE]
set exports   [required EXPORT_DIR]
set reports   [required REPORT_DIR]
file mkdir $reports

# ----------------------------------------------------------------------------
# Flat netlist and constraints
# ----------------------------------------------------------------------------

foreach name [list $level $partition] {
  set record [export_record $exports $name]
  if {[dict get $record tree] ne "yes"} {
    say FAIL "$name: no clock tree yet (stage [dict get $record stage]), so hold across the levels can't be timed"
    exit 1
  }
}

set instances [load_exports $exports $level $partition [optional MACRO_LIBS ""]]

set ::clock_tree_built 1
guard_reference_pins
guard_clock_gates
read_sdc $sdc
report_reference_pins
report_clock_gates
say mode "$mode from $sdc, clocks propagated"

# Every register clocked in this mode
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
judge [expr {![llength $unclocked]}] "every register clocked[expr {[llength $unclocked] ? ": [llength $unclocked] without a clock, such as [lrange $unclocked 0 2]" : ""}]"

# Crossings inside the partitions
bound_partition_crossings

# ----------------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-6s %12s %12s %12s %12s" mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
foreach scene_name [sta::scenes] {
  set scene [sta::find_scene $scene_name]
  set figures {}
  foreach side {max min} {
    set worst [sta::worst_slack_scene $scene $side]
    if {$worst > 1.0} {
      set worst_ps ""
    } else {
      set worst_ps [sta::time_sta_ui $worst]
    }
    lappend figures $worst_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  lassign $figures setup_wns setup_tns hold_wns hold_tns
  puts [format "%-6s %-6s %12s %12.1f %12s %12.1f" $mode $scene_name \
    [expr {$setup_wns eq "" ? "no path" : [format %.1f $setup_wns]}] $setup_tns \
    [expr {$hold_wns eq "" ? "no path" : [format %.1f $hold_wns]}] $hold_tns]
  foreach {check worst} [list setup $setup_wns hold $hold_wns] {
    if {$worst eq ""} {
      judge 0 "$check at $scene_name: no timed path"
    } elseif {$worst < $slack_floor_ps} {
      judge 0 [format "%s at %s: worst slack %.1f ps, least %.1f ps" $check $scene_name $worst $slack_floor_ps]
    }
  }
  report_checks -path_delay max -scenes $scene_name -group_path_count 10 -format full_clock_expanded \
    -digits 1 > [file join $reports $mode.$scene_name.setup.rpt]
  report_checks -path_delay min -scenes $scene_name -group_path_count 10 -format full_clock_expanded \
    -digits 1 > [file join $reports $mode.$scene_name.hold.rpt]
}
puts ""
say paths "$reports/$mode.CORNER.{setup,hold}.rpt"

finish "flat_timing $mode"
