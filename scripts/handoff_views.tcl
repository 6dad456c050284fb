# ============================================================================
# handoff_views.tcl  Top level abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common setup.tcl]

set views_dir $::env(VIEWS_DIR)
set spef      $::env(VIEW_SPEF)
set tag       [string toupper $view_corner]
file mkdir $views_dir

# Constraints without the port drivers, which the chip supplies itself.
# A driving cell on a clock port would be counted into every arc of the view.
set sdc_text [read_text $::env(SDC_FILE)]
set kept {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  lappend kept $line
}
if {[llength $kept] == [llength [split $sdc_text \n]]} {
  error "views: $::env(SDC_FILE) holds no set_driving_cell line to leave out"
}
set view_sdc [file join $results_dir ${design}_$tag.view.sdc]
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file
set ::env(SDC_FILE) $view_sdc

# Extracted as sign-off extracts, by the hand-off's own SPEF
load_stage $::env(STAGE_INPUT) 1
read_spef $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -corner $view_corner -library_name ${design}_$tag -cell_name $design \
  [file join $views_dir ${design}_$tag.lib]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written by the slow session alone. Every layer in use is blocked over the
# die, the M8 and M9 power mesh included, so the chip reaches the top only at
# its pins, and the M9 straps are its supply pins.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
}
