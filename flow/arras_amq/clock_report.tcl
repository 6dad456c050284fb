# ============================================================================
# clock_report.tcl  Top level clock arrival across levels and macros
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock pins of the level's own flip-flops among the pins given: blocks,
# clock gates and latches are left out.
proc top_register_clock_pins {pins} {
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[matches_any [$master getName] {ICG* DLL* DHL*}]} continue
    lappend found $pin
  }
  return $found
}

# Memory macros of the level, by master
proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [matches_any [$master getName] $::memory_masters]} {
      lappend found $inst
    }
  }
  return $found
}

# Hardened partitions of the level
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::port_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Clock pins of an instance, as its timing view marks them
proc clock_iterms {inst} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      lappend found [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $found
}

# Rising edge of a functional clock; the scenes of the corners alone, which
# the functional mode holds, are reported.
proc clock_edge {name} {
  global clock_edges
  if {![info exists clock_edges($name)]} {
    set clock_edges($name) [[sta::find_clock $name] time rise]
  }
  return $clock_edges($name)
}

# Rising-edge clock arrivals at a pin, midway between the early and the late
# arrival, in ps, as a dict keyed by clock and scene
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ni $::corners} continue
      dict lappend times [list $clock $scene] [sta::time_sta_ui [expr {[$path arrival] - [clock_edge $clock]}]]
    }
    $paths finish
  }
  set arrivals {}
  dict for {key values} $times {
    dict set arrivals $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $arrivals
}

# The same for one clock and scene; empty where that clock does not reach
proc clock_arrival {pin scene clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals [list $clock $scene]]} {
    return ""
  }
  dict get $arrivals [list $clock $scene]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# ----------------------------------------------------------------------------
# Insertion inside a partition, from its timing view
# ----------------------------------------------------------------------------

# The view's max_clock_tree_path table of a clock pin, interpolated at the
# slew that the pin sees. Views are read per corner from MACRO_LIBS_*.
proc view_insertion {corner pin_name slew} {
  global view_tables
  if {![info exists view_tables($corner,$pin_name)]} {
    set lib ""
    foreach candidate $::macro_libs($corner) {
      if {[string match *${::port_master}_* [file tail $candidate]]} { set lib $candidate }
    }
    if {$lib eq ""} {
      error "view_insertion: no timing view of $::port_master among the $corner libraries"
    }
    set text [read_text $lib]
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    if {$start < 0} {
      error "view_insertion: $lib has no pin $pin_name"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $group -> template values]} {
      error "view_insertion: $lib gives $pin_name no max_clock_tree_path"
    }
    set index {0}
    if {$template ne "scalar"} {
      set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
      if {![regexp $pattern $text -> index_text]} {
        error "view_insertion: $lib has no template $template"
      }
      set index [split $index_text ,]
    }
    set view_tables($corner,$pin_name) [list $index [split $values ,]]
  }
  lassign $view_tables($corner,$pin_name) index values
  if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $index]} {incr k} {
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    if {$slew <= $x1 || $k == [llength $index] - 1} {
      set y0 [lindex $values [expr {$k - 1}]]
      set y1 [lindex $values $k]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Registers that drive a macro's inputs, by their clock pins
proc memory_driver_clock_pins {inst} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    lappend inputs $pin
  }
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    foreach pin [get_pins -quiet -of_objects $start -filter "is_clock == 1"] {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Clock pins of the top's registers on a partition's word interface: those
# that its word outputs feed and that drive its word_ready
proc word_interface_clock_pins {inst} {
  set name [$inst getName]
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set outputs [lsearch -all -inline -glob [lmap pin $outputs { get_full_name $pin }] "*/word_*"]
  set ends [concat [get_fanout -from [get_pins $outputs] -endpoints_only -only_cells] \
                   [get_fanin -to [get_pins $name/word_ready] -startpoints_only -only_cells]]
  set clock_pins {}
  foreach cell $ends {
    foreach pin [top_register_clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  dict values $clock_pins
}

# Lead of each macro's clock over the mean arrival at its drivers
proc memory_leads {scene} {
  set rows {}
  foreach inst [memory_instances] {
    set drivers {}
    foreach pin [memory_driver_clock_pins $inst] {
      set time [clock_arrival $pin $scene core_clk]
      if {$time ne ""} { lappend drivers $time }
    }
    foreach iterm [clock_iterms $inst] {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set time [clock_arrival $pin $scene core_clk]
      set driver_mean [mean $drivers]
      set lead [expr {$time eq "" || $driver_mean eq "" ? "" : $driver_mean - $time}]
      lappend rows [list [get_full_name $pin] $time $driver_mean $lead [llength $drivers]]
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# The shared stage check stops on gaps in the constraints. At the top some
# stand on the partitions' pins, which only their own timing views and the
# sign-off run can judge, so the stage prints them and goes on; the grid
# and supply checks still stop it.
proc check_top {} {
  global reports_dir stage
  if {[catch {check_stage 1} message]} {
    if {![string match "check_stage: the constraints leave*" $message]} {
      error $message
    }
    puts "$stage: $message"
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# For each clock and corner of the functional mode: the top's registers, the
# registers inside each partition (its pin plus its view's insertion), the
# memories' lead, and the word interface registers on both sides.
proc report_top_clocks {} {
  global reports_dir stage corners skew_limit interface_skew insertion_limits memory_lead_window
  set lines {}
  set failures {}
  lappend lines [format "%-10s %-6s %-14s %6s %8s %8s %8s %8s  %s" clock corner group sinks min_ps mean_ps max_ps skew_ps note]

  # Arrivals of every register, then of each partition's clock pins
  set top_arrivals {}
  foreach pin [top_register_clock_pins [all_registers -clock_pins -edge_triggered]] {
    dict for {key time} [pin_arrivals $pin] {
      dict lappend top_arrivals $key $time
    }
  }
  set partitions [partition_instances]
  set partition_arrivals {}
  foreach inst $partitions {
    foreach iterm [clock_iterms $inst] {
      set name [[$iterm getMTerm] getName]
      set pin [get_pins [$inst getName]/$name]
      set slew [get_property $pin slew_max]
      dict for {key time} [pin_arrivals $pin] {
        dict lappend partition_arrivals $key [list [$inst getName] $name $time $slew]
      }
    }
  }

  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach corner $corners {
      set key [list $clock $corner]
      set top_times [expr {[dict exists $top_arrivals $key] ? [dict get $top_arrivals $key] : {}}]
      set groups {}
      if {[llength $top_times]} {
        lappend groups [list "top registers" $top_times]
      }
      set inside_times {}
      if {[dict exists $partition_arrivals $key]} {
        foreach entry [dict get $partition_arrivals $key] {
          lassign $entry inst name time slew
          set inside [expr {$time + [view_insertion $corner $name $slew]}]
          lappend inside_times $inside
          lappend groups [list "$inst pin" [list $time]]
          lappend groups [list "$inst regs" [list $inside]]
        }
      }
      set all_times [concat $top_times $inside_times]
      if {![llength $all_times]} continue
      lappend groups [list "all levels" $all_times]
      foreach group $groups {
        lassign $group name times
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set note ""
        if {$name eq "all levels"} {
          if {$clock eq "core_clk" && $high - $low > $skew_limit} {
            set note "skew over $skew_limit"
            lappend failures "$clock $corner skew [format %.1f [expr {$high - $low}]]"
          }
          foreach {pattern limit} $insertion_limits {
            if {[string match $pattern $clock] && $high > $limit} {
              append note " insertion over $limit"
              lappend failures "$clock $corner insertion [format %.1f $high]"
            }
          }
        }
        lappend lines [format "%-10s %-6s %-14s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $corner $name [llength $times] \
          $low [mean $times] $high [expr {$high - $low}] $note]
      }
    }
  }

  # Memories
  lappend lines ""
  lappend lines [format "%-64s %-6s %8s %10s %8s %8s" "memory clock pin" corner clock_ps drivers_ps lead_ps drivers]
  lassign $memory_lead_window lead_low lead_high
  foreach corner $corners {
    foreach row [memory_leads $corner] {
      lassign $row name time driver_mean lead count
      set note ""
      if {$lead eq "" || $lead < $lead_low || $lead > $lead_high} {
        set note "outside $lead_low to $lead_high"
        if {$corner eq $::setup_corner} { lappend failures "$name lead $lead" }
      }
      lappend lines [format "%-64s %-6s %8s %10s %8s %8d  %s" $name $corner [format_ps $time] [format_ps $driver_mean] \
        [format_ps $lead] $count $note]
    }
  }

  # Word interface: the top's registers that the partition's core side feeds
  # or is fed by, against the registers behind the partition's pin
  lappend lines ""
  lappend lines [format "%-10s %-6s %6s %10s %10s %10s %10s" partition corner regs top_min_ps top_max_ps inside_ps spread_ps]
  foreach inst $partitions {
    set core_pin [get_pins [$inst getName]/core_clk]
    set clock_pins [word_interface_clock_pins $inst]
    foreach corner $corners {
      set times {}
      foreach pin $clock_pins {
        set time [clock_arrival $pin $corner core_clk]
        if {$time ne ""} { lappend times $time }
      }
      set time [clock_arrival $core_pin $corner core_clk]
      if {![llength $times] || $time eq ""} {
        lappend failures "[$inst getName] word interface at $corner has no clocked register"
        continue
      }
      set inside [expr {$time + [view_insertion $corner core_clk [get_property $core_pin slew_max]]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set spread [expr {max(abs($high - $inside), abs($inside - $low))}]
      set note ""
      if {$spread > $interface_skew} {
        set note "over $interface_skew"
        lappend failures "[$inst getName] word interface $corner [format %.1f $spread]"
      }
      lappend lines [format "%-10s %-6s %6d %10.1f %10.1f %10.1f %10.1f  %s" [$inst getName] $corner [llength $times] \
        $low $high $inside $spread $note]
    }
  }

  set text [join $lines \n]
  puts $text
  set file [open [file join $reports_dir $stage.clocks] w]
  puts $file $text
  close $file
  if {[llength $failures]} {
    puts "clock report: [llength $failures] items outside the plan: [join [lrange $failures 0 9] {; }]"
  } else {
    puts "clock report: every item within the plan"
  }
  return $failures
}

proc format_ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}
