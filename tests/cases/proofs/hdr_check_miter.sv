// ============================================================================
// hdr_check_miter.sv  Header check against its mutated copy
// ============================================================================

module hdr_check_miter
  import amq_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 core_active,

  input  logic [BEAT_BITS-1:0] axis_tdata,
  input  logic [31:0]          axis_tkeep,
  input  logic                 axis_tlast,
  input  logic                 axis_tvalid,

  input  logic                 crc_match,
  input  logic [5:0]           fifo_used
);

  logic [BEAT_BITS-1:0] beat_data       [2];
  logic [31:0]          beat_keep       [2];
  logic                 beat_last       [2];
  logic                 beat_valid      [2];
  logic                 beat_first      [2];
  logic [1:0]           beat_position   [2];
  logic                 header_error    [2];
  logic                 half_beat       [2];
  logic [DESC_BITS-1:0] descriptor      [2];

  logic                 reset_seen = 1'b0;

  // ==========================================================================
  // Stream inputs
  // ==========================================================================

  // Each copy is driven by a stream input of its own, because with free inputs
  // the bare module can see a later beat before any first beat, which the
  // stream input never gives. The CRC result and FIFO level are free and
  // shared, which covers every value that the partition can give them.
  for (genvar side = 0; side < 2; side++) begin : g_side
    amq_stream_in u_stream_in (
      .port_clk           (port_clk),
      .port_rst_n         (port_rst_n),
      .core_active        (core_active),
      .axis_tdata         (axis_tdata),
      .axis_tkeep         (axis_tkeep),
      .axis_tlast         (axis_tlast),
      .axis_tvalid        (axis_tvalid),
      .axis_credit        (),
      .beat_data          (beat_data[side]),
      .beat_keep          (beat_keep[side]),
      .beat_last          (beat_last[side]),
      .beat_valid         (beat_valid[side]),
      .beat_first         (beat_first[side]),
      .beat_position      (beat_position[side]),
      .header_error       (header_error[side]),
      .crc_match          (crc_match),
      .fifo_used          (fifo_used),
      .flush              (),
      .beat_write         (),
      .beat_accept        (),
      .message_commit     (),
      .message_rollback   (),
      .count_crc_error    (),
      .count_header_error (),
      .count_credit_error ()
    );
  end

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  amq_hdr_check u_original (
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .beat_data     (beat_data[0]),
    .beat_keep     (beat_keep[0]),
    .beat_last     (beat_last[0]),
    .beat_valid    (beat_valid[0]),
    .beat_first    (beat_first[0]),
    .beat_position (beat_position[0]),
    .header_error  (header_error[0]),
    .half_beat     (half_beat[0]),
    .descriptor    (descriptor[0])
  );

  amq_hdr_check_mutant u_mutant (
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .beat_data     (beat_data[1]),
    .beat_keep     (beat_keep[1]),
    .beat_last     (beat_last[1]),
    .beat_valid    (beat_valid[1]),
    .beat_first    (beat_first[1]),
    .beat_position (beat_position[1]),
    .header_error  (header_error[1]),
    .half_beat     (half_beat[1]),
    .descriptor    (descriptor[1])
  );

  // ==========================================================================
  // Outputs equal after the first reset edge
  // ==========================================================================

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (header_error[0] == header_error[1]);
      assert (half_beat[0] == half_beat[1]);
      assert (descriptor[0] == descriptor[1]);
    end
  end

endmodule
