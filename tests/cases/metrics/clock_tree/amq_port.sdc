# ============================================================================
# amq_port.sdc  Clocks of the clock tree check's test case
# ============================================================================

create_clock -name port_clk -period 5120 [get_ports port_clk]
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A limit that every clock buffer misses, so the slew check must fail
set_max_transition -clock_path 5 [get_clocks port_clk]
