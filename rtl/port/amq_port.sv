// ============================================================================
// amq_port.sv  Port partition top
// ============================================================================

module amq_port
  import amq_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic [BEAT_BITS-1:0] axis_tdata,
  input  logic [31:0]          axis_tkeep,
  input  logic                 axis_tlast,
  input  logic                 axis_tvalid,
  output logic                 axis_credit,

  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 word_first,
  output logic                 word_last,
  output logic [DESC_BITS-1:0] word_desc,

  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data
);

  logic port_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic port_reset_core_n;
  logic core_active;
  logic core_flush_n;

  logic [BEAT_BITS-1:0] beat_data;
  logic [31:0]          beat_keep;
  logic                 beat_last;
  logic                 beat_valid;
  logic                 beat_first;
  logic [1:0]           beat_position;
  logic                 header_error;
  logic                 half_beat;
  logic                 crc_match;
  logic [DESC_BITS-1:0] descriptor;

  logic                 flush;
  logic                 beat_write;
  logic                 beat_accept;
  logic                 message_commit;
  logic                 message_rollback;
  logic                 count_crc_error;
  logic                 count_header_error;
  logic                 count_credit_error;

  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;
  logic                 two_words;
  logic                 even_last;
  logic                 odd_last;
  logic                 read_last;
  logic                 write_odd;
  logic [5:0]           fifo_used;

  logic [5:0]           committed_messages;
  logic [5:0]           read_pointer;
  logic [WORD_BITS-1:0] read_word;
  logic [DESC_BITS-1:0] read_descriptor;
  logic                 word_sent;

  logic                 reg_req;
  logic                 reg_write;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_err;

  // The scan flow stitches the chains and rewires scan_out
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  amq_reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n      (port_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_sync_n)
  );

  amq_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  amq_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // Port reset seen in core_clk empties the FIFO's read side
  amq_reset_sync u_port_reset_core (
    .clk        (core_clk),
    .rst_n      (port_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_reset_core_n)
  );

  assign core_flush_n = core_rst_sync_n && port_reset_core_n;

  // Core reset seen in port_clk is sampled as data, since the port side acts
  // on its start edge and must not see it asynchronously.
  amq_sync u_core_active (
    .clk      (port_clk),
    .rst_n    (port_rst_sync_n),
    .data_in  (core_rst_n),
    .data_out (core_active)
  );

  // ==========================================================================
  // Port side
  // ==========================================================================

  amq_stream_in u_stream_in (
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_sync_n),
    .core_active        (core_active),
    .axis_tdata         (axis_tdata),
    .axis_tkeep         (axis_tkeep),
    .axis_tlast         (axis_tlast),
    .axis_tvalid        (axis_tvalid),
    .axis_credit        (axis_credit),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_position      (beat_position),
    .header_error       (header_error),
    .crc_match          (crc_match),
    .fifo_used          (fifo_used),
    .flush              (flush),
    .beat_write         (beat_write),
    .beat_accept        (beat_accept),
    .message_commit     (message_commit),
    .message_rollback   (message_rollback),
    .count_crc_error    (count_crc_error),
    .count_header_error (count_header_error),
    .count_credit_error (count_credit_error)
  );

  amq_hdr_check u_hdr_check (
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_sync_n),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_position (beat_position),
    .header_error  (header_error),
    .half_beat     (half_beat),
    .descriptor    (descriptor)
  );

  amq_crc32 u_crc32 (
    .port_clk   (port_clk),
    .beat_data  (beat_data),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .half_beat  (half_beat),
    .crc_match  (crc_match)
  );

  amq_packer u_packer (
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .half_beat  (half_beat),
    .write_odd  (write_odd),
    .even_word  (even_word),
    .odd_word   (odd_word),
    .even_last  (even_last),
    .odd_last   (odd_last),
    .two_words  (two_words)
  );

  // ==========================================================================
  // FIFO and core side
  // ==========================================================================

  amq_port_fifo u_fifo (
    .scan_en            (scan_en),
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_sync_n),
    .core_reset_raw_n   (core_rst_n),
    .core_active        (core_active),
    .flush              (flush),
    .beat_write         (beat_write),
    .beat_accept        (beat_accept),
    .message_commit     (message_commit),
    .message_rollback   (message_rollback),
    .even_word          (even_word),
    .odd_word           (odd_word),
    .even_last          (even_last),
    .odd_last           (odd_last),
    .write_descriptor   (descriptor),
    .two_words          (two_words),
    .write_odd          (write_odd),
    .fifo_used          (fifo_used),
    .core_clk           (core_clk),
    .core_flush_n       (core_flush_n),
    .read_pointer       (read_pointer),
    .read_word          (read_word),
    .read_descriptor    (read_descriptor),
    .read_last          (read_last),
    .committed_messages (committed_messages)
  );

  amq_word_if u_word_if (
    .scan_en            (scan_en),
    .core_clk           (core_clk),
    .core_flush_n       (core_flush_n),
    .committed_messages (committed_messages),
    .read_pointer       (read_pointer),
    .read_word          (read_word),
    .read_descriptor    (read_descriptor),
    .read_last          (read_last),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_desc          (word_desc),
    .word_sent          (word_sent)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  amq_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
  );

  amq_port_regs u_regs (
    .test_mode          (test_mode),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_err            (reg_err),
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_sync_n),
    .port_reset_raw_n   (port_rst_n),
    .count_message      (message_commit),
    .count_crc_error    (count_crc_error),
    .count_header_error (count_header_error),
    .count_credit_error (count_credit_error),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_reset_raw_n   (core_rst_n),
    .count_word         (word_sent)
  );

endmodule
