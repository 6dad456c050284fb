# ============================================================================
# amq_port.shift.sdc  Port partition, scan shift mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top's clock muxes pass scan_clk to all three clock pins in test mode,
# so one clock is created on the three ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk port_clk ring_clk}]

set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Resets bypass their synchronizers in test mode
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input and every clock gate is held open in shift.
# A plain OpenSTA session then passes no clock edge through the gates and
# leaves the registers behind them untimed. The router and sign-off time them.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: chains and held ports
# ----------------------------------------------------------------------------

# The chain runs on through the neighbouring segment at the top, so each
# level takes half of the period. Each chain leaves through a lockup latch
# that opens on the falling edge, so scan_out moves half a period late and
# the outside keeps a quarter of the period. Functional ports are held by
# the tester during shift and take half of the period.
set scan_side    [at_mean_arrival scan_clk]
set data_inputs  [all_inputs -no_clocks]
set scan_outputs [get_ports {scan_out[*]}]
set data_outputs [lmap port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} continue
  set port
}]

set_input_delay  {*}$scan_side -max 5000 $data_inputs
set_input_delay  {*}$scan_side -min 0    $data_inputs
set_output_delay {*}$scan_side -max 2500 $scan_outputs
set_output_delay {*}$scan_side -min 0    $scan_outputs
set_output_delay {*}$scan_side -max 5000 $data_outputs
set_output_delay {*}$scan_side -min 0    $data_outputs
