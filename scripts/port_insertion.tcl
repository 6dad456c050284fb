# ============================================================================
# port_insertion.tcl  Port clock arrivals in and at the partitions
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# flat: the mean arrival at each partition's port_clk registers, with both
# levels' netlists. views: the arrival at each partition's clock pin, with the
# partition as its timing view of each corner, as sign-off reads the top.
set view      [required PORT_VIEW]
set level     [required METRIC_LEVEL]
set partition [required PARTITION]
set sdc       [required SDC_FILE]
set exports   [required EXPORT_DIR]
set out       [required OUTPUT]

if {$view ni {flat views}} {
  error "PORT_VIEW=$view is neither flat nor views"
}

foreach name [list $level $partition] {
  set record [export_record $exports $name]
  if {[dict get $record tree] ne "yes"} {
    say FAIL "$name: no clock tree yet (stage [dict get $record stage]), so no insertion can be measured"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  set instances [load_exports $exports $level $partition [optional MACRO_LIBS ""]]
} else {
  set views_dir [required PARTITION_VIEWS]
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach lib [concat $liberty($corner) [optional MACRO_LIBS ""] [file join $views_dir ${partition}_$tag.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog [file join $exports $level.v]
  link_design $level
  foreach corner $corners {
    read_spef -corner $corner [file join $exports $level.$corner.spef]
  }
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {![llength $instances]} {
    error "$level holds no instance of $partition"
  }
  say views "$level with $partition as its timing views under [join $instances {, }]"
}

set ::clock_tree_built 1
guard_reference_pins
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
say mode "func from $sdc, clocks propagated, on-chip variation"
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The clock of each partition is the one at its clock pin.
set figures {}
if {$view eq "flat"} {
  lassign [clock_arrivals [all_registers -edge_triggered -clock_pins]] arrivals
}
foreach instance $instances {
  set pin [get_pins $instance/port_clk]
  if {$view eq "flat"} {
    set pin [leaf_reference $pin]
  }
  lassign [clock_arrivals [list $pin]] at_pin
  if {[dict size $at_pin] != 1} {
    error "[get_full_name $pin] has [dict size $at_pin] clocks, where one port clock was expected"
  }
  set clock [lindex [dict keys $at_pin] 0]
  foreach corner $corners {
    if {$view eq "views"} {
      set time [dict get $at_pin $clock $corner [get_full_name $pin]]
    } else {
      set pins [dict filter [dict get $arrivals $clock $corner] key $instance/*]
      if {[dict size $pins] != [dict size [dict get $arrivals $clock $corner]]} {
        error "$clock reaches registers outside $instance"
      }
      set times [dict values $pins]
      set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    lappend figures [format "%s %s %s %.3f" $instance $clock $corner $time]
    say $view [format "%s %s at %s: %.3f ps%s" $instance $clock $corner $time \
      [expr {$view eq "flat" ? " over [llength $times] registers" : " at its clock pin"}]]
  }
}

set file [open $out w]
puts $file [join $figures \n]
close $file
say wrote $out
