# ============================================================================
# eco2.tcl  ECO 2 on release 1.3's routed top
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# The released database with the released extraction
set_mode func
load_stage $::env(STAGE_INPUT) 1 $::env(BASE_SPEF)
read_shift_mode
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connectivity before the change
# ----------------------------------------------------------------------------

# The patch names each new cell with its pins, and each register or macro
# pin that moves to a new net. A source is a new net, the net on a pin of a
# standing cell, a port, or a tie. Registers that synthesis now names with
# another suffix take their new names first, so that their nets keep their
# wires.
source $::env(ECO_PATCH)
if {[info exists eco_renames]} {
  foreach pair $eco_renames {
    lassign $pair old_name new_name
    set inst [$block findInst $old_name]
    if {$inst eq "NULL"} { error "eco2: $old_name is not in the database" }
    if {![$inst rename $new_name]} { error "eco2: $old_name can't be renamed $new_name" }
  }
  puts "eco2: [llength $eco_renames] registers renamed"
}

# Each net's pins, so that the nets whose pins change can be found after the
# edits and rerouted alone
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set pins_before [net_pins]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc source_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    pin {
      lassign $reference kind inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco2: $inst_name is not in the database" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} { error "eco2: $inst_name/$pin_name has no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco2: no port [lindex $reference 1]" }
      return [$bterm getNet]
    }
    tie {
      set value [lindex $reference 1]
      set tie [expr {$value ? $::tie_high : $::tie_low}]
      set name "eco2_tie$value\_[incr ::tie_count]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie 0]] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [lindex $tie 1]] connect $net
      lappend ::new_cells $inst
      return $net
    }
  }
  error "eco2: unknown source $reference"
}

# Loads move first, so that the new cells can then take the nets that the
# moved loads leave behind as their inputs.
set tie_count 0
set new_cells {}
set loads_moved 0
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin_name reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco2: $inst_name is not in the database" }
  set driver_net [[$inst findITerm $pin_name] getNet]
  if {[llength [$driver_net getBTerms]]} { error "eco2: [$driver_net getName] reaches a port" }
  set target [source_net $reference]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $target
    incr loads_moved
  }
}

foreach move $eco_moves {
  lassign $move inst_name pin_name reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco2: $inst_name is not in the database" }
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect [source_net $reference]
  incr loads_moved
}

# A new register is placed as its scan twin, with the scan enable of the
# register whose clock leaf it shares, and SI on its own QN until it joins a
# chain after placement.
source [file join $flow_common scan_swap.tcl]
set new_flops {}
set clock_neighbour {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco2: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [source_net $reference]
  }
  if {$twin ne ""} {
    set clock_pin [lsearch -inline -index 0 $pins CLK]
    set neighbour [$block findInst [lindex $clock_pin 1 1]]
    dict set clock_neighbour $name [lindex $clock_pin 1 1]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend new_flops $inst
  }
}

global_connect
puts [format "eco2: %d cells added, %d nets rewired, %d registers and macro pins moved, %d loads moved in all" \
  [llength $new_cells] [llength $eco_rewires] [llength $eco_moves] $loads_moved]
set names_before {}
foreach inst [$block getInsts] { lappend names_before [$inst getName] }
set cells_removed [remove_unloaded_cells]
set names_after {}
foreach inst [$block getInsts] { dict set names_after [$inst getName] 1 }
set file [open [file join $reports_dir eco2.removed] w]
foreach name [lsort $names_before] {
  if {![dict exists $names_after $name]} { puts $file $name }
}
close $file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed pins on its nets, and the
# legalizer moves only new cells: every standing cell is locked around it.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![$owner isPlaced]} continue
      set box [$owner getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set point [pin_centre $inst]
    if {![llength $point]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco2: [llength $unplaced] new cells have no placed neighbour"
}

foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop joins a chain ahead of the nearest chain flop of its clock
# tree. Every chain takes the same share, so that their lengths stay within
# one flop of each other.
set chain_rows {}
set element_rows {}
set chain_report [open $::env(ECO_CHAINS_IN)]
set report_lines [split [read $chain_report] \n]
close $chain_report
# Names keep their escapes, so the lines are split on white space. Renamed
# registers take their new names.
set renamed {}
if {[info exists eco_renames]} {
  foreach pair $eco_renames {
    dict set renamed {*}$pair
  }
}
foreach line $report_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chain   { lappend chain_rows [lrange $words 1 end] }
    element {
      set name [lindex $words end]
      if {[dict exists $renamed $name]} {
        lset words end [dict get $renamed $name]
      }
      lappend element_rows [lrange $words 1 end]
    }
  }
}
set lengths {}
foreach row $chain_rows {
  dict set lengths [lindex $row 0] [lindex $row 1]
}
set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $new_flops]}]
set chain_count [dict size $lengths]
set longer [expr {$total % $chain_count}]
set quota {}
set rank 0
foreach {chain length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
  set target [expr {$total / $chain_count + ($rank < $longer ? 1 : 0)}]
  dict set quota $chain [expr {$target - $length}]
  incr rank
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tree_of {}
set chain_flops {}
foreach row $element_rows {
  lassign $row chain position kind clock first_stage master name
  if {$kind eq "flop"} {
    dict set tree_of $name $clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2: chain flop $name is not in the database" }
    lappend chain_flops [list $name $chain $clock {*}[inst_centre $inst]]
  }
}
set pairs {}
foreach inst $new_flops {
  set tree [dict get $tree_of [dict get $clock_neighbour [$inst getName]]]
  lassign [inst_centre $inst] x y
  set near {}
  foreach entry $chain_flops {
    lassign $entry name chain clock other_x other_y
    if {$clock ne $tree} continue
    lappend near [list [expr {abs($other_x - $x) + abs($other_y - $y)}] [$inst getName] $name $chain]
  }
  lappend pairs {*}$near
}
set inserted {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop_name neighbour_name chain
  if {[dict exists $inserted $flop_name] || [dict exists $taken $neighbour_name]} continue
  if {[dict get $quota $chain] <= 0} continue
  dict set inserted $flop_name [list $neighbour_name $chain $distance]
  dict set taken $neighbour_name $flop_name
  dict incr quota $chain -1
}
if {[dict size $inserted] != [llength $new_flops]} {
  error "eco2: [expr {[llength $new_flops] - [dict size $inserted]}] new flops found no place in a chain"
}

dict for {flop_name entry} $inserted {
  lassign $entry neighbour_name chain distance
  set flop [$block findInst $flop_name]
  set neighbour [$block findInst $neighbour_name]
  set scan_net [[$neighbour findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
}

# The chain report of the new layout, in the stitch's own format
file mkdir [file join $results_dir scan]
set file [open [file join $results_dir scan chains.txt] w]
puts $file "# chains.txt  Scan chains of $::design, the stitch's with ECO 2's flops"
foreach line $report_lines {
  switch -- [lindex [regexp -all -inline {\S+} $line] 0] {
    chain - element {}
    default {
      if {$line ne "" && ![string match "#*" $line]} { puts $file $line }
    }
  }
}
set rows_by_chain {}
foreach row $element_rows {
  lassign $row chain position kind clock first_stage master name
  if {[dict exists $taken $name]} {
    set flop [$block findInst [dict get $taken $name]]
    dict lappend rows_by_chain $chain [list flop $clock 0 [[$flop getMaster] getName] [$flop getName]]
  }
  dict lappend rows_by_chain $chain [list $kind $clock $first_stage $master $name]
}
foreach row $chain_rows {
  lassign $row chain flops lockups segments
  set flops_now [llength [lsearch -all -exact -index 0 [dict get $rows_by_chain $chain] flop]]
  puts $file [format "%-10s %-6d %-8d %-8d %d" chain $chain $flops_now $lockups $segments]
}
dict for {chain rows} $rows_by_chain {
  set position 0
  foreach row $rows {
    puts $file [format "%-10s %-6d %-8d %-8s %-10s %-3d %-24s %s" element $chain $position {*}$row]
    incr position
  }
}
close $file
puts "eco2: [dict size $inserted] new flops joined the chains"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report [file join $reports_dir eco2.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_route_markers $drc_report
filler_placement $filler_cells
global_connect
check_placement -verbose
check_top

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Saved as the ECO's routed database, which the released repair stage takes
# up with this extraction
save_stage
time_extracted [file join $results_dir route.spef]
report_stage
report_scenes

set file [open [file join $reports_dir eco2.changes] w]
puts $file [format "%-16s %d" cells_added [llength $new_cells]]
puts $file [format "%-16s %d" cells_removed $cells_removed]
puts $file [format "%-16s %d" flops_added [llength $new_flops]]
puts $file [format "%-16s %d" nets_rewired [llength $eco_rewires]]
puts $file [format "%-16s %d" loads_moved $loads_moved]
puts $file [format "%-16s %d" nets_rerouted [llength $rerouted]]
close $file
puts "eco2: [llength $rerouted] nets rerouted"
