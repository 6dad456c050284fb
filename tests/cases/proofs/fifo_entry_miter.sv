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
  logic [3:0] port_reset_port_edges;
  logic [3:0] port_reset_core_edges;
  logic [3:0] core_reset_port_edges;
  logic [3:0] core_reset_core_edges;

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
    .released_once (port_released),
    .first_count   (port_reset_port_edges),
    .second_count  (port_reset_core_edges)
  );

  reset_length u_core_reset_length (
    .rst_n         (core_rst_n),
    .clk_first     (port_clk),
    .clk_second    (core_clk),
    .released_once (core_released),
    .first_count   (core_reset_port_edges),
    .second_count  (core_reset_core_edges)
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


  // ==========================================================================
  // Lemmas on both copies
  // ==========================================================================

  // Must match the entry that the mutant changes (FIFO_ENTRY in proofs.mk)
  localparam logic [4:0] ENTRY = 5'd20;

  logic [191:0] entry_bits;
  logic [63:0]  entry_latch;

  for (genvar index = 0; index < 32; index++) begin : g_entry_view
    assign entry_bits[3*index +: 3]      = {u_original.g_entry[index].stored[WORD_BITS+DESC_BITS],
                                            u_original.g_entry[index].stored[WORD_BITS],
                                            u_original.g_entry[index].stored[0]};
    assign entry_bits[96+3*index +: 3]   = {u_mutant.g_entry[index].stored[WORD_BITS+DESC_BITS],
                                            u_mutant.g_entry[index].stored[WORD_BITS],
                                            u_mutant.g_entry[index].stored[0]};
    assign entry_latch[index]            = u_original.g_entry[index].u_entry_gate.u_icg.enable_latched;
    assign entry_latch[32+index]         = u_mutant.g_entry[index].u_entry_gate.u_icg.enable_latched;
  end

  fifo_entry_lemmas u_lemmas (
    .entry_index           (ENTRY),
    .port_clk              (port_clk),
    .core_clk              (core_clk),
    .port_rst_n            (port_rst_n),
    .core_rst_n            (core_rst_n),
    .port_rst_sync_n       (port_rst_sync_n),
    .core_flush_n          (core_flush_n),
    .port_released         (port_released),
    .core_released         (core_released),
    .port_reset_port_edges (port_reset_port_edges),
    .port_reset_core_edges (port_reset_core_edges),
    .core_reset_port_edges (core_reset_port_edges),
    .core_reset_core_edges (core_reset_core_edges),
    .reset_stages          ({u_port_reset_core.stage, u_core_reset.stage, u_port_reset.stage}),
    .core_active_first     (u_core_active.first_stage),
    .core_active           (core_active),
    .core_active_seen      (u_stream_in.core_active_seen),
    .beat_valid            (beat_valid),
    .dropping              (u_stream_in.dropping),
    .beat_position         (beat_position),
    .final_position        (u_hdr_check.final_position_held),
    .credits               (u_stream_in.credits),
    .beat_write            (beat_write),
    .entry_select          (u_original.entry_select),
    .bank_bits             ({u_original.bank_data[0][WORD_BITS+DESC_BITS],
                             u_original.bank_data[0][WORD_BITS],
                             u_original.bank_data[0][0]}),
    .write_pointer         ({u_mutant.write_pointer, u_original.write_pointer}),
    .commit_pointer        ({u_mutant.commit_pointer, u_original.commit_pointer}),
    .commit_count          ({u_mutant.commit_count, u_original.commit_count}),
    .publish_count         ({u_mutant.publish_count, u_original.publish_count}),
    .publish_gray          ({u_mutant.publish_gray, u_original.publish_gray}),
    .read_sync_first       ({u_mutant.u_read_sync.first_stage, u_original.u_read_sync.first_stage}),
    .read_sync_second      ({u_mutant.u_read_sync.second_stage, u_original.u_read_sync.second_stage}),
    .entry_bits            (entry_bits),
    .entry_latch           (entry_latch),
    .entry_clk             (u_original.entry_clk),
    .read_gray             ({u_mutant.read_gray, u_original.read_gray}),
    .publish_sync_first    ({u_mutant.u_publish_sync.first_stage, u_original.u_publish_sync.first_stage}),
    .publish_sync_second   ({u_mutant.u_publish_sync.second_stage, u_original.u_publish_sync.second_stage}),
    .committed_messages    ({committed_messages[1], committed_messages[0]}),
    .read_pointer          ({read_pointer[1], read_pointer[0]}),
    .started_messages      ({g_side[1].u_word_if.started_messages, g_side[0].u_word_if.started_messages}),
    .message_start         ({g_side[1].u_word_if.message_start, g_side[0].u_word_if.message_start}),
    .word_valid            ({word_valid[1], word_valid[0]}),
    .skid_valid            ({g_side[1].u_word_if.skid_valid, g_side[0].u_word_if.skid_valid}),
    .word_first            ({word_first[1], word_first[0]}),
    .word_last             ({word_last[1], word_last[0]}),
    .word_bits             ({word_desc[1][0], word_data[1][0], word_desc[0][0], word_data[0][0]}),
    .skid_bits             ({g_side[1].u_word_if.skid_slot[WORD_BITS+DESC_BITS+1],
                             g_side[1].u_word_if.skid_slot[WORD_BITS+DESC_BITS],
                             g_side[1].u_word_if.skid_slot[WORD_BITS],
                             g_side[1].u_word_if.skid_slot[0],
                             g_side[0].u_word_if.skid_slot[WORD_BITS+DESC_BITS+1],
                             g_side[0].u_word_if.skid_slot[WORD_BITS+DESC_BITS],
                             g_side[0].u_word_if.skid_slot[WORD_BITS],
                             g_side[0].u_word_if.skid_slot[0]}),
    .output_latch          ({g_side[1].u_word_if.u_output_gate.u_icg.enable_latched,
                             g_side[0].u_word_if.u_output_gate.u_icg.enable_latched}),
    .skid_latch            ({g_side[1].u_word_if.u_skid_gate.u_icg.enable_latched,
                             g_side[0].u_word_if.u_skid_gate.u_icg.enable_latched})
  );

endmodule
