// ============================================================================
// amq_word_if.sv  FIFO read and registered word interface
// ============================================================================

module amq_word_if
  import amq_pkg::*;
(
  input  logic                 scan_en,
  input  logic                 core_clk,
  input  logic                 core_flush_n,

  input  logic [5:0]           committed_messages,
  output logic [5:0]           read_pointer,
  input  logic [WORD_BITS-1:0] read_word,
  input  logic [DESC_BITS-1:0] read_descriptor,
  input  logic                 read_last,

  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 word_first,
  output logic                 word_last,
  output logic [DESC_BITS-1:0] word_desc,
  output logic                 word_sent
);

  localparam int SLOT_BITS = WORD_BITS + DESC_BITS + 2;

  logic [5:0]           started_messages;
  logic                 message_start;
  logic                 message_waiting;
  logic                 read_enable;
  logic                 read_first;
  logic [SLOT_BITS-1:0] read_slot;

  logic                 skid_valid;
  logic [SLOT_BITS-1:0] skid_slot;
  logic                 output_free;
  logic                 output_load;
  logic                 skid_load;
  logic                 output_clk;
  logic                 skid_clk;

  // ==========================================================================
  // FIFO read
  // ==========================================================================

  // Messages are counted at their first word, so the count never waits for the
  // read mux. Words of a started message are all in the FIFO already.
  assign message_waiting = !message_start || (committed_messages != started_messages);
  assign read_enable     = message_waiting && !skid_valid;

  assign read_first = message_start;
  assign read_slot  = {read_first, read_last, read_descriptor, read_word};

  always_ff @(posedge core_clk) begin
    if (!core_flush_n) begin
      read_pointer     <= 6'd0;
      started_messages <= 6'd0;
      message_start    <= 1'b1;
    end else if (read_enable) begin
      read_pointer     <= read_pointer + 6'd1;
      started_messages <= started_messages + {5'd0, message_start};
      message_start    <= read_last;
    end
  end

  // ==========================================================================
  // Output register and skid entry
  // ==========================================================================

  assign output_free = !word_valid || word_ready;
  assign output_load = output_free && (skid_valid || read_enable);
  assign skid_load   = !output_free && read_enable;
  assign word_sent   = word_valid && word_ready;

  always_ff @(posedge core_clk) begin
    if (!core_flush_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      word_valid <= skid_valid || read_enable;
      skid_valid <= 1'b0;
    end else if (read_enable) begin
      skid_valid <= 1'b1;
    end
  end

  amq_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (output_load || !core_flush_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  amq_clock_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Only first and last are cleared, the rest is data
  always_ff @(posedge output_clk) begin
    if (!core_flush_n) begin
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else if (skid_valid) begin
      {word_first, word_last} <= skid_slot[SLOT_BITS-1 -: 2];
    end else begin
      {word_first, word_last} <= read_slot[SLOT_BITS-1 -: 2];
    end
  end

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      {word_desc, word_data} <= skid_slot[SLOT_BITS-3:0];
    end else begin
      {word_desc, word_data} <= read_slot[SLOT_BITS-3:0];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_slot <= read_slot;
  end

endmodule
