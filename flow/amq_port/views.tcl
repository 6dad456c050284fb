# ============================================================================
# views.tcl  Port partition abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set tag       [string toupper $view_corner]
file mkdir $views_dir

# Constraints without the port drivers, which the top supplies itself.
# A driving cell on the clock port would be counted into every arc.
set sdc_text [read_text $::env(SDC_FILE)]
set kept {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  lappend kept $line
}
set view_sdc [file join $views_dir amq_port_$tag.sdc]
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file
if {[llength $kept] == [llength [split $sdc_text \n]]} {
  error "views: $::env(SDC_FILE) holds no set_driving_cell line to leave out"
}
set ::env(SDC_FILE) $view_sdc

load_stage $::env(STAGE_INPUT) 1 [file rootname $::env(STAGE_INPUT)].spef
time_extracted [file join $views_dir amq_port_$tag.spef]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -corner $view_corner -library_name amq_port_$tag -cell_name amq_port \
  [file join $views_dir amq_port_$tag.lib]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written by the slow session alone. Every layer of the partition is
# blocked over the die, so the top crosses it on M7 only, and the M6 straps
# stay its supply pins.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir amq_port.lef]
}
