# ============================================================================
# arras_amq.sdc  Clock of the flat timing check's test case
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
