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
# repeaters of its own from the scan_clk pin, to the stage rules of the hung
# clock pins. The way to a mux under the partition row runs down the west
# column to the band above the partitions, along the band, and down over the
# partition, where no repeater can stand. The chains are kept from the
# repairs: in func mode their nets are data, and slew repair at global route
# once slowed the way to port_clk3's mux by 185 ps in shift mode, which hold
# repair then paid for on every stream input.
proc polyline_point {points length} {
  set rest $length
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$rest <= $leg || $b eq [lindex $points end]} {
      set share [expr {$leg > 0 ? min(1.0, $rest / double($leg)) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set rest [expr {$rest - $leg}]
  }
}

set dbu [$block getDbUnitsPerMicron]
set partition_top 0
set macro_bottom Inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $port_master} {
    set partition_top [expr {max($partition_top, [$box yMax])}]
  } else {
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
}
set band_y [expr {round(($partition_top + $macro_bottom) / 2.0)}]

set scan_net [[$block findBTerm $scan_clock_port] getNet]
set scan_pin [$block findBTerm $scan_clock_port]
set repeater_master [[ord::get_db] findMaster $scan_repeater]
set kept_clock_cells {}
set kept_clock_nets {}
set index 0
foreach {port mux} $entry_muxes {
  set loads [lmap iterm [$mux getITerms] { expr {[$iterm getNet] eq $scan_net ? $iterm : [continue]} }]
  set box [$scan_pin getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set end [$mux getLocation]
  if {[lindex $end 1] < $partition_top} {
    set points [list $start [list [lindex $start 0] $band_y] [list [lindex $end 0] $band_y] $end]
    set reach [expr {abs([lindex $start 1] - $band_y) + abs([lindex $end 0] - [lindex $start 0])}]
  } else {
    set points [list $start [list [lindex $start 0] [lindex $end 1]] $end]
    set reach [expr {max(0, abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1]) - $scan_repeater_step * $dbu)}]
  }
  set parts [expr {max(1, int(ceil($reach / ($scan_repeater_step * $dbu))))}]
  set count [expr {$reach > 0 ? $parts + 1 : 1}]
  set net $scan_net
  for {set k 0} {$k < $count} {incr k} {
    set repeater [odb::dbInst_create $block $repeater_master scan_clock_repeater_$index]
    set next [odb::dbNet_create $block scan_clock_segment_$index]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    lassign [polyline_point $points [expr {$count > 1 ? $reach * $k / double($count - 1) : 0}]] x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend kept_clock_cells $repeater
    lappend kept_clock_nets $next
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
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $tree_buffer_distance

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
# the source net down, each with its driver's output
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

set taps {}
foreach tap [tree_taps $hung_source] {
  lappend taps [lindex $tap 0]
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

# Sink of a tap net nearest to a point, as {iterm distance_um}; the chains'
# own buffers are no sinks of the tree
proc nearest_sink {net point} {
  set best ""
  set best_distance Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match hung_clock_buffer_* [[$iterm getInst] getName]]} continue
    lassign [iterm_centre $iterm] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Point at a length along the way from a to b, upright first and then
# across, so that the second leg runs along the band at the pins' height
proc way_point {a b length} {
  lassign $a x0 y0
  lassign $b x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if {$length <= $rise} {
    return [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $length)}]]
  }
  list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($length - $rise))}] $y1
}

# Lengths along the way, in um, at which the chain's buffers stand. A memory's
# last buffer drives at most hang_last_step um, or hang_heavy_step um into two
# clock pins; every other stage at most hang_step um, in equal parts.
proc chain_lengths {length memory heavy} {
  global hang_step hang_last_step hang_heavy_step
  set last [expr {$memory ? min($length, $heavy ? $hang_heavy_step : $hang_last_step) : 0.0}]
  set rest [expr {$length - $last}]
  set parts [expr {$rest > 0.0 ? int(ceil($rest / $hang_step)) : 0}]
  set lengths {0.0}
  for {set k 1} {$k < $parts} {incr k} {
    lappend lengths [expr {$rest * $k / $parts}]
  }
  if {$memory && $rest > 0.0} {
    lappend lengths $rest
  }
  return $lengths
}

# The chain of one instance from a sink place on the tap net to its pins,
# replacing the chain that it had
proc build_chain {inst tap start} {
  global hangs hang_buffer hang_heavy_buffer hang_heavy_load
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hang [dict get $hangs $inst]
  foreach name [dict get $hang cells] {
    set cell [$block findInst $name]
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL" && $output ne [dict get $hang net]} { odb::dbNet_destroy $output }
  }
  set end [dict get $hang place]
  set length [expr {(abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])) / double($dbu)}]
  set load [dict get $hang load]
  set lengths [chain_lengths $length [dict get $hang memory] [expr {$load > $hang_heavy_load}]]
  set names {}
  set input $tap
  set index [dict get $hang index]
  foreach along $lengths {
    set last [expr {[llength $names] == [llength $lengths] - 1}]
    set master [expr {$last && $load > $hang_heavy_load ? $hang_heavy_buffer : $hang_buffer}]
    set name hung_clock_buffer_${index}_[llength $names]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$cell findITerm A] connect $input
    if {$last} {
      set output [dict get $hang net]
    } else {
      set output [odb::dbNet_create $block hung_clock_${index}_[llength $names]]
      $output setSigType CLOCK
    }
    [$cell findITerm Y] connect $output
    lassign [way_point $start $end [expr {$along * $dbu}]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend names $name
    set input $output
  }
  dict set hangs $inst cells $names
  dict set hangs $inst length $length
  dict set hangs $inst stages [llength $names]
}

# Each hung instance gets a net to its pins, on which the chain's last buffer
# drives; the chain is built again at each pass.
set hangs {}
set index 0
dict for {inst pins} $hung_pins {
  set net [odb::dbNet_create $block hung_clock_$index]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set load 0.0
  foreach iterm $pins {
    set load [expr {$load + [get_property [get_property [iterm_pin $iterm] liberty_port] capacitance]}]
  }
  dict set hangs $inst [dict create index $index net $net pins $pins place [iterm_centre [lindex $pins 0]] \
    memory [expr {[[$inst getMaster] getName] ne $port_master}] load $load cells {} delay "" length 0.0 stages 0 \
    error Inf]
  incr index
}

# The tap is the tree net whose nearest sink's arrival, plus the chain from
# there, comes closest to the target, with a price on the chain's length so
# that a near tap with a close arrival wins over a far one. A chain's delay is
# a fixed part, a part for each stage and a part for each um of wire. Each
# pass fits the three parts to all chains as measured, and a candidate's delay
# is the fit for its own stages and length plus what the fit missed on the
# instance's chain of that pass.
proc sink_arrival {iterm} {
  global sink_times setup_corner
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![info exists sink_times($key)]} {
    set sink_times($key) [clock_arrival [iterm_pin $iterm] $setup_corner core_clk]
  }
  return $sink_times($key)
}

proc chain_model {stages length} {
  global chain_fit
  lassign $chain_fit fixed per_stage per_um
  expr {$fixed + $per_stage * $stages + $per_um * $length}
}

proc choose_tap {inst target radius wire_cost} {
  global hangs taps hang_heavy_load
  set hang [dict get $hangs $inst]
  set place [dict get $hang place]
  set heavy [expr {[dict get $hang load] > $hang_heavy_load}]
  set residual 0.0
  if {[dict get $hang delay] ne ""} {
    set residual [expr {[dict get $hang delay] - [chain_model [dict get $hang stages] [dict get $hang length]]}]
  }
  set best ""
  set best_cost Inf
  foreach net $taps {
    lassign [nearest_sink $net $place] sink distance
    if {$sink eq "" || $distance > $radius} continue
    set time [sink_arrival $sink]
    if {$time eq ""} continue
    set stages [llength [chain_lengths $distance [dict get $hang memory] $heavy]]
    set delay [expr {[chain_model $stages $distance] + $residual}]
    set cost [expr {abs($time + $delay - $target) + $wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best [list $net [iterm_centre $sink]]
      set best_cost $cost
    }
  }
  return $best
}

# Least squares of delay on stages and length over the measured chains; the
# first guess stands where the chains do not tell the parts apart
proc fit_chains {} {
  global hangs chain_fit
  set rows {}
  dict for {inst hang} $hangs {
    if {[dict get $hang delay] ne ""} {
      lappend rows [list 1.0 [dict get $hang stages] [dict get $hang length] [dict get $hang delay]]
    }
  }
  if {[llength $rows] < 4} return
  for {set i 0} {$i < 3} {incr i} {
    for {set j 0} {$j < 4} {incr j} { set m($i,$j) 0.0 }
  }
  foreach row $rows {
    for {set i 0} {$i < 3} {incr i} {
      for {set j 0} {$j < 4} {incr j} {
        set m($i,$j) [expr {$m($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set i 0} {$i < 3} {incr i} {
    set pivot $m($i,$i)
    if {abs($pivot) < 1e-6} return
    for {set k 0} {$k < 3} {incr k} {
      if {$k == $i} continue
      set factor [expr {$m($k,$i) / $pivot}]
      for {set j 0} {$j < 4} {incr j} { set m($k,$j) [expr {$m($k,$j) - $factor * $m($i,$j)}] }
    }
  }
  set fit [list [expr {$m(0,3) / $m(0,0)}] [expr {$m(1,3) / $m(1,1)}] [expr {$m(2,3) / $m(2,2)}]]
  if {[lindex $fit 1] < 0.0 || [lindex $fit 2] < 0.0} return
  set chain_fit $fit
}

# The first pass chooses every chain; later passes choose again only those
# that missed their target by more than the tolerance, so that chains on a
# shared tap settle one after another. The last pass's layout stands.
set chain_fit [list $hang_delay $hang_stage_delay $hang_delay_per_um]
for {set pass 0} {$pass < $hang_passes} {incr pass} {
  array unset sink_times
  set chosen 0
  dict for {inst hang} $hangs {
    set target [hang_target $inst]
    dict set hangs $inst target $target
    if {$pass > 0 && [dict get $hang error] <= $hang_tolerance} continue
    set choice [choose_tap $inst $target $hang_radius $hang_wire_cost]
    if {$choice eq ""} {
      error "cts: no tap of the core_clk tree lies within $hang_radius um of [$inst getName]"
    }
    build_chain $inst {*}$choice
    incr chosen
  }
  if {$chosen == 0} break
  detailed_placement
  estimate_parasitics -placement

  dict for {inst hang} $hangs {
    set first [lindex [dict get $hang cells] 0]
    set pin [lindex [dict get $hang pins] 0]
    set tap_time [clock_arrival [get_pins $first/A] $setup_corner core_clk]
    set pin_time [clock_arrival [iterm_pin $pin] $setup_corner core_clk]
    dict set hangs $inst delay [expr {$pin_time - $tap_time}]
    dict set hangs $inst error [expr {abs($pin_time - [dict get $hang target])}]
    puts [format "cts: pass %d %-52s target %7.1f clock %7.1f, %d stages over %.1f um" $pass [$inst getName] \
      [dict get $hang target] $pin_time [dict get $hangs $inst stages] [dict get $hangs $inst length]]
  }
  fit_chains
  puts [format "cts: pass %d chose %d chains; chains take %.1f ps, %.1f ps a stage and %.3f ps per um" $pass $chosen {*}$chain_fit]
}

# Tree stage's estimate at each hung pin, for the run records
proc report_hangs {} {
  global hangs reports_dir stage setup_corner
  set lines {}
  dict for {inst hang} $hangs {
    set pin [lindex [dict get $hang pins] 0]
    lappend lines [format "%-52s %-6s target %7.1f estimate %7.1f  %d stages over %6.1f um" [$inst getName] \
      [[$pin getMTerm] getName] [hang_target $inst] [clock_arrival [iterm_pin $pin] $setup_corner core_clk] \
      [llength [dict get $hang cells]] [dict get $hang length]]
  }
  set file [open [file join $reports_dir $stage.hangs] w]
  puts $file [join $lines \n]
  close $file
  puts [join [lmap line $lines { string cat "cts: hung " $line }] \n]
}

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

# The scan_clk chains and the hung pins' chains stand through the repairs
dict for {inst hang} $hangs {
  foreach name [dict get $hang cells] {
    lappend kept_clock_cells [$block findInst $name]
  }
}
foreach cell $kept_clock_cells {
  $cell setDoNotTouch 1
}
foreach net $kept_clock_nets {
  $net setDoNotTouch 1
}
puts "cts: [llength $kept_clock_cells] chain cells of scan_clk and the hung pins kept through the repairs"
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
remove_unloaded_cells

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
report_hangs
lassign [hold_buffer_share $hold_prefix] count area share
puts [format "hold buffers: %d named %s*, %.1f um2, %.2f%% of cell area (limit %.1f%%)" $count $hold_prefix $area $share $hold_share_limit]
