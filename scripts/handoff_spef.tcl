# ============================================================================
# handoff_spef.tcl  Parasitics of a final layout, extracted as sign-off does
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set level [required LEVEL]
set def   [required DEF]
set spef  [required SPEF]

read_views [optional MACRO_LEFS ""]
read_def $def
if {[[ord::get_db_block] getName] ne $level} {
  error "$def holds [[ord::get_db_block] getName], not $level"
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The extraction rules carry no via resistance, so each cut layer takes the
# kit's figure from setRC.tcl, in ohms. A cut that the file leaves out takes
# the figure of the cut below it, and the first cut (V0) none, as in the
# sign-off run's own extraction.
set via_ohms [dict create]
set file [open [file join $kit_dir setRC.tcl]]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set via_ohms $layer [expr {$kilohms * 1000.0}]
  }
}
close $file
if {![dict size $via_ohms]} {
  error "setRC.tcl of the kit gives no via resistance"
}

set ohms 0.0
set figures {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {[dict exists $via_ohms [$layer getName]]} {
    set ohms [dict get $via_ohms [$layer getName]]
  }
  $layer setResistance $ohms
  lappend figures "[$layer getName] [format %.1f $ohms]"
}
say vias "ohms a cut: [join $figures {, }]"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 kit
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $spef
say wrote $spef
