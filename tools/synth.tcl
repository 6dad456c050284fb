# ============================================================================
# synth.tcl  Synthesis of one level to the kit's cells
# ============================================================================

# Words from make
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set; synthesis is run from make"
  }
}
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set boxes      [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set box_libs   [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : ""}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set report_dir [file join $out_dir reports]
file mkdir $report_dir

source [file join flow common libraries.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries at the setup corner
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so macro views come last.
foreach lib [concat $liberty($setup_corner) $box_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names, count and polarity, so that the netlist can be
# compared register by register with the RTL and the scan swap finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The port FIFO is an array of flops by design (32 words of 146 bits), over
# the default limit for arrays built from registers.
set_memory_limit 16384

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages [file join $out_dir synth_stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist [file join $out_dir synth.v]
report_results                > [file join $report_dir synth.results]
report_cell_usage             > [file join $report_dir synth.cells]
report_design_area            > [file join $report_dir synth.area]
report_estimate -path_count 4 > [file join $report_dir synth.estimate]
report_checks -path_count 20  > [file join $report_dir synth.setup]
write_register_record [file join $report_dir synth.registers]
