# ============================================================================
# arras_amq_eco2.func.sdc  ECO 2 top level timing in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  1111
set port_period  5120
set ring_period  10000

create_clock -name core_clk  -period $core_period [get_ports core_clk]
create_clock -name port_clk0 -period $port_period [get_ports port_clk0]
create_clock -name port_clk1 -period $port_period [get_ports port_clk1]
create_clock -name port_clk2 -period $port_period [get_ports port_clk2]
create_clock -name port_clk3 -period $port_period [get_ports port_clk3]
create_clock -name ring_clk  -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks {port_clk0 port_clk1 port_clk2 port_clk3 ring_clk}]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Edges at every pin of the clock trees, at every corner. The tree is built
# to meet it at SS.
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes at the clock entries pass the functional
# clocks, and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their D input and clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_clk is held low. The clock muxes deselect it, but
# their mapping keeps a consensus term that would otherwise time it as a gate
# on every functional clock. It is set ahead of the port budgets, which read
# the clock arrivals through those muxes.
set_case_analysis 0 [get_ports scan_clk]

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
# Port streams and credits, port_clk0 to port_clk3
# ----------------------------------------------------------------------------

# Mean port_clk insertion of the partition in this top, from its clock pin
# to its registers, in ps, by the corner of its timing view. It follows the
# slew that the top's tree gives the pin.
# begin generated: partition insertion (make port-insertion)
# Measured on build/arras_amq_eco1/final.def with both levels' extraction
set partition_insertion {SS 169.2 TT 125.3 FF 101.0}
# end generated: partition insertion

# The budgets count from the mean arrival at the partition's port_clk
# registers. A netlist of both levels shows them to at_mean_arrival. Where
# the partition is its timing view, a virtual clock stands for them, whose
# source latency is the arrival at the partition's clock pin plus the
# insertion above. A session of several corners (the flow's) takes the
# least sum, the fast corner's, at every corner, since the credits' hold binds
# there. Taking the greatest sum as late latency showed the flow's repair
# false hold misses of 14 ps on the credits at the fast corner, which it met
# with thousands of buffers. The slow corner is then read about 100 ps early,
# on port paths with more than 2 ns to spare, and sign-off reads each corner
# alone.
set view_corners {}
foreach library [get_libs -quiet amq_port_*] {
  lappend view_corners [string range [get_name $library] end-1 end]
}

# Arrival of a clock's rising edge at a pin in each scene, midway between
# early and late; 0 while the clock is ideal, as the registers then see it
proc partition_pin_arrivals {pin clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![[lindex [get_clocks $clock] 0] is_propagated]} {
    return 0.0
  }
  set head "($clock ^) r "
  set arrivals {}
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $arrivals]} {
    error "$clock reaches no scene's $pin"
  }
  return $arrivals
}

foreach port {0 1 2 3} {
  set clock port_clk$port

  # Every register of the port clock lies in its partition
  set stray {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {$name ne "u_port$port" && ![string match u_port$port/* $name]} {
      lappend stray $name
    }
  }
  if {[llength $stray]} {
    error "$clock clocks [llength $stray] registers outside u_port$port, such as [lindex $stray 0]"
  }

  if {[llength [get_cells -quiet u_port$port/*]]} {
    set outside [at_mean_arrival $clock]
  } else {
    if {![llength $view_corners]} {
      error "no timing view of amq_port is loaded, so u_port$port has no insertion"
    }
    set insertion [lsort -real [lmap corner $view_corners {dict get $partition_insertion $corner}]]
    set arrival [lsort -real [partition_pin_arrivals [get_pins u_port$port/port_clk] $clock]]
    set registers ${clock}_registers
    create_clock -name $registers -period $port_period
    set_clock_latency -source [expr {[lindex $arrival 0] + [lindex $insertion 0]}] [get_clocks $registers]
    set_clock_uncertainty -setup 120 [get_clocks $registers]
    set_clock_uncertainty -hold  10  [get_clocks $registers]
    set outside [list -clock $registers]
  }

  set_input_delay  {*}$outside -max 2300 [get_ports port${port}_axis_*]
  set_input_delay  {*}$outside -min 0    [get_ports port${port}_axis_*]
  set_output_delay {*}$outside -max 2050 [get_ports port${port}_credit]
  set_output_delay {*}$outside -min 0    [get_ports port${port}_credit]
}

# ----------------------------------------------------------------------------
# Doorbell, AXI4 read and consume, core_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set_output_delay {*}$outside -max 610 [get_ports {db_valid db_data*}]
set_output_delay {*}$outside -min 0   [get_ports {db_valid db_data*}]
set_input_delay  {*}$outside -max 610 [get_ports db_ready]
set_input_delay  {*}$outside -min 0   [get_ports db_ready]

set axi_inputs  [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set_input_delay  {*}$outside -max 450 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 555 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

set_input_delay  {*}$outside -max 450 [get_ports {cons_valid cons_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {cons_valid cons_data*}]
set_output_delay {*}$outside -max 555 [get_ports cons_ready]
set_output_delay {*}$outside -min 0   [get_ports cons_ready]

# ----------------------------------------------------------------------------
# Register ring, ring_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds scan_in in this mode. It takes a delay on core_clk only so
# that every input has one.
set_input_delay -clock core_clk 0 [get_ports {scan_in[*]}]

# scan_in reaches only scan inputs, which no flop selects in this mode, and
# the chains are timed in the shift mode. Before stitching it runs straight to
# u_port0, so it is bounded by the core period as a crossing, without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on an input that only shift mode uses
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out takes the shift mode's quarter of the period on the ring_clk tree,
# where the chains end, so that every output has a delay.
set_output_delay {*}[at_mean_arrival ring_clk] -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0    [get_ports {scan_out[*]}]
# scan_out follows the last element of each chain, which nothing samples in this mode
set_false_path -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously and released through a synchronizer of
# their own domain. Each is bounded by the period of the fastest domain that it
# reaches, measured without clock latency, and has no hold check.
foreach {reset limit} [list core_rst_n $core_period port_rst_n0 $core_period port_rst_n1 $core_period \
                           port_rst_n2 $core_period port_rst_n3 $core_period ring_rst_n $ring_period] {
  # Asynchronous reset input: bounded, no cycle relation to any clock
  set_max_delay $limit -ignore_clock_latency -from [get_ports $reset]
  # Asynchronous reset input: no hold relation to any clock
  set_false_path -hold -from [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# All functional clocks are asynchronous to each other. Every crossing is
# bounded by the shorter of its two periods, measured without clock latency,
# and has no hold check.

# Register ring requests into the top's core_clk registers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Register read data and acknowledge back to the ring node, and the top's
# scan chains from the core_clk tree into the ring_clk tree
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Each chain leaves the top and every partition from a ring_clk lockup latch
# and enters the next partition at a port_clk flop. These hops carry data in
# shift mode only.
foreach port {0 1 2 3} {
  # Scan hop into partition $port: bounded by the port period
  set_max_delay $port_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk$port]
  # No hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk$port]
}
