# ============================================================================
# scan_stitch.tcl  Top level scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(STAGE_INPUT)

# Scan stitch
# Chain i runs through the top's own flops of segment i, ordered by their
# places after global placement, and then through segment i of u_port0 to
# u_port3.
# scan_stitch.tcl provides the proc scan_stitch, which uses the scan settings
# of settings.tcl.
set scan_script [file join $flow_common scan_stitch.tcl]
if {![file exists $scan_script]} {
  error "scan_stitch: $scan_script is not written yet, and the flow must not go on without scan chains"
}
source $scan_script
scan_stitch

global_connect
save_stage
report_stage
