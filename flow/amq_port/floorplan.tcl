# ============================================================================
# floorplan.tcl  Port partition die, pins, rows and taps
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(STAGE_INPUT)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die from the synthesized cell area
# ----------------------------------------------------------------------------

# Flops count at the area of the scan twins that replace them right after
# the floorplan, so that the starting utilization holds for the scan netlist.
source [file join $flow_common scan_swap.tcl]

set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "floorplan: the kit has no scan twin $twin_name"
    }
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$cell_area <= 0} {
  error "floorplan: the netlist has no cells"
}

# The core holds the cells at the starting utilization, and the die adds
# the margin. Of the two die heights on the grid next to the ideal one, the
# one whose die comes nearer to 1.6:1 is taken.
set core_area [expr {$cell_area / $core_utilization}]
set ideal     [expr {(sqrt($core_area / $die_aspect) + 2 * $core_margin) / $grid_y}]
set best      ""
foreach steps [list [expr {floor($ideal)}] [expr {ceil($ideal)}]] {
  set height [expr {$steps * $grid_y}]
  set width  [expr {round(($core_area / ($height - 2 * $core_margin) + 2 * $core_margin) / $grid_x) * $grid_x}]
  set miss   [expr {abs($width / $height - $die_aspect)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $width $height]
  }
}
lassign $best -> die_width die_height

# The outline is frozen once the RTL is: a later netlist keeps that die as
# long as its starting utilization stays within the bound, so that the top's
# partition row and its channels do not move with a small RTL change.
if {[llength $frozen_die]} {
  lassign $frozen_die die_width die_height
  set frozen_utilization [expr {$cell_area / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]
  if {$frozen_utilization > $frozen_limit} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core, over %.1f%%; derive the outline again" \
      [expr {100 * $frozen_utilization}] [expr {100 * $frozen_limit}]]
  }
}
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $kit_dir openRoad make_tracks.tcl]

puts [format "floorplan: cells %.1f um2 with scan flops (%.1f for the swap), die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $scan_growth $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port names of the patterns, each bus in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $found]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Track nearest to a position, in microns
proc nearest_track {layer_name axis position} {
  set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines  [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex $lines 0]
  set step   [expr {[lindex $lines 1] - $origin}]
  set index  [expr {round(($position * $dbu - $origin) / double($step))}]
  expr {($origin + $index * $step) / double($dbu)}
}

# Pins spread evenly along one edge over the span of the core, in list order
proc place_edge {edge names} {
  global pin_layer_across pin_layer_along pin_width pin_depth
  global die_width die_height core_margin core_width core_height
  set count [llength $names]
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set along [expr {$core_margin + ($i + 0.5) * ($edge in {south north} ? $core_width : $core_height) / $count}]
    switch $edge {
      south {
        set x [nearest_track $pin_layer_across x $along]
        place_pin -pin_name $name -layer $pin_layer_across -location [list $x [expr {$pin_depth / 2}]] \
          -pin_size [list $pin_width $pin_depth]
      }
      north {
        set x [nearest_track $pin_layer_across x $along]
        place_pin -pin_name $name -layer $pin_layer_across -location [list $x [expr {$die_height - $pin_depth / 2}]] \
          -pin_size [list $pin_width $pin_depth]
      }
      west {
        set y [nearest_track $pin_layer_along y $along]
        place_pin -pin_name $name -layer $pin_layer_along -location [list [expr {$pin_depth / 2}] $y] \
          -pin_size [list $pin_depth $pin_width]
        dict set placed $name $y
      }
    }
  }
  return $placed
}

# Clock in the middle of its edge's list
proc with_centre_clock {names clock} {
  set middle [expr {[llength $names] / 2}]
  linsert $names $middle $clock
}

place_edge south [with_centre_clock [ordered_ports $south_order] $south_clock]
place_edge north [with_centre_clock [ordered_ports $north_order] $north_clock]
set west_heights [place_edge west [ordered_ports $west_order]]

# Ring outputs straight across from the ring inputs, so that the ring passes
# to the next partition along one track
foreach name [ordered_ports $east_order] {
  set partner [string map {ring_out ring_in} $name]
  if {![dict exists $west_heights $partner]} {
    error "floorplan: $name has no partner $partner on the west edge"
  }
  place_pin -pin_name $name -layer $pin_layer_along \
    -location [list [expr {$die_width - $pin_depth / 2}] [dict get $west_heights $partner]] \
    -pin_size [list $pin_depth $pin_width]
}

# Every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage
report_stage
