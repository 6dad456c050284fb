# ============================================================================
# place.tcl  Port partition repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs

# The scan outputs leave from lockup latches, which are kept as stitched,
# so buffer_ports passes them by. Each gets its buffer here, with the
# latch's dont_touch lifted for the insertion alone.
foreach port [get_ports {scan_out[*]}] {
  set name   [get_name $port]
  set net    [[[ord::get_db_block] findBTerm $name] getNet]
  set driver [[lindex [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else continue
  }] 0] getInst]
  regsub -all {[^A-Za-z0-9]+} $name _ label
  $driver setDoNotTouch 0
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${label}_buffer -net_name ${label}_net
  $driver setDoNotTouch 1
}
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage 1
save_stage
report_stage
