# ============================================================================
# hung_pins.tcl  Hung clock pins: tree-stage estimate against routed arrival
# ============================================================================

source flow/common/setup.tcl
source flow/arras_amq/settings.tcl
source flow/arras_amq/clock_report.tcl

set corner    $view_corner
set layout    $::env(LAYOUT)
set spef      $::env(SPEF)
set estimates $::env(ESTIMATES)
set output    $::env(OUTPUT)

foreach path [list $layout $spef $estimates] {
  if {![file exists $path]} {
    error "hung_pins: $path is missing"
  }
}

set_mode func
load_stage $layout 1 $spef

# Tree stage's figures at SS, by instance
set tree [dict create]
set file [open $estimates]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+target\s+(\S+)\s+estimate\s+(\S+)\s+(\d+) stages over\s+(\S+) um} $line -> name pin target estimate stages length]} {
    dict set tree [string map {\\ {}} $name] [list $target $estimate $stages $length]
  } elseif {[string trim $line] ne ""} {
    error "hung_pins: unread line in $estimates: $line"
  }
}
close $file

# ----------------------------------------------------------------------------
# Routed arrival at each hung pin
# ----------------------------------------------------------------------------

set scene ""
foreach candidate [sta::scenes] {
  if {[$candidate name] eq $corner} { set scene $candidate }
}
if {$scene eq ""} {
  error "hung_pins: no scene for corner $corner"
}

set lines {}
lappend lines [format "%-52s %6s %6s %9s %9s %9s %7s %7s" instance stages um target estimate routed diff slew]
set count 0
foreach inst [concat [memory_instances] [partition_instances]] {
  set name [string map {\\ {}} [$inst getName]]
  set iterms [expr {[[$inst getMaster] getName] eq $port_master ? [list [$inst findITerm core_clk]] : [clock_iterms $inst]}]
  set pin [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
  set routed [clock_arrival $pin $corner core_clk]
  if {$routed eq ""} {
    error "hung_pins: core_clk does not reach [get_full_name $pin] at $corner"
  }
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3])}]
  }
  if {![dict exists $tree $name]} {
    error "hung_pins: $estimates has no line for $name"
  }
  lassign [dict get $tree $name] target estimate stages length
  if {$corner eq "ss"} {
    set diff [format %7.1f [expr {$routed - $estimate}]]
  } else {
    set target  -
    set estimate -
    set diff    -
  }
  lappend lines [format "%-52s %6s %6s %9s %9s %9.1f %7s %7.1f" $name $stages $length $target $estimate $routed $diff $slew]
  incr count
}
if {$count != [dict size $tree]} {
  error "hung_pins: $count hung instances in the layout, [dict size $tree] in $estimates"
}

set file [open $output w]
puts $file "# corner $corner, routed arrivals from $spef"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
