# ============================================================================
# settings.tcl  Port partition floorplan, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization    0.62
set die_aspect          1.6
set core_margin         1.08

# Outline at RTL freeze, which the two values above gave the frozen netlist
# (die area 5,240.4 um2, the specification's goal being 5,280 at most)
set frozen_die          {89.856 58.320}
set frozen_limit        0.64

# Die sizes are multiples of the common grid of sites (0.054) and M5 tracks
# (0.048) across, and of rows (0.27) and M4 tracks (0.048) up, so that the
# top can place the partition with its pins on the top's tracks.
set grid_x              0.432
set grid_y              2.160

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_across    M5
set pin_layer_along     M4
set pin_width           0.024
set pin_depth           0.300

# South, west to east, with port_clk at the centre
set south_order         {axis_tdata* axis_tkeep* axis_tlast axis_tvalid axis_credit}
set south_clock         port_clk

# North, west to east, with core_clk at the centre
set north_order         {word_valid word_ready word_first word_last word_desc* word_data*}
set north_clock         core_clk

# West, south to north; the ring's two ends share their heights on both edges
set west_order          {
  port_rst_n core_rst_n ring_rst_n ring_clk ring_in_valid ring_in_data*
  test_mode scan_en scan_in* scan_out*
}
set east_order          {ring_out_valid ring_out_data*}

# Inputs bounded by set_max_delay instead of a port delay
set asynchronous_inputs {core_rst_n port_rst_n ring_rst_n}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Taps stand in a checkerboard, one every 2 x 20 um in a row and shifted by
# 20 um between rows, so no cell is over 20 um from a tap on either well;
# the kit allows 30.
set tap_distance        20.0
set signal_layers       M2-M6
set clock_layers        M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {width 0.120 spacing 0.072 pitch 5.40 offset 1.350}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.40 offset 1.350}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.70
set place_seed          1
set port_buffer         BUFx3_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers of the first flavour, as for the flops. The skew bound holds the
# tree builder below the 80 ps limit with room for routing, since without a
# bound it spends skew on data paths.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set tree_skew           20
set skew_limit          80
set insertion_limits    {port_clk 350}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        10
set hold_margin         5
set hold_share_limit    8.0

# Hold repair stops by default once its buffers reach a fifth of the cell
# count. The cap is raised so that a repair that needs more still ends with
# every endpoint met, and the share against its limit is judged apart.
set hold_buffer_percent 40

# The router's hold repair names its buffers hold1, hold2 and so on, which
# the hold-buffer check counts by this prefix.
set hold_prefix         hold

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing takes a quarter of each layer's tracks off for the detailed
# router, as the kit's own flow does. The thread count and the seed are
# pinned so that routes repeat.
set route_adjustment    0.25
set route_threads       4
set route_seed          1

# Fill follows each neighbour's threshold implant, so every flavour is given
set route_fill_cells    {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         8
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en

# Ports that the functional mode holds by case analysis, with their values
set held_ports          {scan_en 0 test_mode 0}

# Chains keep the flops behind one clock gate together, so that shift pairs
# stay inside one gated subtree of the port FIFO
set scan_group_by_clock_net 1
