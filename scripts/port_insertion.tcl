# ============================================================================
# port_insertion.tcl  Partition's mean port_clk insertion at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set corner [string tolower [required CORNER]]
set def    [required DEF]
set spef   [required SPEF]
set sdc    [required SDC_FILE]
set out    [required OUTPUT]

if {$corner ni $corners} {
  error "CORNER $corner is none of the corners $corners"
}

# ----------------------------------------------------------------------------
# Partition alone, as its sign-off times it
# ----------------------------------------------------------------------------

# One corner a session, the constraints read between two reads of the
# parasitics, clocks propagated and on-chip variation
set corners [list $corner]
read_views {}
read_corners {}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
say read "$def at $corner with $spef"

# ----------------------------------------------------------------------------
# Mean arrival at the port_clk registers, from the clock pin
# ----------------------------------------------------------------------------

# The pin's own arrival is taken off, so that the figure adds to the arrival
# at the partition's pin in the top.
set head "(port_clk ^) r "
with_output_to_variable text [list report_arrival -digits 3 [get_ports port_clk]]
set at [string first $head $text]
if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
  error "no rising port_clk arrival at the port_clk pin"
}
set pin_arrival [expr {($early + $late) / 2.0}]
set mean [mean_clock_arrival port_clk]
set registers [llength [all_registers -clock port_clk -clock_pins]]
set insertion [format %.1f [expr {$mean - $pin_arrival}]]
say insertion "port_clk $insertion ps at $corner: mean [format %.3f $mean] ps over $registers registers, pin [format %.3f $pin_arrival] ps"

set file [open $out w]
puts $file "[string toupper $corner] $insertion"
close $file
