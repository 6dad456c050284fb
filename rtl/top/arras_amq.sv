// ============================================================================
// arras_amq.sv  ARRAS-AMQ top level
// ============================================================================

module arras_amq
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 64
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 port_clk0,
  input  logic                 port_clk1,
  input  logic                 port_clk2,
  input  logic                 port_clk3,
  input  logic                 port_rst_n0,
  input  logic                 port_rst_n1,
  input  logic                 port_rst_n2,
  input  logic                 port_rst_n3,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic [BEAT_BITS-1:0] port0_axis_tdata,
  input  logic [31:0]          port0_axis_tkeep,
  input  logic                 port0_axis_tlast,
  input  logic                 port0_axis_tvalid,
  output logic                 port0_credit,

  input  logic [BEAT_BITS-1:0] port1_axis_tdata,
  input  logic [31:0]          port1_axis_tkeep,
  input  logic                 port1_axis_tlast,
  input  logic                 port1_axis_tvalid,
  output logic                 port1_credit,

  input  logic [BEAT_BITS-1:0] port2_axis_tdata,
  input  logic [31:0]          port2_axis_tkeep,
  input  logic                 port2_axis_tlast,
  input  logic                 port2_axis_tvalid,
  output logic                 port2_credit,

  input  logic [BEAT_BITS-1:0] port3_axis_tdata,
  input  logic [31:0]          port3_axis_tkeep,
  input  logic                 port3_axis_tlast,
  input  logic                 port3_axis_tvalid,
  output logic                 port3_credit,

  output logic                 db_valid,
  output logic [63:0]          db_data,
  input  logic                 db_ready,

  input  logic [3:0]           axi_arid,
  input  logic [14:0]          axi_araddr,
  input  logic [7:0]           axi_arlen,
  input  logic [2:0]           axi_arsize,
  input  logic [1:0]           axi_arburst,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic                 axi_rready,
  output logic [3:0]           axi_rid,
  output logic [BEAT_BITS-1:0] axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rlast,
  output logic                 axi_rvalid,

  input  logic                 cons_valid,
  input  logic [31:0]          cons_data,
  output logic                 cons_ready,

  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data
);

  // Each ring owns the largest power of two of words that fits its share
  localparam int RING_WORDS_LOG2 = $clog2(PAYLOAD_WORDS / NUM_RINGS + 1) - 1;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                                          core_clock;
  logic                                          ring_clock;
  logic [NUM_PORTS-1:0]                          port_clock;
  logic [NUM_PORTS-1:0]                          port_reset_raw_n;
  logic                                          core_rst_sync_n;
  logic                                          ring_rst_sync_n;
  logic [NUM_PORTS-1:0]                          port_reset_core_n;

  logic [NUM_PORTS-1:0]                          word_valid;
  logic [NUM_PORTS-1:0]                          word_ready;
  logic [NUM_PORTS-1:0][WORD_BITS-1:0]           word_data;
  logic [NUM_PORTS-1:0]                          word_first;
  logic [NUM_PORTS-1:0]                          word_last;
  logic [NUM_PORTS-1:0][DESC_BITS-1:0]           word_desc;

  logic [4:0]                                    chain_valid;
  logic [4:0][7:0]                               chain_data;
  logic [2:0][7:0]                               scan_link;

  logic                                          ring_reg_req;
  logic                                          ring_reg_write;
  logic [15:0]                                   ring_reg_addr;
  logic [31:0]                                   ring_reg_wdata;
  logic                                          ring_reg_ack;
  logic [31:0]                                   ring_reg_rdata;
  logic                                          ring_reg_err;
  logic                                          ring_id_select;
  logic                                          bridge_req;
  logic                                          bridge_ack;
  logic [31:0]                                   bridge_rdata;
  logic                                          bridge_err;
  logic                                          core_reg_req;
  logic                                          core_reg_write;
  logic [15:0]                                   core_reg_addr;
  logic [31:0]                                   core_reg_wdata;
  logic                                          core_reg_ack;
  logic [31:0]                                   core_reg_rdata;
  logic                                          core_reg_err;

  logic                                          init_done;
  logic [NUM_PORTS-1:0]                          message_valid;
  logic [NUM_PORTS-1:0][DESC_BITS-1:0]           message_desc;
  logic [NUM_PORTS-1:0][MAX_WORDS*WORD_BITS-1:0] message_data;
  logic [NUM_PORTS-1:0]                          message_grant;
  logic [1:0]                                    message_port;
  logic [NUM_PORTS-1:0]                          verdict_valid;
  logic                                          verdict_release;

  logic                                          hmap_req;
  logic                                          hmap_write;
  logic [7:0]                                    hmap_index;
  logic [31:0]                                   hmap_wdata;
  logic                                          hmap_ack;
  logic [31:0]                                   hmap_rdata;
  logic                                          hmap_grant;

  logic                                          seal_valid;
  logic [5:0]                                    seal_ring;
  logic                                          seal_grant;
  logic                                          seal_done;
  logic [NUM_RINGS-1:0]                          seal_request;

  logic [NUM_RINGS-1:0][PTR_BITS-1:0]            head;
  logic [15:0]                                   age_tick_period;
  logic [NUM_RINGS-1:0][7:0]                     count_limit;
  logic [NUM_RINGS-1:0][11:0]                    byte_limit;
  logic [NUM_RINGS-1:0][15:0]                    age_limit;
  logic [NUM_RINGS-1:0]                          slot_full;
  logic [NUM_RINGS-1:0]                          batch_due;
  logic [NUM_RINGS-1:0][1:0]                     due_reason;

  logic                                          slot_set;
  logic                                          due_set;
  logic [1:0]                                    due_set_reason;
  logic                                          due_clear;
  logic [5:0]                                    flag_ring;

  logic                                          commit_valid;
  logic [PTR_BITS-1:0]                           commit_addr;
  logic [2:0]                                    commit_words;
  logic [MAX_WORDS*WORD_BITS-1:0]                commit_data;
  logic                                          close_valid;
  logic [5:0]                                    update_ring;
  logic [PTR_BITS-1:0]                           close_start;
  logic [PTR_BITS-1:0]                           close_end;
  logic [7:0]                                    close_words;
  logic [7:0]                                    close_messages;
  logic [11:0]                                   close_bytes;
  logic [3:0]                                    close_sequence;
  logic [1:0]                                    close_reason;
  logic                                          open_set;
  logic                                          drop_handler_pulse;
  logic                                          drop_length_pulse;
  logic                                          cons_err_pulse;
  logic                                          axi_err_pulse;

  logic                                          read_valid;
  logic [BEAT_ADDR_BITS-1:0]                     read_beat;
  logic                                          read_grant;
  logic [BEAT_BITS-1:0]                          read_data;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Scan shift takes every tree from scan_clk at the clock's entry
  amq_clock_mux u_core_clock_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  amq_clock_mux u_ring_clock_mux (
    .clk_in    (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  amq_clock_mux u_port_clock_mux0 (
    .clk_in    (port_clk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock[0])
  );

  amq_clock_mux u_port_clock_mux1 (
    .clk_in    (port_clk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock[1])
  );

  amq_clock_mux u_port_clock_mux2 (
    .clk_in    (port_clk2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock[2])
  );

  amq_clock_mux u_port_clock_mux3 (
    .clk_in    (port_clk3),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clock[3])
  );

  assign port_reset_raw_n = {port_rst_n3, port_rst_n2, port_rst_n1, port_rst_n0};

  amq_reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  amq_reset_sync u_ring_reset (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // Port resets seen in core_clk flush the partial assembly
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_reset
    amq_reset_sync u_port_reset_core (
      .clk        (core_clock),
      .rst_n      (port_reset_raw_n[port]),
      .test_mode  (test_mode),
      .rst_sync_n (port_reset_core_n[port])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Register ring runs ring_in, top node, u_port0 to u_port3, ring_out. Scan
  // chains run through the partitions in the same order, and the scan flow
  // puts the top's own segment ahead of u_port0.

  amq_port u_port0 (
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clock[0]),
    .port_rst_n     (port_rst_n0),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_link[0]),
    .axis_tdata     (port0_axis_tdata),
    .axis_tkeep     (port0_axis_tkeep),
    .axis_tlast     (port0_axis_tlast),
    .axis_tvalid    (port0_axis_tvalid),
    .axis_credit    (port0_credit),
    .word_valid     (word_valid[0]),
    .word_ready     (word_ready[0]),
    .word_data      (word_data[0]),
    .word_first     (word_first[0]),
    .word_last      (word_last[0]),
    .word_desc      (word_desc[0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1])
  );

  amq_port u_port1 (
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clock[1]),
    .port_rst_n     (port_rst_n1),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1]),
    .axis_tdata     (port1_axis_tdata),
    .axis_tkeep     (port1_axis_tkeep),
    .axis_tlast     (port1_axis_tlast),
    .axis_tvalid    (port1_axis_tvalid),
    .axis_credit    (port1_credit),
    .word_valid     (word_valid[1]),
    .word_ready     (word_ready[1]),
    .word_data      (word_data[1]),
    .word_first     (word_first[1]),
    .word_last      (word_last[1]),
    .word_desc      (word_desc[1]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2])
  );

  amq_port u_port2 (
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clock[2]),
    .port_rst_n     (port_rst_n2),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2]),
    .axis_tdata     (port2_axis_tdata),
    .axis_tkeep     (port2_axis_tkeep),
    .axis_tlast     (port2_axis_tlast),
    .axis_tvalid    (port2_axis_tvalid),
    .axis_credit    (port2_credit),
    .word_valid     (word_valid[2]),
    .word_ready     (word_ready[2]),
    .word_data      (word_data[2]),
    .word_first     (word_first[2]),
    .word_last      (word_last[2]),
    .word_desc      (word_desc[2]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3])
  );

  amq_port u_port3 (
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clock[3]),
    .port_rst_n     (port_rst_n3),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_out),
    .axis_tdata     (port3_axis_tdata),
    .axis_tkeep     (port3_axis_tkeep),
    .axis_tlast     (port3_axis_tlast),
    .axis_tvalid    (port3_axis_tvalid),
    .axis_credit    (port3_credit),
    .word_valid     (word_valid[3]),
    .word_ready     (word_ready[3]),
    .word_data      (word_data[3]),
    .word_first     (word_first[3]),
    .word_last      (word_last[3]),
    .word_desc      (word_desc[3]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4])
  );

  assign ring_out_valid = chain_valid[4];
  assign ring_out_data  = chain_data[4];

  // ==========================================================================
  // Register ring node and top registers
  // ==========================================================================

  amq_ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (chain_valid[0]),
    .ring_out_data  (chain_data[0]),
    .reg_req        (ring_reg_req),
    .reg_write      (ring_reg_write),
    .reg_addr       (ring_reg_addr),
    .reg_wdata      (ring_reg_wdata),
    .reg_ack        (ring_reg_ack),
    .reg_rdata      (ring_reg_rdata),
    .reg_err        (ring_reg_err)
  );

  // ID answers in ring_clk, so it reads while the core is in reset
  assign ring_id_select = ring_reg_addr == REG_ID;
  assign bridge_req     = ring_reg_req && !ring_id_select;
  assign ring_reg_ack   = ring_id_select ? ring_reg_req : bridge_ack;
  assign ring_reg_rdata = ring_id_select ? TOP_ID : bridge_rdata;
  assign ring_reg_err   = ring_id_select ? ring_reg_write : bridge_err;

  amq_reg_bridge u_reg_bridge (
    .test_mode          (test_mode),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_req           (bridge_req),
    .ring_write         (ring_reg_write),
    .ring_addr          (ring_reg_addr),
    .ring_wdata         (ring_reg_wdata),
    .ring_ack           (bridge_ack),
    .ring_rdata         (bridge_rdata),
    .ring_err           (bridge_err),
    .target_clk         (core_clock),
    .target_rst_n       (core_rst_sync_n),
    .target_reset_raw_n (core_rst_n),
    .target_req         (core_reg_req),
    .target_write       (core_reg_write),
    .target_addr        (core_reg_addr),
    .target_wdata       (core_reg_wdata),
    .target_ack         (core_reg_ack),
    .target_rdata       (core_reg_rdata),
    .target_err         (core_reg_err)
  );

  amq_top_regs #(
    .NUM_RINGS (NUM_RINGS)
  ) u_top_regs (
    .clk                (core_clock),
    .rst_n              (core_rst_sync_n),
    .reg_req            (core_reg_req),
    .reg_write          (core_reg_write),
    .reg_addr           (core_reg_addr),
    .reg_wdata          (core_reg_wdata),
    .reg_ack            (core_reg_ack),
    .reg_rdata          (core_reg_rdata),
    .reg_err            (core_reg_err),
    .init_done          (init_done),
    .drop_handler_pulse (drop_handler_pulse),
    .drop_length_pulse  (drop_length_pulse),
    .cons_err_pulse     (cons_err_pulse),
    .axi_err_pulse      (axi_err_pulse),
    .head               (head),
    .age_tick_period    (age_tick_period),
    .count_limit        (count_limit),
    .byte_limit         (byte_limit),
    .age_limit          (age_limit),
    .hmap_req           (hmap_req),
    .hmap_write         (hmap_write),
    .hmap_index         (hmap_index),
    .hmap_wdata         (hmap_wdata),
    .hmap_ack           (hmap_ack),
    .hmap_rdata         (hmap_rdata)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_word_rx
    amq_word_rx u_word_rx (
      .clk             (core_clock),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .port_rst_n      (port_reset_core_n[port]),
      .init_done       (init_done),
      .word_valid      (word_valid[port]),
      .word_ready      (word_ready[port]),
      .word_data       (word_data[port]),
      .word_first      (word_first[port]),
      .word_last       (word_last[port]),
      .word_desc       (word_desc[port]),
      .message_valid   (message_valid[port]),
      .message_desc    (message_desc[port]),
      .message_data    (message_data[port]),
      .message_grant   (message_grant[port]),
      .verdict_valid   (verdict_valid[port]),
      .verdict_release (verdict_release)
    );
  end

  amq_ingest_arb u_ingest_arb (
    .clk           (core_clock),
    .rst_n         (core_rst_sync_n),
    .init_done     (init_done),
    .hmap_req      (hmap_req),
    .hmap_ack      (hmap_ack),
    .hmap_grant    (hmap_grant),
    .seal_valid    (seal_valid),
    .seal_grant    (seal_grant),
    .message_valid (message_valid),
    .message_grant (message_grant),
    .message_port  (message_port)
  );

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  amq_update_pipe #(
    .NUM_RINGS       (NUM_RINGS),
    .RING_WORDS_LOG2 (RING_WORDS_LOG2)
  ) u_update_pipe (
    .clk                (core_clock),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .hmap_grant         (hmap_grant),
    .hmap_write         (hmap_write),
    .hmap_index         (hmap_index),
    .hmap_wdata         (hmap_wdata),
    .hmap_ack           (hmap_ack),
    .hmap_rdata         (hmap_rdata),
    .seal_grant         (seal_grant),
    .seal_ring          (seal_ring),
    .message_grant      (message_grant),
    .message_port       (message_port),
    .message_desc       (message_desc),
    .message_data       (message_data),
    .verdict_valid      (verdict_valid),
    .verdict_release    (verdict_release),
    .head               (head),
    .count_limit        (count_limit),
    .byte_limit         (byte_limit),
    .slot_full          (slot_full),
    .batch_due          (batch_due),
    .due_reason         (due_reason),
    .slot_set           (slot_set),
    .due_set            (due_set),
    .due_set_reason     (due_set_reason),
    .due_clear          (due_clear),
    .flag_ring          (flag_ring),
    .commit_valid       (commit_valid),
    .commit_addr        (commit_addr),
    .commit_words       (commit_words),
    .commit_data        (commit_data),
    .close_valid        (close_valid),
    .update_ring        (update_ring),
    .close_start        (close_start),
    .close_end          (close_end),
    .close_words        (close_words),
    .close_messages     (close_messages),
    .close_bytes        (close_bytes),
    .close_sequence     (close_sequence),
    .close_reason       (close_reason),
    .open_set           (open_set),
    .seal_done          (seal_done),
    .drop_handler_pulse (drop_handler_pulse),
    .drop_length_pulse  (drop_length_pulse)
  );

  // ==========================================================================
  // Seals and doorbells
  // ==========================================================================

  amq_seal_timers #(
    .NUM_RINGS (NUM_RINGS)
  ) u_seal_timers (
    .clk             (core_clock),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .age_tick_period (age_tick_period),
    .age_limit       (age_limit),
    .slot_full       (slot_full),
    .due_set         (due_set),
    .due_clear       (due_clear),
    .due_ring        (flag_ring),
    .due_set_reason  (due_set_reason),
    .open_set        (open_set),
    .open_clear      (close_valid),
    .update_ring     (update_ring),
    .batch_due       (batch_due),
    .due_reason      (due_reason),
    .seal_request    (seal_request)
  );

  amq_seal_arb #(
    .NUM_RINGS (NUM_RINGS)
  ) u_seal_arb (
    .clk            (core_clock),
    .rst_n          (core_rst_sync_n),
    .seal_request   (seal_request),
    .slot_full      (slot_full),
    .seal_valid     (seal_valid),
    .seal_ring      (seal_ring),
    .seal_grant     (seal_grant),
    .seal_done      (seal_done),
    .seal_done_ring (update_ring)
  );

  amq_doorbell #(
    .NUM_RINGS (NUM_RINGS)
  ) u_doorbell (
    .clk            (core_clock),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .slot_set       (slot_set),
    .slot_set_ring  (flag_ring),
    .close_valid    (close_valid),
    .close_ring     (update_ring),
    .close_start    (close_start),
    .close_words    (close_words),
    .close_messages (close_messages),
    .close_bytes    (close_bytes),
    .close_sequence (close_sequence),
    .close_reason   (close_reason),
    .slot_full      (slot_full),
    .db_valid       (db_valid),
    .db_data        (db_data),
    .db_ready       (db_ready)
  );

  // ==========================================================================
  // Payload, AXI4 read and consume
  // ==========================================================================

  amq_payload_store #(
    .NUM_RINGS (NUM_RINGS)
  ) u_payload_store (
    .clk          (core_clock),
    .rst_n        (core_rst_sync_n),
    .commit_valid (commit_valid),
    .commit_addr  (commit_addr),
    .commit_words (commit_words),
    .commit_data  (commit_data),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  amq_axi_read u_axi_read (
    .clk           (core_clock),
    .rst_n         (core_rst_sync_n),
    .init_done     (init_done),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .axi_err_pulse (axi_err_pulse)
  );

  amq_consume #(
    .NUM_RINGS (NUM_RINGS)
  ) u_consume (
    .clk            (core_clock),
    .rst_n          (core_rst_sync_n),
    .init_done      (init_done),
    .cons_valid     (cons_valid),
    .cons_data      (cons_data),
    .cons_ready     (cons_ready),
    .close_valid    (close_valid),
    .close_ring     (update_ring),
    .close_end      (close_end),
    .head           (head),
    .cons_err_pulse (cons_err_pulse)
  );

  assert property (@(posedge core_clock) NUM_RINGS >= 16 && NUM_RINGS <= 64);

endmodule
