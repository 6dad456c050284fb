# ============================================================================
# vt_share.tcl  SLVT share of the placed standard cells
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# SLVT at most 35% of cells, LVT unrestricted
set slvt_limit_pct [limit SLVT_LIMIT_PCT 35.0]

set level  [required METRIC_LEVEL]
set stages [required LAYOUT_STAGES]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

lassign [latest_layout [required LAYOUT_DIR] $stages] stage def
read_views [optional MACRO_LEFS ""]
read_def $def

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decap stay out of the count, and so do unplaced cells and
# macros. The flavour is the master's suffix after _ASAP7_75t_.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set unplaced 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![counted_cell $master]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

say level $level
say counted "$cells placed standard cells ($physical taps, fill and decap, and $unplaced unplaced cells left out)"
dict for {flavour count} $counts {
  say $flavour [format "%6d  %5.1f%%" $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

judge [expr {![llength $unknown]}] "every counted master has a flavour suffix[expr {[llength $unknown] ? ": not [lsort -unique $unknown]" : ""}]"
judge [expr {$cells > 0}] "placed standard cells found at stage $stage"
if {$cells > 0} {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  judge [expr {$share <= $slvt_limit_pct}] [format "SLVT share %.1f%%, most %.1f%%" $share $slvt_limit_pct]
}

finish vt_share
