# ============================================================================
# scan_swap.tcl  Top level flop swap to scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)

# Scan swap
# The swap runs before placement, so that the placer sees the scan flops'
# sizes. scan_swap.tcl provides the proc scan_swap, which uses the scan
# settings of settings.tcl.
set scan_script [file join $flow_common scan_swap.tcl]
if {![file exists $scan_script]} {
  error "scan_swap: $scan_script is not written yet, and the flow must not go on without scan flops"
}
source $scan_script
scan_swap

global_connect
save_stage
report_stage
