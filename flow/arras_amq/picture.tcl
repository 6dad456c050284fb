# ============================================================================
# picture.tcl  Top level macro and cell placement picture
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common libraries.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh covers the whole die, so it is left out of the picture to
# show the macros, partitions and cells under it.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

save_image -resolution 0.1 $::env(IMAGE_FILE)
