# ============================================================================
# setup.tcl  Libraries, corners and wire models for every stage
# ============================================================================

set flow_common [file dirname [file normalize [info script]]]
source [file join $flow_common libraries.tcl]

# A session that must hold one corner alone (a timing view) names it
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set view_corner [string tolower $::env(VIEW_CORNER)]
  if {$view_corner ni $corners} {
    error "setup.tcl: VIEW_CORNER $::env(VIEW_CORNER) is none of the corners $corners"
  }
  set corners [list $view_corner]
  set setup_corner $view_corner
}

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

  # A level may have the estimates of some stages follow the extraction rules
  # instead, where its settings list those stages
  if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""
      && [info exists ::forecast_stages] && $::stage in $::forecast_stages} {
    source $::env(ESTIMATE_HOOK)
  }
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

# Stages behind the clock tree pass tree_built 1, so that clocks are
# propagated and port budgets follow the tree.
# A routed stage also passes the SPEF of its input. It is read ahead of the
# constraints, so that the port budgets' reference pins (at_mean_arrival) are
# chosen on extracted wires, as sign-off chooses them. Read without wires,
# the top's budgets took a memory clock pin that routing puts 19 ps ahead of
# the registers' mean, and the flow read port paths up to 20 ps better than
# sign-off. The SPEF is read again after the constraints, because nets timed
# while they were read keep the model they had then.
proc load_stage {input {tree_built 0} {spef ""}} {
  if {![file exists $input]} {
    error "load_stage: $input is missing; run the stage before $::stage first"
  }
  read_db $input
  set ::stage_spef $spef
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "load_stage: $spef is missing; the stage before $::stage writes it"
    }
    read_spef $spef
  }
  read_constraints $tree_built
  if {$spef ne ""} {
    read_spef $spef
  }
}

# The database takes the stage's name, or STAGE_DB where make gives one
proc save_stage {} {
  global results_dir stage
  set name $stage
  if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
    set name $::env(STAGE_DB)
  }
  write_db  [file join $results_dir $name.odb]
  write_def [file join $results_dir $name.def]
}

# Cells, area and setup timing at the slow corner, per clock. Cell area
# leaves out the taps, fill and decap, and utilization counts the taps, as
# sign-off does.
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
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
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

# ----------------------------------------------------------------------------
# Procs for the stages behind the clock tree
# ----------------------------------------------------------------------------

# Shift mode beside the functional one, with one scene for each corner, so
# that hold repair sees both modes at once. The functional SDC must sit in a
# mode named by set_mode before the design is loaded, because reading a
# second mode over the unnamed first one drops the first. The shift SDC is
# read twice: a scene needs its mode to exist, and the port budgets find
# the tree's mean arrival only once the mode has scenes.
proc read_shift_mode {} {
  global corners liberty macro_libs reports_dir stage
  if {![info exists ::env(SHIFT_SDC_FILE)] || $::env(SHIFT_SDC_FILE) eq ""} {
    error "read_shift_mode: SHIFT_SDC_FILE is not set; stages are run from make"
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [concat $liberty($corner) $macro_libs($corner)]
  }
  set log [file join $reports_dir $stage.shift_sdc.log]
  log_begin $log
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  log_end
  set unmatched [lsearch -all -inline -regexp [split [read_text $log] \n] {not found}]
  if {[llength $unmatched]} {
    error "read_shift_mode: names in $::env(SHIFT_SDC_FILE) match nothing: [join $unmatched {; }]"
  }

  # The shift scenes are new, so the stage's SPEF is read again for them.
  # Without it they were timed without wires and showed 100 ps hold misses.
  if {[info exists ::stage_spef] && $::stage_spef ne ""} {
    read_spef $::stage_spef
  }
  set_mode func
}

# Worst and total slack of every scene, setup and hold
proc report_scenes {} {
  global reports_dir stage
  set lines [list [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]]
  foreach scene [sta::scenes] {
    set row [list [$scene name]]
    foreach side {max min} {
      lappend row [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      lappend row [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
    lappend lines [format "%-12s %10s %12s %10s %12s" {*}$row]
  }
  set text [join $lines \n]
  puts $text
  set file [open [file join $reports_dir $stage.scenes] w]
  puts $file $text
  close $file
}

# Clock pins of the registers that a port reaches in one step
proc port_registers {} {
  set pins {}
  set reached [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
                      [get_fanin -to [all_outputs] -startpoints_only]]
  foreach pin $reached {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  dict keys $pins
}

# Insertion, skew and the spread of the port registers about the mean, per
# clock and corner, from the mean of early and late arrival at each rising-
# edge register as sign-off measures it
proc report_clock_trees {} {
  global reports_dir stage skew_limit insertion_limits
  set port_pins [port_registers]
  set lines [list [format "%-10s %-6s %7s %9s %9s %9s %8s %13s" clock corner sinks min_ps mean_ps max_ps skew_ps port_spread_ps]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      if {[string match *_shift $corner]} continue
      set times [dict values $pins]
      set mean  [::clock_arrival::mean $pins]
      set low   [tcl::mathfunc::min {*}$times]
      set high  [tcl::mathfunc::max {*}$times]
      set spread 0.0
      dict for {pin time} $pins {
        if {[get_full_name $pin] in $port_pins} {
          set spread [expr {max($spread, abs($time - $mean))}]
        }
      }
      set notes {}
      if {$high - $low > $skew_limit} { lappend notes "skew over $skew_limit" }
      if {[dict exists $insertion_limits $name] && $high > [dict get $insertion_limits $name]} {
        lappend notes "insertion over [dict get $insertion_limits $name]"
      }
      lappend lines [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %8.1f %13.1f  %s" $name $corner [dict size $pins] \
        $low $mean $high [expr {$high - $low}] $spread [join $notes {, }]]
    }
  }
  set text [join $lines \n]
  puts $text
  set file [open [file join $reports_dir $stage.clocks] w]
  puts $file $text
  close $file
}

# Extracted wires for timing, through a SPEF, which the timer takes in
# place of its estimates. A routed database must be written before this,
# since extraction drops the router's patches.
proc time_extracted {spef} {
  global kit_dir
  define_process_corner -ext_model_index 0 kit
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

# Cells whose outputs reach nothing, which repair leaves behind. Removing
# one can leave its own driver unloaded, so the query runs until none is
# left, and each removed cell's output net goes with it.
proc unloaded_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        incr loaded
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

proc remove_unloaded_cells {} {
  set removed 0
  while {[llength [set found [unloaded_cells]]]} {
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
      incr removed
    }
  }
  puts "$::stage: $removed cells whose outputs reached nothing removed"
  return $removed
}

# Trees of the ports that case analysis holds in every mode (scan_en,
# test_mode). The timer passes no transition through a constant, so repair
# and its counts miss their slew, which sign-off still judges. The case is
# lifted in the functional mode for the repair or the count, and set again.
proc with_held_ports_free {script} {
  global held_ports
  if {![info exists held_ports]} {
    error "with_held_ports_free: the level's settings.tcl must list its held_ports"
  }
  dict for {port value} $held_ports {
    unset_case_analysis [get_ports $port]
  }
  catch {uplevel 1 $script} result options
  dict for {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
  }
  return -options $options $result
}

proc repair_held_trees {} {
  with_held_ports_free {
    repair_design
  }
}

proc held_tree_violations {} {
  with_held_ports_free {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
  }
}

# Markers that the detailed router left, from its report. A report that is
# missing stops the stage, and so does any marker.
proc check_route_markers {report} {
  if {![file exists $report]} {
    error "check_route_markers: the detailed router wrote no report $report"
  }
  set markers [llength [lsearch -all -regexp [split [read_text $report] \n] {violation type}]]
  if {$markers > 0} {
    error "check_route_markers: $markers markers left after detailed routing; see $report"
  }
  puts "detailed route: no marker left ($report)"
}

# Share of standard-cell area in hold buffers, by their name prefix. Taps,
# fill and decap are left out of the cell area, as the hold-buffer check does.
proc hold_buffer_share {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $prefix* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  list $count $hold_area [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]
}
