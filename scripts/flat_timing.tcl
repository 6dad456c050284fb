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
# Reference of the port stream budgets
# ----------------------------------------------------------------------------

# The stream and credit budgets count from the mean arrival at the registers
# of their clock, which in this netlist are the partition's port registers.
# The reference of their delays is held to that mean at every corner where
# make gives a tolerance, and reported otherwise.
set stream_ports {port*_axis_* port*_credit}
set reference_ps [optional PORT_REFERENCE_PS ""]

set references [dict create]
dict for {port delay} $::port_delays {
  foreach pattern $stream_ports {
    if {[string match $pattern $port]} {
      dict lappend references $delay $port
      break
    }
  }
}
if {![dict size $references]} {
  judge 0 "no delay on a port stream or credit port was read"
}

sta::worst_slack_cmd max
lassign [clock_arrivals [all_registers -edge_triggered -clock_pins]] arrivals

puts ""
puts [format "%-12s %-6s %9s %10s %13s %10s  %s" clock corner registers mean_ps reference_ps offset_ps reference]
dict for {delay ports} $references {
  lassign $delay clock pin
  set pin_name [expr {$pin eq "" ? "" : [get_full_name $pin]}]
  set at_pin {}
  if {$pin ne ""} {
    set at_pin [lindex [clock_arrivals [list $pin]] 0]
  }
  foreach scene [sta::scenes] {
    if {![dict exists $arrivals $clock $scene]} {
      judge 0 "$clock reaches no register at $scene, so its ports' reference can't be measured"
      continue
    }
    set times [dict values [dict get $arrivals $clock $scene]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$pin eq ""} {
      set reference 0.0
      set source "edge at the clock's source"
    } elseif {[dict exists $at_pin $clock $scene $pin_name]} {
      set reference [dict get $at_pin $clock $scene $pin_name]
      set source $pin_name
    } else {
      judge 0 "$clock does not reach the reference pin $pin_name at $scene"
      continue
    }
    set offset [expr {$reference - $mean}]
    puts [format "%-12s %-6s %9d %10.1f %13.1f %10.1f  %s" $clock $scene [llength $times] $mean $reference $offset $source]
    if {$reference_ps ne "" && abs($offset) > $reference_ps} {
      judge 0 [format "%s reference of %d ports such as %s lies %.1f ps from the mean arrival at its registers at %s, most %s ps" \
        $clock [llength $ports] [lindex [lsort $ports] 0] $offset $scene $reference_ps]
    }
  }
}
puts ""
if {$reference_ps eq ""} {
  say note "the port stream references are reported, not judged"
} else {
  say limits "port stream references within $reference_ps ps of the mean arrival at their registers"
}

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
