# ============================================================================
# eco1.tcl  ECO 1 on the released top's routed database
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

# The patch names each new cell with its pins, and each register or macro
# pin that moves to a new net. A source is a new net, the net on a pin of a
# standing cell, a port, or a tie.
source $::env(ECO_PATCH)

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
      if {$inst eq "NULL"} { error "eco1: $inst_name is not in the database" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} { error "eco1: $inst_name/$pin_name has no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco1: no port [lindex $reference 1]" }
      return [$bterm getNet]
    }
    tie {
      set value [lindex $reference 1]
      set tie [expr {$value ? $::tie_high : $::tie_low}]
      set name "eco1_tie$value\_[incr ::tie_count]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie 0]] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [lindex $tie 1]] connect $net
      lappend ::new_cells $inst
      return $net
    }
  }
  error "eco1: unknown source $reference"
}

# Loads move first, so that the new cells can then take the nets that the
# moved loads leave behind as their inputs.
set tie_count 0
set new_cells {}
set loads_moved 0
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin_name reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco1: $inst_name is not in the database" }
  set driver_net [[$inst findITerm $pin_name] getNet]
  if {[llength [$driver_net getBTerms]]} { error "eco1: [$driver_net getName] reaches a port" }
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
  if {$inst eq "NULL"} { error "eco1: $inst_name is not in the database" }
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect [source_net $reference]
  incr loads_moved
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [source_net $reference]
  }
}

global_connect
puts [format "eco1: %d cells added, %d nets rewired, %d registers and macro pins moved, %d loads moved in all" \
  [llength $new_cells] [llength $eco_rewires] [llength $eco_moves] $loads_moved]
set names_before {}
foreach inst [$block getInsts] { lappend names_before [$inst getName] }
set cells_removed [remove_unloaded_cells]
set names_after {}
foreach inst [$block getInsts] { dict set names_after [$inst getName] 1 }
set file [open [file join $reports_dir eco1.removed] w]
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
  error "eco1: [llength $unplaced] new cells have no placed neighbour"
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

set drc_report [file join $reports_dir eco1.drc.rpt]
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

set file [open [file join $reports_dir eco1.changes] w]
puts $file [format "%-16s %d" cells_added [llength $new_cells]]
puts $file [format "%-16s %d" cells_removed $cells_removed]
puts $file [format "%-16s %d" nets_rewired [llength $eco_rewires]]
puts $file [format "%-16s %d" loads_moved $loads_moved]
puts $file [format "%-16s %d" nets_rerouted [llength $rerouted]]
close $file
puts "eco1: [llength $rerouted] nets rerouted"
