# ============================================================================
# cts.tcl  Top level clock trees, memory clocks, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set_mode func
load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock muxes at the entries
# ----------------------------------------------------------------------------

# Each functional clock's mux moves beside its own pin, since the placer
# pulls it toward scan_clk, whose pin is far off and whose period is long.
set core_box [$block getCoreArea]
set row_step [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set entry_muxes {}
foreach port $clock_entries {
  set bterm [$block findBTerm $port]
  set muxes [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { [$iterm getInst] getName }]]
  if {[llength $muxes] != 1} {
    error "cts: $port feeds [llength $muxes] cells, where its clock mux alone was expected"
  }
  set mux [$block findInst [lindex $muxes 0]]
  lappend entry_muxes $port $mux
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin] + $row_step), [$core_box xMax] - 4 * $row_step)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin] + $row_step), [$core_box yMax] - 2 * $row_step)}]
  $mux setLocation $x $y
  puts "cts: clock mux [$mux getName] of $port beside its pin"
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# The placer leaves clock nets out, so nothing pulls a clock gate toward the
# registers that it clocks. One assembly buffer word's gate stood 56 um from
# its 128 registers, and its branch took 100 ps of wire, the latest arrival
# of the level. Each gate moves to the mean place of its registers.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved_gates
}
puts "cts: $moved_gates clock gates moved to the mean place of their registers"

# scan_clk is a clock in shift mode alone, so neither the tree builder nor
# the repairs buffer its long wires to the muxes. Each mux gets a chain of
# repeaters of its own from the scan_clk pin, at least one, which is also
# the port's buffer.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set scan_pin [$block findBTerm $scan_clock_port]
set repeater_master [[ord::get_db] findMaster $scan_repeater]
set step [expr {$scan_repeater_step * [$block getDbUnitsPerMicron]}]
set index 0
foreach {port mux} $entry_muxes {
  set loads [lmap iterm [$mux getITerms] { expr {[$iterm getNet] eq $scan_net ? $iterm : [continue]} }]
  set box [$scan_pin getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$mux getLocation] x1 y1
  set count [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
  set net $scan_net
  for {set k 1} {$k <= $count} {incr k} {
    set repeater [odb::dbInst_create $block $repeater_master scan_clock_repeater_$index]
    set next [odb::dbNet_create $block scan_clock_segment_$index]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $k / ($count + 1.0))}] \
                          [expr {round($y0 + ($y1 - $y0) * $k / ($count + 1.0))}]
    $repeater setPlacementStatus PLACED
    set net $next
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: scan_clk reaches the mux of $port through $count repeaters"
}
detailed_placement

# ----------------------------------------------------------------------------
# Memory and partition clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the memories and partitions on one macro tree,
# clocked far from the registers that drive the memories. The memories'
# clock pins and the partitions' core_clk pins are taken off here and hung
# on the register tree once it stands.
set hung_pins {}
set hung_nets {}
foreach inst [memory_instances] {
  foreach iterm [clock_iterms $inst] {
    dict lappend hung_pins $inst $iterm
    lappend hung_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach inst [partition_instances] {
  set iterm [$inst findITerm core_clk]
  dict lappend hung_pins $inst $iterm
  lappend hung_nets [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [llength [concat {*}[dict values $hung_pins]]] clock pins of memories and partitions taken off the tree"

# The pins are hung again only below the net that they were taken from, the
# clock mux's output. A tap ahead of the mux would take them off scan_clk.
set hung_nets [lsort -unique $hung_nets]
if {[llength $hung_nets] != 1} {
  error "cts: the memory and partition clock pins sit on [llength $hung_nets] nets ([join $hung_nets {, }]), not on one"
}
set hung_source [lindex $hung_nets 0]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree for each functional clock behind its clock mux. Shift mode
# clocks scan_clk through the same muxes, so it runs on these trees.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew -no_gate_clones \
  -sink_clustering_max_diameter $cluster_diameter

# The tree builder buffers each port's short wire to its mux as well, and
# splits it where the mux takes the clock on two pins, whose separate
# buffers then count as skew. Both pins move to the output of the first
# buffer after the port, which stays as the port's buffer, and the buffers
# between it and the mux go.
proc join_entry {port mux} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set passed {}
  set first ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    while {$net ne $port_net} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $port_net && [llength $chain]} {
      set first [lindex $chain end]
      lappend passed {*}[lrange $chain 0 end-1]
      $iterm disconnect
      $iterm connect [[$first findITerm Y] getNet]
    }
  }

  # A buffer goes once nothing hangs on its output, so the loop runs until
  # the buffers after the first are gone.
  set names [lsort -unique [lmap buffer $passed { $buffer getName }]]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $names {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} continue
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set changed 1
    }
  }
  return $removed
}

foreach {port mux} $entry_muxes {
  puts "cts: $port reaches its mux [$mux getName] directly, [join_entry $port $mux] buffers removed"
}
detailed_placement

read_constraints 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory and partition clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of the free-running part of a tree: those behind buffers alone, from
# the source net down, with the arrival at their driver.
proc tree_taps {source} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $source]]
  set taps {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        lappend queue $next
        if {[string match BUF* [$master getName]]} {
          lappend taps [list $next $output]
        }
      }
    }
  }
  return $taps
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest distance, in um, from a point to the pins of a net
proc net_distance {net point} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set best [expr {min($best, $distance)}]
  }
  expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set taps {}
foreach tap [tree_taps $hung_source] {
  lassign $tap net output
  set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
  set time [clock_arrival $pin $setup_corner core_clk]
  if {$time ne ""} {
    lappend taps [list $net $time]
  }
}
if {![llength $taps]} {
  error "cts: the core_clk tree has no buffered net to hang the memories on"
}

# Each memory is clocked the lead ahead of the mean arrival at the registers
# that drive it. Each partition's core_clk pin is clocked early by the
# insertion that its slow view gives, against the mean arrival at the top's
# registers of its word interface.
proc hang_target {inst} {
  global setup_corner memory_clock_lead port_master
  set times {}
  if {[[$inst getMaster] getName] eq $port_master} {
    set pins [word_interface_clock_pins $inst]
    set shift [view_insertion $setup_corner core_clk [get_property [get_pins [$inst getName]/core_clk] slew_max]]
  } else {
    set pins [memory_driver_clock_pins $inst]
    set shift $memory_clock_lead
  }
  foreach pin $pins {
    set time [clock_arrival $pin $setup_corner core_clk]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    error "cts: no clocked register of the top sets the clock of [$inst getName]"
  }
  expr {[mean $times] - $shift}
}

# One buffer for each instance, beside its clock pins. The tap is the tree
# net near the pins whose arrival, plus the buffer, comes closest to the
# target. Each pass corrects the delay from the tap to the pins as measured,
# and every instance keeps the tap of its best pass.
set buffer_master [[ord::get_db] findMaster $hang_buffer]
set port_buffer_master [[ord::get_db] findMaster $port_hang_buffer]
set hangs {}
set index 0
dict for {inst pins} $hung_pins {
  set place [iterm_centre [lindex $pins 0]]
  set master [expr {[[$inst getMaster] getName] eq $port_master ? $port_buffer_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master hung_clock_buffer_$index]
  set net [odb::dbNet_create $block hung_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [lindex $place 0] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  dict set hangs $inst [dict create buffer $buffer pin [lindex $pins 0] place $place offset $hang_buffer_delay distance 0.0 best "" error Inf]
  incr index
}

# Distance, in um, from a net's driver to a point
proc driver_distance {net point} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [iterm_centre $iterm] x y
      return [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
  }
  return Inf
}

# The buffer stands at its tap's driver, so the delay from the tap to the
# pins grows with the square of the wire's length. Each instance's last
# measured delay is carried over to a candidate tap by that law, and a far
# tap also costs its wire at wire_cost ps an um, so that a near tap with a
# close arrival wins over a far one with an exact arrival.
proc choose_tap {target hang radius wire_cost} {
  set place [dict get $hang place]
  set last_distance [dict get $hang distance]
  set base [expr {[dict get $hang offset] - $::hang_wire_square * $last_distance * $last_distance}]
  set best ""
  set best_cost Inf
  foreach tap $::taps {
    lassign $tap net time
    set distance [driver_distance $net $place]
    if {$distance > $radius} continue
    set arrival [expr {$time + $base + $::hang_wire_square * $distance * $distance}]
    set cost [expr {abs($arrival - $target) + $wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc hang {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

# Each buffer stands beside its tap's driver and drives the wire to the pins
# itself. Hung at the pins, it loaded the tap with that wire, which moved the
# tap's other registers, and a partition's pin arrived 50 ps or more after its
# target.
proc move_to_driver {buffer net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      return
    }
  }
}

for {set pass 0} {$pass < $hang_passes} {incr pass} {
  dict for {inst hang} $hangs {
    set target [hang_target $inst]
    dict set hangs $inst target $target
    set wire_cost [expr {[[$inst getMaster] getName] eq $port_master ? $hang_wire_cost : $memory_wire_cost}]
    set tap [choose_tap $target $hang $hang_radius $wire_cost]
    hang [dict get $hang buffer] $tap
    move_to_driver [dict get $hang buffer] $tap
    dict set hangs $inst distance [driver_distance $tap [dict get $hang place]]
  }
  detailed_placement
  estimate_parasitics -placement

  dict for {inst hang} $hangs {
    set buffer [dict get $hang buffer]
    set pin [dict get $hang pin]
    set gain [expr {[[$inst getMaster] getName] eq $port_master ? $port_route_gain : $memory_route_gain}]
    set distance [dict get $hang distance]
    set tap_time [clock_arrival [get_pins [$buffer getName]/A] $setup_corner core_clk]
    set pin_time [clock_arrival [get_pins [$inst getName]/[[$pin getMTerm] getName]] $setup_corner core_clk]
    set pin_time [expr {$pin_time - $gain * $distance * $distance}]
    set error [expr {abs($pin_time - [dict get $hang target])}]
    dict set hangs $inst offset [expr {$pin_time - $tap_time}]
    if {$error < [dict get $hang error]} {
      dict set hangs $inst error $error
      dict set hangs $inst best [[$buffer findITerm A] getNet]
    }
    puts [format "cts: pass %d %-52s target %7.1f clock %7.1f" $pass [$inst getName] [dict get $hang target] $pin_time]
  }
}
dict for {inst hang} $hangs {
  hang [dict get $hang buffer] [dict get $hang best]
  move_to_driver [dict get $hang buffer] [dict get $hang best]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built trees
read_constraints 1
read_shift_mode
estimate_parasitics -placement
report_top_clocks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Inputs under case analysis get no buffer from the placement stage, and the
# repairs take out others. Each input that meets logic gets one, and every
# input's buffer is kept through the repairs.
set kept 0
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set buffer $first
  } else {
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$kept]
    set output [odb::dbNet_create $block port_buffered_$kept]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin] + $row_step), [$core_box xMax] - 4 * $row_step)}] \
                        [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin] + $row_step), [$core_box yMax] - 2 * $row_step)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$bterm getName] gets the buffer [$buffer getName]"
  }
  $buffer setDoNotTouch 1
  incr kept
}
puts "cts: $kept input port buffers kept through the repairs"
detailed_placement
estimate_parasitics -placement

# Worst hold path of each scene before the repair, for the run records
set file [open [file join $reports_dir cts.hold_before.rpt] w]
close $file
foreach scene [sta::scenes] {
  report_checks -path_delay min -scene [$scene name] -group_path_count 2 -format full_clock_expanded -digits 1 \
    >> [file join $reports_dir cts.hold_before.rpt]
}

# Slew and load, scan_en and test_mode included, whose trees sit under case
# analysis in both modes
repair_design -case_ports
repair_held_trees

repair_timing -setup -setup_margin $setup_margin

# Hold at every corner of both modes at once
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_top
save_stage
report_stage
report_scenes
report_top_clocks
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
