// ============================================================================
// amq_stream_in.sv  Port stream input, framing, verdict and credits
// ============================================================================

module amq_stream_in
  import amq_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 core_active,

  input  logic [BEAT_BITS-1:0] axis_tdata,
  input  logic [31:0]          axis_tkeep,
  input  logic                 axis_tlast,
  input  logic                 axis_tvalid,
  output logic                 axis_credit,

  output logic [BEAT_BITS-1:0] beat_data,
  output logic [31:0]          beat_keep,
  output logic                 beat_last,
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic [1:0]           beat_position,
  input  logic                 header_error,
  input  logic                 crc_match,

  input  logic [5:0]           fifo_used,
  output logic                 flush,
  output logic                 beat_write,
  output logic                 beat_accept,
  output logic                 message_commit,
  output logic                 message_rollback,

  output logic                 count_crc_error,
  output logic                 count_header_error,
  output logic                 count_credit_error
);

  logic       dropping;
  logic       core_active_seen;
  logic [4:0] credits;
  logic       credit_held;
  logic [4:0] start_wait;
  logic       credit_return;
  logic [6:0] space_needed;
  logic       in_message;
  logic       overrun;
  logic       beat_error;

  // ==========================================================================
  // South-edge input registers
  // ==========================================================================

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axis_tvalid;
    end
  end

  always_ff @(posedge port_clk) begin
    beat_data <= axis_tdata;
    beat_keep <= axis_tkeep;
    beat_last <= axis_tlast;
  end

  // ==========================================================================
  // Flush at the start of a core reset
  // ==========================================================================

  // Messages that arrive later in the core reset are kept, so the FIFO is
  // emptied once, on the falling edge of the synchronized core-active view.
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      core_active_seen <= 1'b0;
    end else begin
      core_active_seen <= core_active;
    end
  end

  assign flush = core_active_seen && !core_active;

  // ==========================================================================
  // Beat framing and verdict
  // ==========================================================================

  assign credit_held = credits != 5'd0;
  assign in_message  = beat_position != 2'd0;
  assign beat_first  = !in_message;
  assign overrun     = !credit_held;
  assign beat_error  = overrun || header_error || (beat_last && !crc_match);

  assign beat_write       = beat_valid && !dropping && credit_held;
  assign beat_accept      = beat_valid && !dropping && !beat_error && !flush;
  assign message_commit   = beat_accept && beat_last;
  assign message_rollback = beat_valid && !dropping && beat_error;

  // Each failed message is counted once, by its first fault
  assign count_credit_error = beat_valid && !dropping && !flush && overrun;
  assign count_header_error = beat_valid && !dropping && !flush && credit_held && header_error;
  assign count_crc_error    = beat_valid && !dropping && !flush && credit_held && !header_error && beat_last && !crc_match;

  // After a fault the rest of the message is dropped up to its tlast
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      beat_position <= 2'd0;
      dropping      <= 1'b0;
    end else if (beat_valid) begin
      if (dropping || beat_error || flush) begin
        beat_position <= 2'd0;
        dropping      <= !beat_last;
      end else if (beat_last) begin
        beat_position <= 2'd0;
      end else begin
        beat_position <= beat_position + 2'd1;
      end
    end else if (flush && in_message) begin
      beat_position <= 2'd0;
      dropping      <= 1'b1;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      start_wait <= 5'd0;
    end else if (!start_wait[4]) begin
      start_wait <= start_wait + 5'd1;
    end
  end

  // Every credit held by the MAC reserves two words of FIFO space
  assign space_needed  = {1'b0, fifo_used} + {1'b0, credits, 1'b0} + 7'd2;
  assign credit_return = start_wait[4] && core_active && (space_needed <= 7'(FIFO_WORDS));

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      credits     <= 5'd0;
      axis_credit <= 1'b0;
    end else begin
      credits     <= credits + {4'd0, credit_return} - {4'd0, beat_valid && credit_held};
      axis_credit <= credit_return;
    end
  end

endmodule
