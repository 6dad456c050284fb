# ============================================================================
# channels.tcl  Top channel widths and partition starting utilization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Top channels at most 10 um
set channel_limit_um [limit CHANNEL_LIMIT_UM 10.0]

# Partition starting utilization 62%. The die steps by whole rows and sites,
# so the floorplan lands within a point of it.
set utilization_pct  62.0
set tolerance_pct    [limit UTILIZATION_TOLERANCE_PCT 1.0]

set partition   [required PARTITION]
set start_stage [required START_STAGE]

# ----------------------------------------------------------------------------
# Partition at the start of its layout
# ----------------------------------------------------------------------------

# The stage after the scan swap holds the netlist that the floorplan was
# sized for, scan flops included.
set start_def [file join [required PARTITION_DIR] $start_stage.def]
if {![file exists $start_def]} {
  error "$start_def is missing"
}
say read "$start_def (stage $start_stage)"
read_views [required MACRO_LEFS]
read_def $start_def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[counted_cell $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area $master]}]
  }
}
if {$core_area <= 0 || $cell_area <= 0} {
  error "$start_def has no core or no standard cells"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
say partition [format "core %.3f x %.3f um, %.1f um2 of cells, %.1f um2 of taps" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $tap_area]
judge [expr {abs($utilization - $utilization_pct) <= $tolerance_pct}] \
  [format "starting utilization %.1f%% without taps (%.1f%% with them), %.0f%% +/- %.2f" \
    $utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}] $utilization_pct $tolerance_pct]

# ----------------------------------------------------------------------------
# Channels between the partitions at the top
# ----------------------------------------------------------------------------

# The top is measured with the abstract that it was built with, which must
# have the partition's own outline, or the channels are not those of silicon.
set abstract [[ord::get_db] findMaster $partition]
if {$abstract eq "NULL"} {
  error "no LEF view of $partition among the macro LEFs"
}
set abstract_size [list [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}]]
judge [expr {abs([lindex $abstract_size 0] - [lindex $die_size 0]) < 0.001 && abs([lindex $abstract_size 1] - [lindex $die_size 1]) < 0.001}] \
  [format "abstract of %s %.3f x %.3f um, its layout's die %.3f x %.3f um" $partition {*}$abstract_size {*}$die_size]

# The views stay loaded, and the partition's layout makes way for the top's.
odb::dbChip_destroy [[ord::get_db] getChip]
lassign [latest_layout [required LAYOUT_DIR] [required LAYOUT_STAGES]] stage def
read_def $def
set block [ord::get_db_block]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  if {![$inst isPlaced]} {
    judge 0 "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set boxes [lsort -real -index 1 $boxes]
say partitions [join [lmap box $boxes {format "%s at x %.3f" [lindex $box 0] [lindex $box 1]}] {, }]

judge [expr {[llength $boxes] >= 2}] "[llength $boxes] instances of $partition placed at the top"
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] west_name - west_bottom west_right west_top
  lassign [lindex $boxes $i] east_name east_left east_bottom - east_top
  set width [expr {$east_left - $west_right}]
  set overlap [expr {min($west_top, $east_top) - max($west_bottom, $east_bottom)}]
  judge [expr {$overlap > 0}] [format "%s and %s share a row (%.3f um side by side)" $west_name $east_name $overlap]
  judge [expr {$width >= 0 && $width <= $channel_limit_um}] \
    [format "channel %s to %s %.3f um, most %.1f um" $west_name $east_name $width $channel_limit_um]
}

finish channels
