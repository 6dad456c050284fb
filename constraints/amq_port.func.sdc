# ============================================================================
# amq_port.func.sdc  Port partition, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name port_clk -period 5120  [get_ports port_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks {port_clk ring_clk}]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Reset bypass and scan multiplexers deselected in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan inputs of flops and test pins of clock gates deselected in functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# port_clk: stream input and credit return
# ----------------------------------------------------------------------------

set port_side     [at_mean_arrival port_clk]
set stream_inputs [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tvalid}]

set_input_delay  {*}$port_side -max 2300 $stream_inputs
set_input_delay  {*}$port_side -min 0    $stream_inputs
set_output_delay {*}$port_side -max 2050 [get_ports axis_credit]
set_output_delay {*}$port_side -min 0    [get_ports axis_credit]

# ----------------------------------------------------------------------------
# core_clk: word interface to the top
# ----------------------------------------------------------------------------

# Budgets of the specification's split at the partition boundary. The
# minimum of -30 ps holds each output for 30 ps after the edge, since the
# top's registers may be clocked up to 30 ps after the partition's.
set core_side    [at_mean_arrival core_clk]
set word_outputs [get_ports {word_valid word_data[*] word_first word_last word_desc[*]}]

set_output_delay {*}$core_side -max 631 $word_outputs
set_output_delay {*}$core_side -min -30 $word_outputs
set_input_delay  {*}$core_side -max 600 [get_ports word_ready]
set_input_delay  {*}$core_side -min 0   [get_ports word_ready]

# ----------------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------------

set ring_side    [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_side -max 5000 $ring_inputs
set_input_delay  {*}$ring_side -min 0    $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous assertion: the release reaches its synchronizer within one
# period of the domain's clock. The core reset is also sampled as data in
# port_clk, whose synchronizer has the longer period.
set_max_delay 1111  -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous assertion. The port reset is released through a port_clk
# synchronizer and through a core_clk one that empties the FIFO's read side,
# so the shorter period bounds it.
set_max_delay 1111  -ignore_clock_latency -from [get_ports port_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports port_rst_n]

# Asynchronous assertion, released through the ring_clk synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With scan_en at 0 no flop takes its scan input, so these ports carry no
# data here and are timed in the shift mode. So that every port has a delay,
# they take that mode's shares of the period (half in, a quarter out) on the
# clock trees where the chains start (port_clk) and end (ring_clk).
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$port_side -max 2560 $scan_inputs
set_input_delay  {*}$port_side -min 0    $scan_inputs
set_output_delay {*}$ring_side -max 2500 $scan_outputs
set_output_delay {*}$ring_side -min 0    $scan_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Each crossing is bounded by the shorter of the two periods. A Gray-coded
# count then moves at most once within the bound, and FIFO words settle
# within one cycle of the reading clock, before their count is synchronized.

# Port FIFO words and committed-message count into the core side
set_max_delay 1111 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

# Port FIFO read pointer back to the credit logic
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# Register ring requests into the core_clk registers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Register read data and acknowledge back to the ring node
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Register ring requests into the port_clk counters
set_max_delay 5120 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk]

# Counter read data and acknowledge back to the ring node
set_max_delay 5120 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks ring_clk]
