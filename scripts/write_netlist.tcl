# ============================================================================
# write_netlist.tcl  Verilog netlist of a saved layout database
# ============================================================================

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_netlist.tcl: $name is not set; run it from make"
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  error "write_netlist.tcl: $::env(NETLIST_DB) is missing"
}

read_db $::env(NETLIST_DB)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
