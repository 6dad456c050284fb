# ============================================================================
# hold_report.tcl  Hold slack by interface group, one corner and mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set level     [required METRIC_LEVEL]
set partition [optional PARTITION ""]
set mode      [required MODE]
set corner    [string tolower [required CORNER]]
set sdc       [required SDC_FILE]
set exports   [required EXPORT_DIR]
set out_dir   [required REPORT_DIR]
set path_count [optional PATHS_PER_GROUP 5]
file mkdir $out_dir

if {$corner ni $corners} {
  error "CORNER $corner is none of the corners $corners"
}

# One corner a session, as sign-off times them
set corners [list $corner]

set kit_macros {fakeram* fakeregfile*}

# Groups in the order in which their rules are tried; the first rule that
# matches a path puts it in its group.
set group_rules {
  "scan chains"          "the endpoint is a scan input (SI) or a lockup latch, or the path starts at scan_in or ends at scan_out"
  "reset synchronizers"  "the path starts at a reset port, or starts or ends at a stage of a reset synchronizer"
  "crossings"            "the launching and the capturing clock differ"
  "macro inputs"         "the endpoint is a pin of a memory macro"
  "port streams"         "the path starts at a stream input or ends at the credit output"
  "word interface"       "the path joins a partition's register and a top register, or starts at word_ready or ends at a word output of the partition"
  "other ports"          "the path starts at another input port or ends at another output port"
  "inside partitions"    "both ends lie inside the same partition instance (flat top only)"
  "internal"             "every other register-to-register path of the level"
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

set levels [concat $level $partition]
foreach name $levels {
  set record [export_record $exports $name]
  if {[dict get $record tree] ne "yes"} {
    say FAIL "$name: no clock tree yet (stage [dict get $record stage])"
    exit 1
  }
}
set parasitics [dict get [export_record $exports $level] parasitics]

set instances [load_exports $exports $level $partition [optional MACRO_LIBS ""]]

set ::clock_tree_built 1
guard_reference_pins
guard_clock_gates
read_sdc $sdc
report_reference_pins
report_clock_gates
if {[llength $instances]} {
  bound_partition_crossings
  set timing "flat, $partition's netlist under [join $instances {, }]"
} else {
  set timing "alone"
}
say mode "$mode at $corner from $sdc, clocks propagated"

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  get_full_name $pin
}

proc object_named {name} {
  set port [get_ports -quiet $name]
  expr {$port ne "" ? $port : [get_pins $name]}
}

proc is_port {pin} {
  expr {$pin ne "" && [get_property $pin is_port]}
}

proc instance_of {pin} {
  if {[is_port $pin]} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

proc partition_of {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

proc is_reset_stage {name} {
  regexp {reset[^/]*\.stage\[\d+\]} $name
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The rules of group_rules, in their order
proc group_of {start end launch capture} {
  set start_name [pin_name $start]
  set end_name   [pin_name $end]
  set start_port [is_port $start]
  set end_port   [is_port $end]
  set start_cell [instance_of $start]
  set end_cell   [instance_of $end]
  set start_part [partition_of $start_cell]
  set end_part   [partition_of $end_cell]
  set flat       [expr {[llength $::instances] > 0}]

  if {(!$end_port && [get_property $end lib_pin_name] eq "SI") || [string match *scan_lockup_* $end_cell]
      || ($start_port && [string match scan_in* $start_name]) || ($end_port && [string match scan_out* $end_name])} {
    return "scan chains"
  }
  if {($start_port && [string match *rst_n* $start_name]) || [is_reset_stage $start_cell] || [is_reset_stage $end_cell]} {
    return "reset synchronizers"
  }
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossings"
  }
  if {!$end_port && [matches_any [get_property [get_cells -of_objects $end] ref_name] $::kit_macros]} {
    return "macro inputs"
  }
  if {($start_port && [regexp {^(port\d_)?axis_} $start_name]) || ($end_port && [regexp {credit$} $end_name])} {
    return "port streams"
  }
  if {$flat && !$start_port && !$end_port && ($start_part eq "") != ($end_part eq "")} {
    return "word interface"
  }
  if {!$flat && (($start_port && $start_name eq "word_ready") || ($end_port && [string match word_* $end_name]))} {
    return "word interface"
  }
  if {$start_port || $end_port} {
    return "other ports"
  }
  if {$flat && $start_part ne "" && $start_part eq $end_part} {
    return "inside partitions"
  }
  return "internal"
}

# ----------------------------------------------------------------------------
# Hold paths, worst one an endpoint
# ----------------------------------------------------------------------------

set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach {name rule} $group_rules {
  dict set groups $name [list 0 "" 0.0 0 {}]
}
set counted 0
foreach end $ends {
  set slack [$end slack]
  if {abs($slack) > 1e10} continue
  set slack_ps [sta::time_sta_ui $slack]
  set start    [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set launch   [pin_name [get_property $end startpoint_clock]]
  set capture  [pin_name [get_property $end endpoint_clock]]
  set group    [group_of $start $endpoint $launch $capture]
  incr counted

  lassign [dict get $groups $group] count worst total violating paths
  incr count
  if {$worst eq "" || $slack_ps < $worst} { set worst $slack_ps }
  if {$slack_ps < 0} {
    set total [expr {$total + $slack_ps}]
    incr violating
  }
  if {[llength $paths] < $path_count} {
    lappend paths [list $slack_ps [pin_name $start] [pin_name $endpoint] $launch $capture]
  }
  dict set groups $group [list $count $worst $total $violating $paths]
}
if {!$counted} {
  say FAIL "no hold path was timed"
  exit 1
}

set worst ""
set total 0.0
set violating 0
dict for {name figures} $groups {
  lassign $figures count group_worst group_total group_violating
  if {$count && ($worst eq "" || $group_worst < $worst)} { set worst $group_worst }
  set total [expr {$total + $group_total}]
  incr violating $group_violating
}

# ----------------------------------------------------------------------------
# Clock insertion at each clock pin
# ----------------------------------------------------------------------------

lassign [clock_arrivals [clock_sinks $kit_macros]] arrivals unclocked
set insertion {}
foreach clock [lsort [dict keys $arrivals]] {
  dict for {scene pins} [dict get $arrivals $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    set source [join [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}] " "]
    lappend insertion [list $clock $source [llength $times] [tcl::mathfunc::min {*}$times] $mean \
      [tcl::mathfunc::max {*}$times]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stem [file join $out_dir $level.$mode.$corner]
set text {}
lappend text "level        $level"
lappend text "mode         $mode"
lappend text "corner       $corner"
lappend text "timing       $timing"
lappend text "parasitics   $parasitics"
lappend text "constraints  $sdc"
lappend text ""
lappend text [format "%-22s %9s %12s %12s %10s" group endpoints worst_ps total_ps violating]
dict for {name figures} $groups {
  lassign $figures count group_worst group_total group_violating
  lappend text [format "%-22s %9d %12s %12.1f %10d" $name $count \
    [expr {$count ? [format %.1f $group_worst] : "-"}] $group_total $group_violating]
}
lappend text [format "%-22s %9d %12.1f %12.1f %10d" all $counted $worst $total $violating]
lappend text ""
lappend text "Rules, tried in this order:"
foreach {name rule} $group_rules {
  lappend text [format "  %-20s %s" $name $rule]
}
lappend text ""
dict for {name figures} $groups {
  set paths [lindex $figures 4]
  if {![llength $paths]} continue
  lappend text "Worst hold paths: $name"
  foreach path $paths {
    lassign $path slack from to launch capture
    lappend text [format "  %8.1f  %s (%s) -> %s (%s)" $slack $from $launch $to $capture]
  }
  lappend text ""
}
lappend text [format "%-10s %-24s %7s %9s %9s %9s" clock pin sinks min_ps mean_ps max_ps]
foreach row $insertion {
  lassign $row clock source sinks low mean high
  lappend text [format "%-10s %-24s %7d %9.1f %9.1f %9.1f" $clock $source $sinks $low $mean $high]
}
set file [open $stem.hold.rpt w]
puts $file [join $text \n]
close $file
say hold [format "%s %s at %s: worst %.1f ps, total %.1f ps, %d of %d endpoints violating" $level $mode $corner \
  $worst $total $violating $counted]

# Rows for the tables of the run record and the integration notes
set file [open $stem.hold.tsv w]
puts $file [join [list summary $level $mode $corner $timing $counted [format %.1f $worst] [format %.1f $total] $violating] \t]
dict for {name figures} $groups {
  lassign $figures count group_worst group_total group_violating
  puts $file [join [list group $name $count [expr {$count ? [format %.1f $group_worst] : "-"}] \
    [format %.1f $group_total] $group_violating] \t]
}
foreach row $insertion {
  lassign $row clock source sinks low mean high
  puts $file [join [list insertion $clock $source $sinks [format %.1f $low] [format %.1f $mean] [format %.1f $high]] \t]
}
close $file

# Full paths of the worst endpoint in each group
set file [open $stem.hold_paths.rpt w]
close $file
dict for {name figures} $groups {
  set paths [lindex $figures 4]
  if {![llength $paths]} continue
  lassign [lindex $paths 0] slack from to
  set file [open $stem.hold_paths.rpt a]
  puts $file "Group: $name"
  close $file
  report_checks -path_delay min -from [object_named $from] -to [object_named $to] -format full_clock_expanded \
    -digits 1 >> $stem.hold_paths.rpt
}

judge [expr {![llength $unclocked]}] "every clock sink has an arrival[expr {[llength $unclocked] ? ": [llength $unclocked] without, such as [lrange $unclocked 0 2]" : ""}]"
say report "$stem.hold.rpt"
finish "hold_report $level $mode $corner"
