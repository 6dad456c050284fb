# ============================================================================
# arras_amq.shift.sdc  Top level timing in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_clk reaches every flop, of the top and of the partitions, through the
# clock muxes at the clock entries.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Edges at every pin of the clock trees, at every corner. The tree is built
# to meet it at SS.
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode: every clock mux selects scan_clk and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Shift: the functional clocks are held low. The clock muxes deselect them,
# but their mapping keeps a consensus term that would otherwise time each as
# a gate on scan_clk.
set_case_analysis 0 [get_ports {core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk}]

# Shift: the tester holds every reset inactive, so no reset edge is timed.
# With scan_clk late at the south edge, the removal checks at the partitions'
# port reset synchronizers would otherwise compare a held pin against the
# top's early registers.
set_case_analysis 1 [get_ports {core_rst_n port_rst_n0 port_rst_n1 port_rst_n2 port_rst_n3 ring_rst_n}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Chains and held ports, scan_clk
# ----------------------------------------------------------------------------

# The chains take half of the period on each side of the pins. The functional
# ports and the resets are held by the tester during shift and take the same
# budget.
set held_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk}} {
    lappend held_inputs $port
  }
}

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 5000 $held_inputs
set_input_delay  {*}$outside -min 0    $held_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Each chain ends on a lockup latch that opens on the falling edge, so
# scan_out moves half a period late and the tester samples it 2500 ps early.
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The mean arrival over both levels lies up to 110 ps (SS) before the top's
# own, since the partitions' port_clk trees are short and hold most of the
# flops. Where the partitions are read as their views, at_mean_arrival sees
# only the top's registers, so scan_in's hold counts that much earlier. A
# netlist of both levels gives the mean over both and takes no offset.
set partition_cells [get_cells -quiet u_port0/*]
if {![llength $partition_cells]} {
  set_input_delay {*}$outside -min -110 [get_ports {scan_in[*]}]
}

# ----------------------------------------------------------------------------
# Functional data inputs of the scan flops
# ----------------------------------------------------------------------------

# While scan_en is 1 every scan flop takes SI, so the value at D is never
# captured. The kit's scan flops time D without that condition, which would
# turn every crossing between the functional trees into a shift-mode hold
# path. The scan shift simulation shifts patterns through every chain of the
# final netlists with the functional logic running and fails if a flop takes
# D. The query finds the partitions' flops too when their netlists are read,
# and nothing in the synthesized netlist, whose flops are not swapped yet.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Shift: D of every scan flop is not captured while scan_en is 1
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
