# ============================================================================
# hold_buffers.tcl  Hold-buffer area by level and interface
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Hold buffers under 8% of standard-cell area per partition and 10% at the top
set share_limit_pct [dict create \
  amq_port  [limit PARTITION_HOLD_LIMIT_PCT 8.0] \
  arras_amq [limit TOP_HOLD_LIMIT_PCT 10.0]]

# The router's hold repair names its buffers hold1, hold2 and so on.
set hold_prefix [optional HOLD_PREFIX hold]

# Need per interface in um2, from the specification's hold-buffer budget.
# What the interfaces leave of the level's budget (244 and 840 um2) goes to
# internal paths. The hand-off's tables compare these with the specification.
set interface_budgets [dict create \
  amq_port {
    "stream inputs"                46.4
    "word_ready, ring_in, scan_in"  2.9
    "scan shift pairs"             83.2
    "internal"                    111.5
  } \
  arras_amq {
    "macro inputs"                 73.6
    "word interface in"            34.8
    "core and ring inputs"         12.3
    "scan_in"                       1.3
    "scan shift pairs"            221.8
    "internal"                    496.2
  }]

# Input ports of each interface, by level
set port_interfaces [dict create \
  amq_port {
    "stream inputs"                {axis_*}
    "word_ready, ring_in, scan_in" {word_ready ring_in_* scan_in*}
  } \
  arras_amq {
    "core and ring inputs"         {axi_* cons_* db_ready ring_in_*}
    "scan_in"                      {scan_in*}
  }]

set kit_macros  {fakeram* fakeregfile*}
set scan_input  SI

set level      [required METRIC_LEVEL]
set stages     [required LAYOUT_STAGES]
set tree_stage [required TREE_STAGE]
if {![dict exists $interface_budgets $level]} {
  error "no hold-buffer budget for level $level"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

lassign [latest_layout [required LAYOUT_DIR] $stages] stage def
read_views [optional MACRO_LEFS ""]
read_def $def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers and standard-cell area
# ----------------------------------------------------------------------------

proc is_hold {inst} {
  string match $::hold_prefix* [$inst getName]
}

# Port buffers and repair buffers pass a signal unchanged, so the walks to a
# hold buffer's source and sinks go through them as through hold buffers.
proc passes {inst} {
  expr {[is_hold $inst] || [string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

set cell_area 0.0
set hold_area 0.0
set holds {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![counted_cell $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold $inst]} {
    if {[llength [signal_pins $inst INPUT]] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
      error "[$inst getName] ([$master getName]) has the hold prefix but is no buffer"
    }
    set hold_area [expr {$hold_area + $area}]
    lappend holds $inst
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  error "$def holds no standard cells"
}

# ----------------------------------------------------------------------------
# Interface of each hold buffer
# ----------------------------------------------------------------------------

# Walk back through buffers to the pin or port that drives the string
proc chain_source {inst} {
  set seen {}
  while {[passes $inst] && $inst ni $seen} {
    lappend seen $inst
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "" || [$driver getObjectType] != $::odb::dbITermObj} {
      return $driver
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return $driver
    }
  }
  return ""
}

# Pins that the string finally reaches through buffers
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst in $seen} continue
    lappend seen $inst
    set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[passes [$iterm getInst]] && [llength [signal_pins [$iterm getInst] INPUT]] == 1} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc interface_of {inst} {
  global level port_interfaces kit_macros scan_input
  set source [chain_source $inst]
  set sinks  [chain_sinks $inst]
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    if {[$master isBlock] && [matches_any [$master getName] $kit_macros]} {
      return "macro inputs"
    }
  }
  if {$source ne "" && [$source getObjectType] == $::odb::dbBTermObj} {
    dict for {name patterns} [dict get $port_interfaces $level] {
      if {[matches_any [$source getName] $patterns]} {
        return $name
      }
    }
  }
  if {$source ne "" && [$source getObjectType] == $::odb::dbITermObj && [[[$source getInst] getMaster] isBlock]} {
    return "word interface in"
  }
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] eq $scan_input} {
      return "scan shift pairs"
    }
  }
  return "internal"
}

# Shift mode needs the buffers between scan flops and those behind scan_in,
# which only shift mode times with a hold check; functional mode the rest.
proc mode_of {inst interface} {
  if {$interface in {"scan shift pairs" "scan_in"}} {
    return shift
  }
  set source [chain_source $inst]
  if {$source ne "" && [$source getObjectType] == $::odb::dbBTermObj && [string match scan_in* [$source getName]]} {
    return shift
  }
  return func
}

set budgets [dict get $interface_budgets $level]
set by_interface [dict create]
foreach name [dict keys $budgets] {
  dict set by_interface $name [list 0 0.0]
}
set by_mode [dict create func {0 0.0} shift {0 0.0}]
foreach inst $holds {
  set name [interface_of $inst]
  if {![dict exists $budgets $name]} {
    set name internal
  }
  set area [master_area [$inst getMaster]]
  lassign [dict get $by_interface $name] count total
  dict set by_interface $name [list [incr count] [expr {$total + $area}]]
  set mode [mode_of $inst $name]
  lassign [dict get $by_mode $mode] count total
  dict set by_mode $mode [list [incr count] [expr {$total + $area}]]
}

# Delay cells under other names, such as port buffers that were sized to
# delay cells, are listed apart and stay out of the share.
set other_delay [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst] || ![string match HB* [[$inst getMaster] getName]]} continue
  regexp {^[A-Za-z_]*} [$inst getName] stem
  dict lappend other_delay $stem [master_area [$inst getMaster]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
set level_limit [dict get $share_limit_pct $level]

say level $level
say counted [format "%.1f um2 of standard cells, taps, fill and decap left out" $cell_area]
say buffers "[llength $holds] named $hold_prefix*[expr {[dict size $hold_masters] ? " ([join [lmap {name count} $hold_masters {list $name $count}] {, }])" : ""}]"
puts ""
puts [format "%-30s %8s %10s %10s  %s" interface buffers area_um2 budget_um2 ""]
dict for {name budget} $budgets {
  lassign [dict get $by_interface $name] count area
  puts [format "%-30s %8d %10.2f %10.1f  %s" $name $count $area $budget [expr {$area > $budget ? "over" : ""}]]
}
puts [format "%-30s %8d %10.2f %10.1f" total [llength $holds] $hold_area [expr {$level_limit / 100.0 * $cell_area}]]
puts ""
dict for {mode figures} $by_mode {
  lassign $figures count area
  say $mode [format "%d buffers, %.2f um2, %.2f%% of standard-cell area" $count $area [expr {100.0 * $area / $cell_area}]]
}
dict for {stem areas} $other_delay {
  say "other delay" [format "%d delay cells named %s*, %.2f um2, not counted" [llength $areas] $stem [::tcl::mathop::+ 0.0 {*}$areas]]
}
set over [lmap {name figures} $by_interface {expr {[lindex $figures 1] > [dict get $budgets $name] ? $name : [continue]}}]
if {[llength $over]} {
  say note "over the specification's need: [join $over {, }]. The need is an estimate that traces an overrun, and the verdict rests on the share."
}

# Rows for the hand-off's tables
set table [optional HOLD_TABLE ""]
if {$table ne ""} {
  file mkdir [file dirname $table]
  set file [open $table w]
  puts $file [join [list level $level $stage [format %.2f $cell_area] [llength $holds] [format %.2f $hold_area] \
    [format %.2f $share] $level_limit] \t]
  dict for {name figures} $by_interface {
    lassign $figures count area
    puts $file [join [list interface $name $count [format %.2f $area] [dict get $budgets $name]] \t]
  }
  dict for {mode figures} $by_mode {
    lassign $figures count area
    puts $file [join [list mode $mode $count [format %.2f $area] [format %.2f [expr {100.0 * $area / $cell_area}]]] \t]
  }
  dict for {stem areas} $other_delay {
    puts $file [join [list other $stem [llength $areas] [format %.2f [::tcl::mathop::+ 0.0 {*}$areas]]] \t]
  }
  close $file
  say table $table
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Before the clock tree no hold repair has run, so a share then means nothing.
judge [after_tree $stage $stages $tree_stage] "hold repair has run: stage $stage, tree stage $tree_stage"
judge [expr {$share < $level_limit}] [format "hold-buffer share %.2f%%, under %.1f%%" $share $level_limit]

finish hold_buffers
