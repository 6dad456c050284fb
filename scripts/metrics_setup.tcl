# ============================================================================
# metrics_setup.tcl  Layout choice, views and limits for the metrics
# ============================================================================

set metrics_dir [file dirname [file normalize [info script]]]
source [file join $metrics_dir .. flow common libraries.tcl]

set metric_failures {}

# ----------------------------------------------------------------------------
# Words from make
# ----------------------------------------------------------------------------

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set; the metric scripts are run from scripts/metrics.mk"
  }
  return $::env($name)
}

proc optional {name default} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    return $default
  }
  return $::env($name)
}

# A limit can be tightened from make for a negative test, never relaxed.
# With sense "least" the limit is a floor, so tightening raises it.
proc limit {name value {sense most}} {
  set given [optional $name ""]
  if {$given eq ""} {
    return $value
  }
  if {![string is double -strict $given]} {
    error "$name=$given is not a number"
  }
  if {($sense eq "most" && $given > $value) || ($sense eq "least" && $given < $value)} {
    error "$name=$given would relax the requirement's $value"
  }
  say note "$name tightened from $value to $given"
  return $given
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc say {label text} {
  puts [format "%-14s %s" $label $text]
}

proc judge {passed text} {
  if {$passed} {
    say ok $text
  } else {
    say FAIL $text
    lappend ::metric_failures $text
  }
}

proc finish {name} {
  set count [llength $::metric_failures]
  if {$count} {
    puts "$name: FAIL ($count)"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Layout of a level
# ----------------------------------------------------------------------------

# Latest stage in the flow's order whose DEF exists. A DEF older than an
# earlier stage's was left by a run that has since been redone, so it fails.
proc latest_layout {dir stages} {
  set found {}
  foreach stage $stages {
    if {[file exists [file join $dir $stage.def]]} {
      lappend found $stage
    }
  }
  if {![llength $found]} {
    error "no layout in $dir: no DEF of the stages $stages"
  }
  set stage [lindex $found end]
  set def [file join $dir $stage.def]
  foreach earlier [lrange $found 0 end-1] {
    if {[file mtime [file join $dir $earlier.def]] > [file mtime $def]} {
      error "$def is older than $earlier.def: the stages from $stage on are stale"
    }
  }
  set missing [lrange $stages [expr {[lsearch -exact $stages $stage] + 1}] end]
  say read "$def (stage $stage)"
  if {[llength $missing]} {
    say "not yet" "stages $missing"
  }
  return [list $stage $def]
}

# True when the stage is the clock tree stage or comes after it
proc after_tree {stage stages tree_stage} {
  set tree [lsearch -exact $stages $tree_stage]
  expr {$tree >= 0 && [lsearch -exact $stages $stage] >= $tree}
}

proc read_views {lefs} {
  global tech_lef cell_lefs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $lefs] {
    if {![file exists $lef]} {
      error "LEF $lef is missing"
    }
    read_lef -library $lef
  }
}

# Liberty of every corner; macro_libs holds the level's macro views
proc read_corners {{macro_libs {}}} {
  global corners liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $liberty($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Standard cells in the count: taps, fill and decap are physical only
proc counted_cell {master} {
  expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Exported netlists, flat across the levels
# ----------------------------------------------------------------------------

# Record that the export wrote beside a level's netlist, as a dict
proc export_record {dir level} {
  set path [file join $dir $level.export]
  if {![file exists $path]} {
    error "$path is missing: the level's netlist was not exported"
  }
  set record [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {![string match #* $line] && [regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set record $key $value
    }
  }
  close $file
  foreach key {level stage def parasitics tree} {
    if {![dict exists $record $key]} {
      error "$path has no $key line"
    }
  }
  say read "$level: [dict get $record def] (stage [dict get $record stage]), parasitics [dict get $record parasitics]"
  return $record
}

# The top's netlist with each partition instance's own netlist and
# parasitics under it; returns the partition instances.
proc load_exports {dir top partition macro_libs} {
  global corners
  read_corners $macro_libs
  set levels [concat $top $partition]
  foreach level $levels {
    set netlist [file join $dir $level.v]
    if {![file exists $netlist]} {
      error "$netlist is missing"
    }
    read_verilog $netlist
  }
  link_design $top
  set instances {}
  if {$partition ne ""} {
    foreach cell [get_cells -filter "ref_name == $partition" *] {
      lappend instances [get_full_name $cell]
    }
    if {![llength $instances]} {
      error "$top holds no instance of $partition"
    }
  }
  foreach corner $corners {
    foreach level $levels {
      if {![file exists [file join $dir $level.$corner.spef]]} {
        error "[file join $dir $level.$corner.spef] is missing"
      }
    }
    set spef [file join $dir $top.$corner.spef]
    if {[llength $instances]} {
      set spef [file join $dir $top.flat.$corner.spef]
      say merge [exec python3 [file join $::metrics_dir flat_spef.py] --top [file join $dir $top.$corner.spef] \
        --partition [file join $dir $partition.$corner.spef] --instances {*}$instances --out $spef]
    }
    read_spef -corner $corner $spef
  }
  if {[llength $instances]} {
    say flat "$top with $partition as [join $instances {, }]"
  }
  check_annotation

  return [lsort $instances]
}

# Drivers without parasitics whose net has a load. Tie cells, unused outputs
# and the tree builder's dummy loads drive nothing and stay out.
proc check_annotation {} {
  with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  judge [expr {![llength $missing]}] "parasitics on every driven net[expr {[llength $missing] ? ": [llength $missing] without, such as [lrange $missing 0 2]" : ""}]"
}

# The timer crashes on a port delay whose reference pin is a partition pin,
# which a flat netlist makes hierarchical. The first clock pin behind it, in
# name order, stands in, since it sees the same arrival after its wire.
proc leaf_reference {pin} {
  if {![get_property $pin is_hierarchical]} {
    return $pin
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      lappend loads [list [get_full_name $load] $load]
    }
  }
  if {![llength $loads]} {
    error "no leaf pin behind the reference pin [get_full_name $pin]"
  }
  set chosen [lindex [lsort -index 0 $loads] 0]
  dict set ::leaf_references [get_full_name $pin] [lindex $chosen 0]
  return [lindex $chosen 1]
}

# The wrappers also keep, for each port, the clock and the reference pin of
# its delays as {port {clock pin}}, the pin empty where there is none.
proc guard_reference_pins {} {
  set ::leaf_references [dict create]
  set ::port_delays [dict create]
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND sdc_$command] {
      set reference ""
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set reference [leaf_reference [lindex $args [expr {$at + 1}]]]
        lset args [expr {$at + 1}] $reference
      }
      set at [lsearch -exact $args -clock]
      if {$at >= 0} {
        set clock [lindex $args [expr {$at + 1}]]
        foreach port [get_ports -quiet [lindex $args end]] {
          dict set ::port_delays [get_name $port] [list $clock $reference]
        }
      }
      uplevel 1 [list COMMAND {*}$args]
    }]
  }
}

proc report_reference_pins {} {
  dict for {pin leaf} $::leaf_references {
    say reference "$leaf stands in for $pin"
  }
}

# The timer passes no rising edge through a clock gate whose SE is held at 1,
# although the gate is then open, and the registers behind it go untimed.
# A 1 on scan_en is therefore set on the scan flops' SE pins instead of the
# port, which leaves the gates' SE free.
proc guard_clock_gates {} {
  set ::scan_enable_pins {}
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {$names ne "scan_en" || $value != 1} {
      return [sdc_set_case_analysis $value $objects]
    }
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
    if {![llength $pins]} {
      error "scan_en is held at $value, and no scan flop was found to take it"
    }
    set ::scan_enable_pins [list $value [llength $pins]]
    sdc_set_case_analysis $value $pins
  }
}

proc report_clock_gates {} {
  if {[llength $::scan_enable_pins]} {
    lassign $::scan_enable_pins value count
    say scan_en "held at $value on $count scan flop SE pins, not at the port, to keep the clock gates open"
  }
}

# ----------------------------------------------------------------------------
# Flat timing of the partitions' crossings and clock arrivals
# ----------------------------------------------------------------------------

# The top's constraints time the partitions through their timing views, so
# they bound no crossing inside them. Flat, each crossing between a port clock
# and core_clk or ring_clk gets the bound of the partition's own constraints:
# the faster clock's period without latency, and no hold check. Returns the
# port clocks so bounded.
proc bound_partition_crossings {} {
  set port_clocks [lmap clock [all_clocks] { expr {[string match port_clk* [get_name $clock]] ? $clock : [continue]} }]
  foreach port_clock $port_clocks {
    foreach other [get_clocks -quiet {core_clk ring_clk}] {
      set bound [expr {min([$port_clock period], [$other period])}]
      foreach {from to} [list $port_clock $other $other $port_clock] {
        set_max_delay [sta::time_sta_ui $bound] -ignore_clock_latency -from $from -to $to
        set_false_path -hold -from $from -to $to
      }
    }
  }
  if {[llength $port_clocks]} {
    say crossings "bounded inside the partitions for [join [lmap clock $port_clocks {get_name $clock}] {, }]"
  }
  return $port_clocks
}

# Clock pins of edge-triggered registers and of the macros named by the
# patterns. Lockup latches and clock gates are left out, because they are
# tree pins, not timing endpoints of the balance.
proc clock_sinks {macro_patterns} {
  set sinks [all_registers -clock_pins -edge_triggered]
  set macro_cells {}
  foreach pattern $macro_patterns {
    lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  # A macro whose view models its registers is found both ways
  set sinks [lsort -unique $sinks]
  if {![llength $sinks]} {
    error "no register or macro clock pin found"
  }
  return $sinks
}

# Rising-edge arrival at each sink in ps, midway between the early and the
# late arrival, so that the timing derates, which model no skew of the tree
# itself, cancel. Returns {arrivals unclocked}, where arrivals is
# {clock {scene {pin arrival}}}.
proc clock_arrivals {sinks} {
  set arrivals [dict create]
  set unclocked {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        dict lappend times [list $clock $scene] $time
      }
      $paths finish
    }
    dict for {key values} $times {
      if {[llength $values] < 2} continue
      lassign $key clock scene
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict set arrivals $clock $scene [get_full_name $pin] $middle
    }
    if {![dict size $times]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return [list $arrivals $unclocked]
}
