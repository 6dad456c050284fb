# ============================================================================
# cut_resistance.tcl  Via resistances for extraction from the kit's RC file
# ============================================================================

# The kit gives via resistances only through set_layer_rc -via, which reaches
# the estimate but not extract_parasitics, so the database's cut layers keep
# no resistance. Sign-off sets each cut layer to the kit's value before it
# extracts, so every extraction of the flow does the same. The file gives
# kOhm, the Liberty unit, and the database takes ohms.
proc set_cut_resistances {rc_file} {
  set tech  [ord::get_db_tech]
  set count 0
  set file  [open $rc_file]
  set text  [read $file]
  close $file
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "set_cut_resistances: $rc_file names $name, which the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "set_cut_resistances: $rc_file gives no via resistance"
  }
  return $count
}
