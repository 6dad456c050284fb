# ============================================================================
# floorplan.tcl  Top level die, partitions, macro row, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(STAGE_INPUT)
link_design $design
read_constraints

# The router's own settings for this level, which the database keeps for every
# later stage
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances of one master, ordered by the first number in their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index 0
    regexp {(\d+)} [$inst getName] -> index
    lappend found [list $index [$inst getName] $inst]
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name in the netlist"
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

# Cell area of the units that match the patterns, estimated from their
# registers, because synthesis flattens the logic between them.
proc unit_area {patterns} {
  set all_area 0.0
  set register_area 0.0
  set unit_register_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {![$master isSequential]} continue
    set register_area [expr {$register_area + $area}]
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set unit_register_area [expr {$unit_register_area + $area}]
        break
      }
    }
  }
  if {$register_area == 0.0} { return 0.0 }
  expr {$unit_register_area * $all_area / $register_area}
}

# ----------------------------------------------------------------------------
# Die from the partition row, the macro row and the bands
# ----------------------------------------------------------------------------

set port_cell   [[ord::get_db] findMaster $port_master]
set port_width  [microns [$port_cell getWidth]]
set port_height [microns [$port_cell getHeight]]
set bank_cell   [[ord::get_db] findMaster $bank_master]
set bank_width  [microns [$bank_cell getWidth]]
set bank_height [microns [$bank_cell getHeight]]
set hmap_cell   [[ord::get_db] findMaster $hmap_master]
set state_cell  [[ord::get_db] findMaster $state_master]

set row_width   [expr {4 * $port_width + 3 * $port_channel}]
set die_width   [snap_up [expr {$row_width + 2 * $edge_margin}] $grid_x]

switch -- $floorplan_style {
  centred {
    set logic_band  [expr {max($band_min_height, [unit_area $logic_band_units] / ($band_density * $row_width))}]
    set north_band  [expr {max($band_min_height, [unit_area $north_band_units] / ($band_density * $row_width))}]
    set flank_width [expr {max($flank_min_width, [unit_area $flank_units] / (2 * $band_density * $bank_height))}]
    set flank_width [snap_up $flank_width $grid_x]
  }
  spread {
    set logic_band  $spread_logic_band
    set north_band  $spread_north_band
  }
  default {
    error "floorplan: TOP_FLOORPLAN is $floorplan_style, neither centred nor spread"
  }
}

set port_y      [snap_up $south_channel $grid_y]
set macro_y     [snap_up [expr {$port_y + $port_height + $macro_halo + $logic_band + $macro_halo}] $grid_y]
set north_y     [expr {$macro_y + $bank_height + $macro_halo}]
set die_height  [snap_up [expr {$north_y + $north_band + $core_margin}] $grid_y]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $kit_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Partitions along the south edge, u_port0 in the west
# ----------------------------------------------------------------------------

set port_x0 [snap_down [expr {($die_width - $row_width) / 2}] $grid_x]
set index 0
foreach name $port_instances {
  set x [snap_down [expr {$port_x0 + $index * ($port_width + $port_channel)}] $grid_x]
  place_macro -macro_name $name -location [list $x $port_y] -orientation R0 -exact
  incr index
}

set channels {}
foreach left [lrange $port_instances 0 end-1] right [lrange $port_instances 1 end] {
  set gap [microns [expr {[[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax]}]]
  if {$gap > $port_channel_max} {
    error "floorplan: channel between $left and $right is $gap um, above $port_channel_max"
  }
  lappend channels [format %.3f $gap]
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# West to east: two bank pairs, the update pipeline's west flank, the handler
# map and the ring-state pair, the east flank, two bank pairs. In each pair the
# even bank is mirrored so that both pin edges face the channel between them.
set banks        [instances_of $bank_master]
set hmap         [lindex [instances_of $hmap_master] 0]
set states       [instances_of $state_master]
set hmap_width   [microns [$hmap_cell getWidth]]
set hmap_height  [microns [$hmap_cell getHeight]]
set state_width  [microns [$state_cell getWidth]]
set state_height [microns [$state_cell getHeight]]
if {[llength $banks] != 8 || [llength $states] != 2} {
  error "floorplan: expected 8 banks and 2 ring-state macros, found [llength $banks] and [llength $states]"
}

set pair_width   [snap_up [expr {2 * $bank_width + $pin_channel}] $grid_x]
set centre_width [snap_up [expr {$hmap_width + $state_gap + $state_width}] $grid_x]

# Left edges of the pairs and of the centre macros
if {$floorplan_style eq "centred"} {
  set macro_width [expr {4 * $pair_width + 2 * $back_gap + 2 * $flank_width + $centre_width}]
  set x [snap_down [expr {($die_width - $macro_width) / 2}] $grid_x]
  set pair_x [list $x [expr {$x + $pair_width + $back_gap}]]
  set centre_x [expr {[lindex $pair_x 1] + $pair_width + $flank_width}]
  set x [expr {$centre_x + $centre_width + $flank_width}]
  lappend pair_x $x [expr {$x + $pair_width + $back_gap}]
} else {
  set pair_gap [snap_up $spread_pair_gap $grid_x]
  set west_x [snap_up [expr {$core_margin + $spread_west_column}] $grid_x]
  set east_x [snap_down [expr {$die_width - $core_margin - $spread_east_column - $pair_width}] $grid_x]
  set pair_x [list $west_x [expr {$west_x + $pair_width + $pair_gap}] \
    [expr {$east_x - $pair_gap - $pair_width}] $east_x]
  set logic_west [expr {[lindex $pair_x 1] + $pair_width}]
  set logic_east [lindex $pair_x 2]
  set centre_x [snap_down [expr {($logic_west + $logic_east - $centre_width) / 2}] $grid_x]
  set flank_width [list [expr {$centre_x - $logic_west}] [expr {$logic_east - $centre_x - $centre_width}]]
  set macro_width [expr {[lindex $pair_x 3] + $pair_width - [lindex $pair_x 0]}]
}
set end_columns [list [expr {[lindex $pair_x 0] - $core_margin}] \
  [expr {$die_width - $core_margin - [lindex $pair_x 3] - $pair_width}]]
if {[tcl::mathfunc::min {*}$end_columns] < 0} {
  error "floorplan: macro row of $macro_width um is wider than the die"
}

proc place_pair {even odd x y} {
  global pair_width bank_width grid_x
  place_macro -macro_name [$even getName] -location [list $x $y] -orientation MY -exact
  set odd_x [snap_down [expr {$x + $pair_width - $bank_width}] $grid_x]
  place_macro -macro_name [$odd getName] -location [list $odd_x $y] -orientation R0 -exact
}

foreach pair {0 1 2 3} {
  place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] [lindex $pair_x $pair] $macro_y
}

# Handler map pins face the west flank and the ring-state pins the east flank.
set x $centre_x
set hmap_y [snap_down [expr {$macro_y + ($bank_height - $hmap_height) / 2}] $grid_y]
place_macro -macro_name [$hmap getName] -location [list $x $hmap_y] -orientation R0 -exact
set state_x [snap_up [expr {$x + $hmap_width + $state_gap}] $grid_x]
set stack_height [expr {2 * $state_height + $state_gap}]
set state_y [snap_down [expr {$macro_y + ($bank_height - $stack_height) / 2}] $grid_y]
foreach state $states {
  place_macro -macro_name [$state getName] -location [list $state_x $state_y] -orientation MY -exact
  set state_y [snap_up [expr {$state_y + $state_height + $state_gap}] $grid_y]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pin channels
# In the spread floorplan the global placer keeps out of the pin channels, so
# that they hold the banks' own wires and the buffers that repair puts there.
# Logic placed there filled the channel mouths, where 1,064 bank wires already
# turn onto M6.
if {$floorplan_style eq "spread"} {
  foreach pair {0 1 2 3} {
    set even [[lindex $banks [expr {2 * $pair}]] getBBox]
    set odd  [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$even xMax] [$even yMin] [$odd xMin] [$odd yMax]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port streams, credits, clocks and resets go under their partition, each at
# the x of the partition pin that it feeds, so that the wires run straight up.
set index 0
foreach name $port_instances {
  set inst [$block findInst $name]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set stem ""
    regexp "^port${index}_(axis_.*)\$" $port -> stem
    if {$port eq "port${index}_credit"} { set stem axis_credit }
    if {$port eq "port_clk${index}"} { set stem port_clk }
    if {$port eq "port_rst_n${index}"} { set stem port_rst_n }
    if {$stem eq ""} continue
    set iterm [$inst findITerm $stem]
    if {$iterm eq "NULL"} {
      error "floorplan: $name has no pin $stem for the port $port"
    }
    set x [microns [[$iterm getBBox] xCenter]]

    # The partition takes its reset on the west edge, so the pin goes under
    # that edge.
    if {$stem eq "port_rst_n"} {
      set x [microns [[$inst getBBox] xMin]]
    }
    place_pin -pin_name $port -layer $pin_layer_across -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  }
  incr index
}

# North edge, centred over the macro row: doorbell, AXI4, consume
set north_ports {}
foreach group $north_groups {
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {[string match $group $port]} { lappend north_ports $port }
  }
}
set span [expr {([llength $north_ports] - 1) * $north_pin_pitch}]
set x [snap_down [expr {($die_width - $span) / 2}] $grid_x]
foreach port $north_ports {
  place_pin -pin_name $port -layer $pin_layer_across -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}

# West edge, above the partition row
set west_ports {}
foreach pattern $west_order {
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {[string match $pattern $port] && $port ni $west_ports} { lappend west_ports $port }
  }
}
set y [snap_up [expr {$port_y + $port_height + $macro_halo}] $west_pin_pitch]
foreach port $west_ports {
  place_pin -pin_name $port -layer $pin_layer_along -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $clock_layers
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every row piece must hold a tap, those in the channels narrower than 14 um
# included, or its cells lie beyond the kit's 30 um.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} { lappend bare [$row getName] }
}
if {[llength $bare]} {
  error "floorplan: [llength $bare] row pieces have no tap, such as [lrange $bare 0 4]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-22s %.3f x %.3f" die_um $die_width $die_height]
lappend lines [format "%-22s %.3f x %.3f" partition_um $port_width $port_height]
lappend lines [format "%-22s %s" channels_um $channels]
lappend lines [format "%-22s %s" floorplan $floorplan_style]
lappend lines [format "%-22s %d" row_pieces [llength [$block getRows]]]
lappend lines [format "%-22s %.2f" logic_band_um $logic_band]
lappend lines [format "%-22s %s" flank_um [lmap width $flank_width { format %.2f $width }]]
lappend lines [format "%-22s %.2f" north_band_um $north_band]
lappend lines [format "%-22s %.3f" macro_row_y_um $macro_y]
lappend lines [format "%-22s %.3f" macro_row_width_um $macro_width]
lappend lines [format "%-22s %s" pair_x_um [lmap x $pair_x { format %.3f $x }]]
lappend lines [format "%-22s %.3f" centre_x_um $centre_x]
lappend lines [format "%-22s %.3f %.3f" end_columns_um {*}$end_columns]
set summary [join $lines \n]
puts $summary
set file [open [file join $reports_dir floorplan.dimensions] w]
puts $file $summary
close $file

save_stage
