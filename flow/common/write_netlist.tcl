# ============================================================================
# write_netlist.tcl  Verilog netlist of a stage database
# ============================================================================

foreach name {STAGE_INPUT NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_netlist.tcl: $name is not set; it is run from make"
  }
}
if {![file exists $::env(STAGE_INPUT)]} {
  error "write_netlist.tcl: $::env(STAGE_INPUT) is missing"
}

read_db $::env(STAGE_INPUT)

# Physical-only cells
# Taps, fillers and end caps carry no logic, so they are left out.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    lappend physical_cells [$master getName]
  }
}
set physical_cells [lsort -unique $physical_cells]
puts "write_netlist: left out [join $physical_cells {, }]"

if {[llength $physical_cells] > 0} {
  write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
} else {
  write_verilog $::env(NETLIST_OUT)
}
