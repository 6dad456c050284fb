# ============================================================================
# export_level.tcl  Netlist and parasitics of a level's latest layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set level  [required METRIC_LEVEL]
set out    [required EXPORT_DIR]
set stages [required LAYOUT_STAGES]
file mkdir $out

lassign [latest_layout [required LAYOUT_DIR] $stages] stage def
set tree [expr {[after_tree $stage $stages [required TREE_STAGE]] ? "yes" : "no"}]

# ----------------------------------------------------------------------------
# Netlist from the DEF
# ----------------------------------------------------------------------------

read_views [optional MACRO_LEFS ""]
read_corners [optional MACRO_LIBS ""]
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$def holds [$block getName], not $level"
}

# A net named like an instance, as an inserted buffer and its output net can
# be, makes that instance's pins read as inner nodes of the net in SPEF, so
# the net is renamed first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
say renamed "$renamed nets that shared an instance's name"

# Taps, fill and decap have no timing view, so they stay out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![counted_cell $master]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $out $level.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed layout is extracted with the kit's rules. Before routing the
# wires are estimated from placement, with the clock on M5 as the flow has it.
set routed 0
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}

if {$routed} {
  # The kit's RC file sets the cut layers' resistances, which the extraction
  # reads from the database; without it the extractor takes its own, 60%
  # higher on V1, where sign-off takes the kit's.
  source [file join $kit_dir setRC.tcl]
  define_process_corner -ext_model_index 0 kit
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  set spef [file join $out $level.extracted.spef]
  write_spef $spef
  foreach corner $corners {
    file copy -force $spef [file join $out $level.$corner.spef]
  }
  set kind "extracted ($routed routed nets, $open with pins and no wire)"
} else {
  source [file join $kit_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  # One SPEF a corner, named with _CORNER before the extension
  estimate_parasitics -placement -spef_file [file join $out $level.estimated.spef]
  foreach corner $corners {
    file rename -force [file join $out $level.estimated_$corner.spef] [file join $out $level.$corner.spef]
  }
  set kind "estimated from placement (no routed net)"
}

# ----------------------------------------------------------------------------
# Record of the export
# ----------------------------------------------------------------------------

set record [open [file join $out $level.export] w]
puts $record "level       $level"
puts $record "stage       $stage"
puts $record "def         $def"
puts $record "parasitics  $kind"
puts $record "tree        $tree"
close $record
say parasitics $kind
say wrote "$out/$level.v and $level.{[join $corners ,]}.spef"
