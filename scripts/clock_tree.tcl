# ============================================================================
# clock_tree.tcl  Clock skew, insertion and clock slew per mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Skew: 80 ps per domain within a partition, 100 ps for core_clk across levels
set partition_skew_ps  [limit SKEW_LIMIT_PS 80.0]
set across_skew_ps     [limit ACROSS_SKEW_LIMIT_PS 100.0]

# Insertion: 350 ps for port clocks, 595 ps for core_clk
set port_insertion_ps  [limit PORT_INSERTION_LIMIT_PS 350.0]
set core_insertion_ps  [limit CORE_INSERTION_LIMIT_PS 595.0]

set core_clock  core_clk
set port_clocks {port_clk port_clk?}
set ring_clock  ring_clk
set kit_macros  {fakeram* fakeregfile*}

set level     [required METRIC_LEVEL]
set partition [optional PARTITION ""]
set mode      [required MODE]
set sdc       [required SDC_FILE]
set exports   [required EXPORT_DIR]

# ----------------------------------------------------------------------------
# Netlists after the tree
# ----------------------------------------------------------------------------

set levels [concat $level $partition]
foreach name $levels {
  set record [export_record $exports $name]
  if {[dict get $record tree] ne "yes"} {
    say FAIL "$name: no clock tree yet (stage [dict get $record stage])"
    exit 1
  }
}

set instances [load_exports $exports $level $partition [optional MACRO_LIBS ""]]

# A limit on clock-path transition is kept as the constraints set it.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    lassign $words value objects
    foreach clock $objects {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
guard_reference_pins
guard_clock_gates
read_sdc $sdc
report_reference_pins
report_clock_gates
say mode "$mode from $sdc, clocks propagated"

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock arrival at every sink
# ----------------------------------------------------------------------------

set sinks [clock_sinks $kit_macros]
lassign [clock_arrivals $sinks] arrivals unclocked
judge [expr {![llength $unclocked]}] "[llength $sinks] sinks with a clock arrival[expr {[llength $unclocked] ? ": [llength $unclocked] without, such as [lrange $unclocked 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Skew and insertion by clock and group
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {group pattern skew_limit insertion_limit} for a clock; an empty limit is
# reported but not judged.
proc groups_of {clock} {
  global level partition instances core_clock port_clocks ring_clock
  global partition_skew_ps across_skew_ps port_insertion_ps core_insertion_ps
  set core [expr {$clock eq $core_clock}]
  set port [matches_any $clock $port_clocks]
  set ring [expr {$clock eq $ring_clock}]
  if {$partition eq ""} {
    set skew [expr {$core || $port || $ring ? $partition_skew_ps : ""}]
    set insertion [expr {$port ? $port_insertion_ps : ""}]
    return [list [list $level * $skew $insertion]]
  }
  set groups {}
  if {$core} {
    lappend groups [list "all levels" * $across_skew_ps $core_insertion_ps]
  } elseif {$port} {
    lappend groups [list "all levels" * "" $port_insertion_ps]
  } else {
    lappend groups [list "all levels" * "" ""]
  }
  foreach inst $instances {
    lappend groups [list $inst $inst/* [expr {$core || $port || $ring ? $partition_skew_ps : ""}] ""]
  }
  return $groups
}

proc verdict {value limit} {
  if {$limit eq ""} {
    return ""
  }
  expr {$value <= $limit ? "ok" : "over $limit"}
}

puts ""
puts [format "%-10s %-6s %-12s %6s %9s %9s %8s %-10s %12s %-10s" clock corner group sinks min_ps max_ps skew_ps "" insertion_ps ""]
foreach clock [lsort [dict keys $arrivals]] {
  foreach scene [sta::scenes] {
    if {![dict exists $arrivals $clock $scene]} continue
    set pins [dict get $arrivals $clock $scene]
    foreach group [groups_of $clock] {
      lassign $group name pattern skew_limit insertion_limit
      set group_pins [dict filter $pins key $pattern]
      set times [dict values $group_pins]
      if {![llength $times]} {
        if {$pattern ne "*"} continue
        judge 0 "$clock at $scene reaches no sink of $name"
        continue
      }
      set early [tcl::mathfunc::min {*}$times]
      set late  [tcl::mathfunc::max {*}$times]
      set skew  [expr {$late - $early}]
      puts [format "%-10s %-6s %-12s %6d %9.1f %9.1f %8.1f %-10s %12.1f %-10s" $clock $scene $name [llength $times] \
        $early $late $skew [verdict $skew $skew_limit] $late [verdict $late $insertion_limit]]
      if {$skew_limit ne "" && $skew > $skew_limit} {
        set ranked [lsort -real -stride 2 -index 1 $group_pins]
        judge 0 [format "%s skew %.1f ps in %s at %s, most %g ps (earliest %s, latest %s)" $clock $skew $name $scene \
          $skew_limit [lindex $ranked 0] [lindex $ranked end-1]]
      }
      if {$insertion_limit ne "" && $late > $insertion_limit} {
        judge 0 [format "%s insertion %.1f ps in %s at %s, most %g ps" $clock $late $name $scene $insertion_limit]
      }
    }
  }
}
puts ""
foreach clock [all_clocks] {
  if {![dict exists $arrivals [get_name $clock]] && ![$clock is_virtual]} {
    judge 0 "clock [get_name $clock] reaches no register or macro"
  }
}

# ----------------------------------------------------------------------------
# Slew on the clock trees
# ----------------------------------------------------------------------------

# Every pin of the clock network: buffers, gates, muxes and clock pins
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
say "tree pins" "[llength $tree_pins] in the clock network"

foreach scene [sta::scenes] {
  set worst 0.0
  set worst_pin ""
  set over 0
  set over_example ""
  foreach pin $tree_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3])}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    set limits {}
    foreach clock [get_property $pin clocks] {
      if {[dict exists $clock_slew_limits [get_name $clock]]} {
        lappend limits [dict get $clock_slew_limits [get_name $clock]]
      }
    }
    if {[llength $limits] && $slew > [tcl::mathfunc::min {*}$limits]} {
      incr over
      if {$over_example eq ""} {
        set over_example [format "%s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
  say "clock slew" [format "%s worst %.1f ps at %s" $scene $worst $worst_pin]
  if {[dict size $clock_slew_limits]} {
    judge [expr {$over == 0}] "clock slew at $scene: $over pins over the clock-path limit[expr {$over ? ", such as $over_example" : ""}]"
  }
}
if {![dict size $clock_slew_limits]} {
  say note "the constraints set no clock-path transition limit, so clock slew is reported, not judged"
} else {
  say limits "clock-path transition [join [lmap {clock value} $clock_slew_limits {format "%s %s ps" $clock $value}] {, }]"
}

finish "clock_tree $level $mode"
