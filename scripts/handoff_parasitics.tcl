# ============================================================================
# handoff_parasitics.tcl  SPEF of one corner read onto the final netlist
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set level   [required LEVEL]
set corner  [string tolower [required CORNER]]
set netlist [required NETLIST]
set spef    [required SPEF]

foreach path [list $netlist $spef] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {$corner ni $corners} {
  error "CORNER $corner is none of the corners $corners"
}
set corners [list $corner]

# The macros' views of this corner, with the partition's at the top
read_corners [optional MACRO_LIBS ""]
read_verilog $netlist
link_design $level

set design [lindex [exec grep -m1 {^\*DESIGN} $spef] 1]
judge [expr {[string trim $design \"] eq $level}] "$spef describes $design"

read_spef -corner $corner $spef
check_annotation

# Sign-off's own parasitics of this layout, where it has read it, must be the
# same file but for the date of writing.
set reference [optional SIGNOFF_SPEF ""]
if {$reference eq ""} {
  say note "not compared with sign-off's parasitics: sign-off has not read this layout"
} else {
  set ours   [open $spef]
  set theirs [open $reference]
  set line 0
  set differ 0
  while {1} {
    set ours_end   [expr {[gets $ours ours_line] < 0}]
    set theirs_end [expr {[gets $theirs theirs_line] < 0}]
    incr line
    if {$ours_end || $theirs_end} {
      set differ [expr {$ours_end != $theirs_end ? $line : 0}]
      break
    }
    if {$ours_line ne $theirs_line && ![string match {\*DATE *} $ours_line]} {
      set differ $line
      break
    }
  }
  close $ours
  close $theirs
  judge [expr {!$differ}] "equal to sign-off's $reference but for the date[expr {$differ ? ": differs from line $differ" : ""}]"
}

finish "handoff parasitics $level $corner"
