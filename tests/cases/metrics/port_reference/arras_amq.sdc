# ============================================================================
# arras_amq.sdc  Port budgets counted from the partition's clock pin
# ============================================================================

create_clock -name port_clk0 -period 5120 [get_ports port_clk0]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The released top's form, which the reference check must refuse
set outside [list -clock port_clk0 -reference_pin [get_pins u_port0/port_clk]]
set_input_delay  {*}$outside -max 2300 [get_ports port0_axis_tvalid]
set_input_delay  {*}$outside -min 0    [get_ports port0_axis_tvalid]
set_output_delay {*}$outside -max 2050 [get_ports port0_credit]
set_output_delay {*}$outside -min 0    [get_ports port0_credit]
