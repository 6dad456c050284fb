# ============================================================================
# correlate_extraction.tcl  Flow against sign-off setup slack, by endpoint
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach name {STAGE_INPUT SIGNOFF_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "correlate_extraction: $name is not set"
  }
}
set signoff_facts [file join $::env(SIGNOFF_TIMING) sta.tsv]
if {![file exists $signoff_facts]} {
  error "correlate_extraction: sign-off wrote no $signoff_facts"
}

# "flow" reads the constraints before any wire is known, as the flow did up
# to the fifth top run. "wires" reads them after the extracted wires, as the
# flow and sign-off do now.
set order flow
if {[info exists ::env(CONSTRAINT_ORDER)] && $::env(CONSTRAINT_ORDER) ne ""} {
  set order $::env(CONSTRAINT_ORDER)
}
if {$order ni {flow wires}} {
  error "correlate_extraction: CONSTRAINT_ORDER is $order, not flow or wires"
}

set endpoint_count 20
set tag            correlate_$order

# ----------------------------------------------------------------------------
# Procs
# ----------------------------------------------------------------------------

proc plain {name} {
  string map {\\ {}} $name
}

# Worst late slack of every endpoint at the setup corner, in ps
proc endpoint_slacks {} {
  set slacks [dict create]
  set ends [sta::find_timing_paths -path_delay max -corner $::setup_corner -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set pin   [plain [get_full_name [$end pin]]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc cut_resistances {} {
  set values {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend values [$layer getName] [format %.2f [$layer getResistance]]
    }
  }
  return $values
}

# One extraction as the flow runs it, and its slack
proc extracted_pass {name} {
  global passes
  puts "correlate_extraction: pass $name, cuts [cut_resistances]"
  set spef [file join $::results_dir $::tag.$name.spef]
  time_extracted $spef
  dict set passes $name spef $spef
  dict set passes $name cuts [cut_resistances]
  dict set passes $name slacks [endpoint_slacks]
  report_checks -path_delay max -corner $::setup_corner -format full_clock_expanded -digits 1 \
    > [file join $::reports_dir $::tag.$name.worst.rpt]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set_mode func
if {$order eq "flow"} {
  load_stage $::env(STAGE_INPUT) 1
} else {
  set spef [file join $results_dir $tag.spef]
  read_db $::env(STAGE_INPUT)
  time_extracted $spef
  read_constraints 1
  # Read again because nets timed while the constraints were read keep the
  # model they had then, without the port loads set after it.
  read_spef $spef
}
write_sdc [file join $reports_dir $tag.sdc]

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

set passes [dict create]
extracted_pass flow

# Cut resistances from the kit's setRC.tcl, which gives them in the
# session's resistance unit
set kit_cuts [dict create]
foreach line [split [read_text [file join $kit_dir setRC.tcl]] \n] {
  if {![regexp {^\s*set_layer_rc\s} $line]} continue
  if {[regexp {\s-via\s+(\S+)} $line -> name] && [regexp {\s-resistance\s+(\S+)} $line -> value]} {
    dict set kit_cuts $name [expr {$value * [sta::unit_scale resistance]}]
  }
}
if {![dict size $kit_cuts]} {
  error "correlate_extraction: [file join $kit_dir setRC.tcl] gives no cut layer a resistance"
}
dict for {name ohms} $kit_cuts {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "correlate_extraction: setRC.tcl names $name, which is no cut layer"
  }
  $layer setResistance $ohms
}
extracted_pass kit

# ----------------------------------------------------------------------------
# Sign-off slack and reference pins
# ----------------------------------------------------------------------------

set signoff_slacks [dict create]
set signoff_references {}
foreach line [split [read_text $signoff_facts] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields kind side role port seconds pin
      if {$side ne "max"} continue
      set pin [plain $pin]
      set slack [expr {1000.0 * $seconds}]
      if {![dict exists $signoff_slacks $pin] || $slack < [dict get $signoff_slacks $pin]} {
        dict set signoff_slacks $pin $slack
      }
    }
    reference {
      lappend signoff_references [lindex $fields 1] [plain [lindex $fields 2]] [expr {1000.0 * [lindex $fields 3]}]
    }
  }
}
if {![dict size $signoff_slacks]} {
  error "correlate_extraction: $signoff_facts holds no setup slack"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The flow's worst endpoints, then sign-off's worst that are not among them
proc worst {slacks count} {
  set ranked [lsort -real -index 1 [lmap {pin slack} $slacks {list $pin $slack}]]
  lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}
}
set endpoints [worst [dict get $passes flow slacks] $endpoint_count]
foreach pin [worst $signoff_slacks $endpoint_count] {
  if {$pin ni $endpoints} { lappend endpoints $pin }
}

proc slack_of {slacks pin} {
  if {[dict exists $slacks $pin]} { return [format %.1f [dict get $slacks $pin]] }
  return none
}

proc difference {flow signoff} {
  if {$flow eq "none" || $signoff eq "none"} { return none }
  format %+.1f [expr {$flow - $signoff}]
}

set lines {}
lappend lines "design $design, func, $setup_corner, constraints read in the $order order, slack in ps"
lappend lines "delta is the flow's slack less sign-off's"
lappend lines ""
foreach name {flow kit} {
  lappend lines [format "cuts after the %-4s pass %s" $name [dict get $passes $name cuts]]
}
set same [string equal [read_text [dict get $passes flow spef]] [read_text [dict get $passes kit spef]]]
lappend lines "parasitics of the kit pass [expr {$same ? {equal} : {differ from}}] those of the flow pass"
lappend lines ""
lappend lines [format "%-66s %8s %8s %8s %8s %8s" endpoint flow kit signoff d_flow d_kit]
set missing 0
foreach pin $endpoints {
  set flow    [slack_of [dict get $passes flow slacks] $pin]
  set kit     [slack_of [dict get $passes kit slacks] $pin]
  set signoff [slack_of $signoff_slacks $pin]
  if {$signoff eq "none" || $flow eq "none"} { incr missing }
  lappend lines [format "%-66s %8s %8s %8s %8s %8s" $pin $flow $kit $signoff \
                   [difference $flow $signoff] [difference $kit $signoff]]
}

# Reference pins of the port delays as read here, and sign-off's
lappend lines ""
set written [read_text [file join $reports_dir $tag.sdc]]
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $clock [plain $pin] 1
}
foreach {clock pins} $references {
  foreach pin [dict keys $pins] {
    lappend lines [format "reference flow    %-10s %s" $clock $pin]
  }
}
foreach {clock pin time} $signoff_references {
  lappend lines [format "reference signoff %-10s %s %.1f ps" $clock $pin $time]
}

# Where each reference pin sits against the mean of its clock's sinks
set placed [dict create]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] { dict set placed $clock $pin 1 }
}
foreach {clock pin time} $signoff_references {
  dict set placed $clock $pin 1
}
dict for {clock pins} $placed {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend lines [format "%-10s no such clock in %s" $clock $design]
    incr missing
    continue
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $setup_corner]} continue
  set arrivals [dict get $sinks $setup_corner]
  set mean [::clock_arrival::mean $arrivals]
  set times [dict create]
  dict for {sink arrival} $arrivals {
    set name [plain [get_full_name $sink]]
    if {[dict exists $pins $name]} { dict set times $name $arrival }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $times $pin]} {
      lappend lines [format "%-10s %-58s no sink of the tree" $clock $pin]
      continue
    }
    set time [dict get $times $pin]
    lappend lines [format "%-10s %-58s %7.1f ps, mean of %d sinks %7.1f ps, off by %+.1f ps" \
                     $clock $pin $time [dict size $arrivals] $mean [expr {$time - $mean}]]
  }
}

set table [join $lines \n]
puts $table
set file [open [file join $reports_dir $tag.rpt] w]
puts $file $table
close $file

# Every endpoint, for joining runs of both orders
set file [open [file join $reports_dir $tag.tsv] w]
puts $file [join {endpoint flow kit signoff} \t]
dict for {pin slack} [dict get $passes flow slacks] {
  puts $file [join [list $pin [slack_of [dict get $passes flow slacks] $pin] [slack_of [dict get $passes kit slacks] $pin] \
                      [slack_of $signoff_slacks $pin]] \t]
}
close $file

if {$missing} {
  error "correlate_extraction: $missing endpoints or clocks are missing on one side; see [file join $reports_dir $tag.rpt]"
}
