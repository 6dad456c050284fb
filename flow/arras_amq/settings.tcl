# ============================================================================
# settings.tcl  Top level floorplan, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Placement grids
# Partitions and macros sit on a grid common to the sites (0.054) and the M5
# tracks (0.048) across, and to the rows (0.27) and M4 tracks (0.048) up, so
# that their pins land on the top's tracks.
set grid_x              0.432
set grid_y              2.160
set core_margin         0.540

# Partition row
# The south channel holds the port buffers between the die's south pins and
# the partitions' stream pins, in rows outside the partitions' halo.
set port_instances      {u_port0 u_port1 u_port2 u_port3}
set port_master         amq_port
set port_channel        9.0
set port_channel_max    10.0
set edge_margin         2.0
set south_channel       4.32

# Macro row
# Bank backs abut, and the halos leave no row between a pair's neighbours.
# The centred row of release 1.0 stands between bands above and below it. The
# spread row puts the bank pairs at the die's ends and the top's logic between
# the inner pairs, with both bands near their least height.
set floorplan_style     [expr {[info exists ::env(TOP_FLOORPLAN)] ? $::env(TOP_FLOORPLAN) : "spread"}]
set bank_master         fakeram_256x128
set hmap_master         fakeram7_256x32
set state_master        fakeregfile_32x46
set macro_halo          2.16
set pin_channel         10.0
set back_gap            0.0
set state_gap           2.16

# Bands
# Each band is sized from the cell area of its own units at the band density,
# and is never lower than the least height, which leaves room to route the
# pins and word interfaces that cross it.
set band_density        0.50
set band_min_height     5.40
set flank_min_width     21.6
set logic_band_units    {g_word_rx* u_ingest_arb*}
set flank_units         {u_update_pipe* u_seal_timers* u_seal_arb* u_payload_store*}
set north_band_units    {u_axi_read* u_doorbell* u_consume* u_top_regs* u_ring_node* u_reg_bridge*}

# Spread row columns and bands, in um
# The pairs stand at the die's ends and the logic between them, because every
# wire between a bank and the logic must then cross only the banks of its own
# side, on M6 over the macros and in the bands.
set spread_west_column  10.8
set spread_east_column  0.0
set spread_pair_gap     0.0
set spread_logic_band   6.48
set spread_north_band   1.86

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Inputs bounded by set_max_delay instead of a port delay
set asynchronous_inputs {core_rst_n port_rst_n0 port_rst_n1 port_rst_n2 port_rst_n3 ring_rst_n}

set pin_layer_across    M5
set pin_layer_along     M4
set pin_depth           0.30
set north_pin_pitch     0.384
set west_pin_pitch      0.96
set north_groups        {db_* axi_* cons_*}
set west_order          {
  ring_rst_n ring_clk ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  scan_clk test_mode scan_en scan_in* scan_out*
  core_rst_n core_clk
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Taps stand in a checkerboard, one every 2 x 20 um in a row and shifted by
# 20 um between rows. Every row piece also ends in a tap on both sides, so
# the short rows in the channels are tapped too.
set tap_distance        20.0
set routing_layers      M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4   offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4   offset 0.513}
set m7_strap            {width 0.544 spacing 0.480 pitch 10.8  offset 2.000}

# M8 straps stay under 1.805 um, the width from which every via to them
# needs two cuts, and keep the 1 um spacing of wide metal.
set m8_strap            {width 1.800 spacing 1.000 pitch 5.6   offset 2.000}

# The M9 straps lie under the bumps, VDD at x = 16 + 40i and VSS at
# x = 36 + 40i, with three straps of the pad's net under each 16 um pad.
# From 2 um up the generator leaves out the middle strap of each three,
# where sign-off's feed points lie.
set bump_pitch          40.0
set bump_x              {VDD 16.0 VSS 36.0}
set m9_width            1.8
set m9_straps_per_bump  3
set m9_strap_step       4.0
set macro_m5_strap      {width 0.12  spacing 0.072 pitch 2.16  offset 0.500}

# Handler map and ring state straps
# Offsets count to the first strap's centre from the macro's lower left
# corner. The M5 straps stay 0.3 um clear of the pin edges.
set small_m5_strap      {width 0.216 spacing 0.072 pitch 1.2   offset 0.450}
set small_m6_strap      {width 0.288 spacing 0.792 pitch 2.16  offset 0.300}
set small_m7_strap      {width 0.544 spacing 1.076 pitch 3.24  offset 0.500}

# Macro grids stop short of the rows' halo, so that the last rail beside a
# macro still meets the core straps.
set grid_halo           1.08

# V6 and V8 cuts at the kit's own spacing; the generator's default arrays are
# closer and break the V6 and V8 spacing rules.
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.55
set place_padding       1
set place_seed          1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers of the first flavour, as for the flops. The tree builder reads each
# partition's own insertion from its timing view and drives its clock pin
# that much earlier than the top's registers.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set tree_skew           20
# Leaf clusters at most this wide, in um. A 25 um cluster of consume
# registers on one BUFx8 reached 106 ps of clock slew at TT (limit 60).
set cluster_diameter    20
# Longest way between two cells of a tree, in um. A net that branches
# carries the wire of every branch, so this stays below the hung chains'
# 80 um stage. The net behind one assembly buffer word's clock gate, with
# ways of 78 and 65 um, gave its far buffer a 61.2 ps edge at SS, over the
# limit of 60.
set tree_buffer_distance 60
set clock_entries       {core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk}

# Repeaters on the scan_clk wires from its pin to the muxes, to the chain
# rules of the hung pins
set scan_clock_port     scan_clk
set scan_repeater       BUFx16f_ASAP7_75t_L
set scan_repeater_step  80.0

# Memory clock pins and the partitions' core_clk pins leave the tree builder
# and hang on the register tree afterwards. Each instance is driven by a
# chain of its own: a buffer beside the tree pin of its tap that lies
# nearest, repeaters along the way, and the last buffer near the pins. A
# memory is clocked the lead ahead of the registers that drive its inputs.
set memory_masters      {fakeram* fakeregfile*}
set memory_clock_lead   40
set memory_lead_window  {20 60}
set port_buffer         BUFx4_ASAP7_75t_L
set hang_radius         300.0
set hang_wire_cost      0.05
set hang_passes         8
set hang_tolerance      5.0

# Chain cells and spacing. A stage drives at most hang_step um of wire into
# the next buffer, hang_last_step um into a memory's 25 fF clock pin, or
# hang_heavy_step um into the two clock pins of a ring-state memory from the
# larger last buffer, which keeps every edge near 45 ps at SS.
set hang_buffer         BUFx16f_ASAP7_75t_L
set hang_heavy_buffer   BUFx24_ASAP7_75t_L
set hang_heavy_load     40.0
set hang_step           80.0
set hang_last_step      30.0
set hang_heavy_step     15.0

# First guess of a chain's delay at SS, in ps, ps a stage and ps per um,
# before the passes measure it
set hang_delay          10.0
set hang_stage_delay    20.0
set hang_delay_per_um   0.30

# The tree stage chooses taps from placement estimates of long clock wires,
# so its estimates follow the kit's extraction rules. The later stages
# estimate from global routes, whose layers are known.
set forecast_stages     {cts}

# Limits reported after the tree, in ps
set skew_limit          100
set interface_skew      30
set insertion_limits    {core_clk 595 port_clk* 350}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        10
set hold_margin         2
set hold_share_limit    10.0
set hold_buffer_percent 30

# The router's hold repair names its buffers hold1, hold2 and so on, which
# the hold-buffer check counts by this prefix.
set hold_prefix         hold

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back for the router's own detours, by layer
set route_adjustments   {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.25 M7 0.25}
set route_threads       4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         8
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en

# Ports that the functional mode holds by case analysis, with their values.
# Their trees are repaired with the case lifted, since the timer passes no
# transition through a constant; the third top run left the scan_en tree at
# 402 ps of slew at SS against 320.
set held_ports          {scan_en 0 test_mode 0}

# Chains keep the flops behind one clock gate together. Pairs that join two
# gated subtrees took about 15,000 hold buffers on the first pass.
set scan_group_by_clock_net 1
