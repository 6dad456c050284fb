# ============================================================================
# setup.tcl  Libraries, corners and wire models for every stage
# ============================================================================

set flow_common [file dirname [file normalize [info script]]]
source [file join $flow_common libraries.tcl]

# Stage environment
foreach name {DESIGN STAGE RESULTS_DIR SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup.tcl: $name is not set; stages are run from make"
  }
}
set design      $::env(DESIGN)
set stage       $::env(STAGE)
set results_dir $::env(RESULTS_DIR)
set reports_dir [file join $results_dir reports]
file mkdir $reports_dir

# Macro views of the level, as words of the make fragment
set macro_lefs  [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
foreach corner $corners {
  set name MACRO_LIBS_[string toupper $corner]
  set macro_libs($corner) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Physical views
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# Timing views
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $liberty($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Procs for the stages
# ----------------------------------------------------------------------------

# Wire models
# The kit's clock wire value is an average over the layers, with nearly three
# times the resistance of M5, where the clock trunks run. Clocks are estimated
# on M5 so that the tree is not oversized.
proc set_wire_models {} {
  global kit_dir
  source [file join $kit_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Constraints, before or after the clock tree. A name in them that matches
# nothing stops the stage, since the constraint that holds it is lost.
proc read_constraints {{tree_built 0}} {
  global reports_dir stage
  set ::clock_tree_built $tree_built
  set log [file join $reports_dir $stage.sdc.log]
  log_begin $log
  read_sdc $::env(SDC_FILE)
  log_end
  set_wire_models
  set unmatched [lsearch -all -inline -regexp [split [read_text $log] \n] {not found}]
  if {[llength $unmatched]} {
    error "read_constraints: names in $::env(SDC_FILE) match nothing: [join $unmatched {; }]"
  }
}

# Gaps in the constraints (unconstrained endpoints, unclocked registers,
# combinational loops, ports without a delay) and supply pins off their nets
# stop the stage. Inputs that the level's settings list as asynchronous have
# a bound instead of a delay. Once the cells are legal, the grid must also
# reach every supply pin.
proc check_stage {{legal 0}} {
  global reports_dir stage
  if {![info exists ::asynchronous_inputs]} {
    error "check_stage: the level's settings.tcl must list its asynchronous_inputs"
  }
  set report [file join $reports_dir $stage.check_setup]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay > $report

  # Each warning is followed by the objects behind it, one a line
  set gaps {}
  set warning ""
  foreach line [concat [split [read_text $report] \n] Warning:] {
    if {[string match Warning:* $line]} {
      if {$warning ne "" && !$listed} {
        lappend gaps $warning
      }
      set warning [string trim $line]
      set listed 0
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set listed 1
    if {[string match "*missing set_input_delay*" $warning] && $name in $::asynchronous_inputs} continue
    lappend gaps "$name ($warning)"
  }
  if {[llength $gaps]} {
    error "check_stage: the constraints leave [llength $gaps] gaps, such as [lrange $gaps 0 2]; see $report"
  }

  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "check_stage: [llength $loose] supply pins are off their nets, such as [lrange $loose 0 4]"
  }

  if {$legal} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc load_stage {input} {
  if {![file exists $input]} {
    error "load_stage: $input is missing; run the stage before $::stage first"
  }
  read_db $input
  read_constraints
}

proc save_stage {} {
  global results_dir stage
  write_db  [file join $results_dir $stage.odb]
  write_def [file join $results_dir $stage.def]
}

# Cells, area and setup timing at the slow corner, per clock. Cell area
# leaves out the taps, and utilization counts them, as sign-off does.
proc report_stage {} {
  global reports_dir stage setup_corner
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set lines {}
  lappend lines [format "%-26s %s" stage $stage]
  lappend lines [format "%-26s %d" cells $cells]
  lappend lines [format "%-26s %d" taps $taps]
  lappend lines [format "%-26s %.1f" cell_area_um2 $cell_area]
  lappend lines [format "%-26s %.1f" core_area_um2 $core_area]
  lappend lines [format "%-26s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
  lappend lines [format "%-26s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_slack $name $setup_corner] worst total
    lappend lines [format "%-26s %s" worst_slack_${name}_ps $worst]
    lappend lines [format "%-26s %s" tns_${name}_ps $total]
  }
  set summary [join $lines \n]
  puts $summary
  set file [open [file join $reports_dir $stage.summary] w]
  puts $file $summary
  close $file
  report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $reports_dir $stage.setup.rpt]
}

# Worst and total setup slack of the paths that a clock captures
proc clock_slack {clock corner} {
  set ends [sta::find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach end $ends {
    set capture [$end endpoint_clock]
    if {$capture eq "NULL" || [get_name $capture] ne $clock} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list none 0.0] }
  return [list [format %.1f $worst] [format %.1f $total]]
}
