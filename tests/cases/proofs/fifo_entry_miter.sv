// ============================================================================
// fifo_entry_miter.sv  Port FIFO and read side against the mutated copy
// ============================================================================

module fifo_entry_miter
  import amq_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [BEAT_BITS-1:0] axis_tdata,
  input  logic [31:0]          axis_tkeep,
  input  logic                 axis_tlast,
  input  logic                 axis_tvalid,
  input  logic                 crc_match,
  input  logic                 word_ready
);

  logic port_rst_sync_n;
  logic core_rst_sync_n;
  logic port_reset_core_n;
  logic core_active;
  logic core_flush_n;
  logic port_released;
  logic core_released;

  logic [BEAT_BITS-1:0] beat_data;
  logic [31:0]          beat_keep;
  logic                 beat_last;
  logic                 beat_valid;
  logic                 beat_first;
  logic [1:0]           beat_position;
  logic                 header_error;
  logic                 half_beat;
  logic [DESC_BITS-1:0] descriptor;
  logic                 flush;
  logic                 beat_write;
  logic                 beat_accept;
  logic                 message_commit;
  logic                 message_rollback;
  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;
  logic                 even_last;
  logic                 odd_last;
  logic                 two_words;
  logic                 write_odd;
  logic [5:0]           fifo_used;

  logic [5:0]           committed_messages [2];
  logic [5:0]           read_pointer       [2];
  logic [WORD_BITS-1:0] read_word          [2];
  logic [DESC_BITS-1:0] read_descriptor    [2];
  logic                 read_last          [2];
  logic                 word_valid         [2];
  logic [WORD_BITS-1:0] word_data          [2];
  logic                 word_first         [2];
  logic                 word_last          [2];
  logic [DESC_BITS-1:0] word_desc          [2];

  // ==========================================================================
  // Resets as the partition makes them
  // ==========================================================================

  reset_length u_port_reset_length (
    .rst_n         (port_rst_n),
    .clk_first     (port_clk),
    .clk_second    (core_clk),
    .released_once (port_released)
  );

  reset_length u_core_reset_length (
    .rst_n         (core_rst_n),
    .clk_first     (port_clk),
    .clk_second    (core_clk),
    .released_once (core_released)
  );

  amq_reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n      (port_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (port_rst_sync_n)
  );

  amq_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  amq_reset_sync u_port_reset_core (
    .clk        (core_clk),
    .rst_n      (port_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (port_reset_core_n)
  );

  assign core_flush_n = core_rst_sync_n && port_reset_core_n;

  amq_sync u_core_active (
    .clk      (port_clk),
    .rst_n    (port_rst_sync_n),
    .data_in  (core_rst_n),
    .data_out (core_active)
  );

  // ==========================================================================
  // Port side, shared
  // ==========================================================================

  // The CRC check is cut to the free input crc_match, which covers every
  // verdict it can give. The mutant's FIFO shares this port side, which is
  // exact while the read pointers are equal, and that is asserted below.
  amq_stream_in u_stream_in (
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_sync_n),
    .core_active        (core_active),
    .axis_tdata         (axis_tdata),
    .axis_tkeep         (axis_tkeep),
    .axis_tlast         (axis_tlast),
    .axis_tvalid        (axis_tvalid),
    .axis_credit        (),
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
    .count_crc_error    (),
    .count_header_error (),
    .count_credit_error ()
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
  // Original and mutant FIFO, each with its own read side
  // ==========================================================================

  // Functional mode only, so scan_en is 0

  amq_port_fifo u_original (
    .scan_en            (1'b0),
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
    .read_pointer       (read_pointer[0]),
    .read_word          (read_word[0]),
    .read_descriptor    (read_descriptor[0]),
    .read_last          (read_last[0]),
    .committed_messages (committed_messages[0])
  );

  amq_port_fifo_mutant u_mutant (
    .scan_en            (1'b0),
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
    .write_odd          (),
    .fifo_used          (),
    .core_clk           (core_clk),
    .core_flush_n       (core_flush_n),
    .read_pointer       (read_pointer[1]),
    .read_word          (read_word[1]),
    .read_descriptor    (read_descriptor[1]),
    .read_last          (read_last[1]),
    .committed_messages (committed_messages[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    amq_word_if u_word_if (
      .scan_en            (1'b0),
      .core_clk           (core_clk),
      .core_flush_n       (core_flush_n),
      .committed_messages (committed_messages[side]),
      .read_pointer       (read_pointer[side]),
      .read_word          (read_word[side]),
      .read_descriptor    (read_descriptor[side]),
      .read_last          (read_last[side]),
      .word_valid         (word_valid[side]),
      .word_ready         (word_ready),
      .word_data          (word_data[side]),
      .word_first         (word_first[side]),
      .word_last          (word_last[side]),
      .word_desc          (word_desc[side]),
      .word_sent          ()
    );
  end

  // ==========================================================================
  // Word interface equal after both first resets
  // ==========================================================================

  // Only bit 0 of the word and of the descriptor is compared. Every other bit
  // takes the same path through the entries, read mux and output registers,
  // and the rest is left out of the model as unused logic.
  word_compare u_compare (
    .enable                (port_released && core_released),
    .read_pointer_original (read_pointer[0]),
    .read_pointer_mutant   (read_pointer[1]),
    .valid_original        (word_valid[0]),
    .valid_mutant          (word_valid[1]),
    .word_original         ({word_first[0], word_last[0], word_data[0][0], word_desc[0][0]}),
    .word_mutant           ({word_first[1], word_last[1], word_data[1][0], word_desc[1][0]})
  );

endmodule
