// ============================================================================
// amq_doorbell.sv  Doorbell slots, arbiter and output register
// ============================================================================

module amq_doorbell
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 slot_set,
  input  logic [5:0]           slot_set_ring,

  input  logic                 close_valid,
  input  logic [5:0]           close_ring,
  input  logic [PTR_BITS-1:0]  close_start,
  input  logic [7:0]           close_words,
  input  logic [7:0]           close_messages,
  input  logic [11:0]          close_bytes,
  input  logic [3:0]           close_sequence,
  input  logic [1:0]           close_reason,

  output logic [NUM_RINGS-1:0] slot_full,

  output logic                 db_valid,
  output logic [63:0]          db_data,
  input  logic                 db_ready
);

  localparam int INDEX_BITS = $clog2(NUM_RINGS);
  localparam int SLOT_BITS  = DB_REASON_LSB + 2 - DB_START_LSB;
  localparam int SEND_BITS  = SLOT_BITS + DB_START_LSB;

  logic [NUM_RINGS-1:0]                slot_ready;
  logic [NUM_RINGS-1:0][SLOT_BITS-1:0] slot_offer;
  logic [SLOT_BITS-1:0]                close_descriptor;
  logic [NUM_RINGS-1:0]                slot_clock;

  logic                                send_any;
  logic [NUM_RINGS-1:0]                send_pick;
  logic [INDEX_BITS-1:0]               send_index;
  logic [SLOT_BITS-1:0]                send_descriptor;
  logic                                output_free;
  logic                                send;
  logic [SEND_BITS-1:0]                send_data;
  logic                                skid_valid;
  logic [SEND_BITS-1:0]                skid_data;

  // ==========================================================================
  // Slots
  // ==========================================================================

  assign close_descriptor = {close_reason, close_sequence, close_bytes, close_messages, close_words, close_start};

  // Full from the closing op's I3, ready once its descriptor lands at I4
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < NUM_RINGS; ring++) begin
      if (!rst_n) begin
        slot_full[ring]  <= 1'b0;
        slot_ready[ring] <= 1'b0;
      end else begin
        if (slot_set && slot_set_ring == 6'(ring)) begin
          slot_full[ring] <= 1'b1;
        end else if (send && send_pick[ring]) begin
          slot_full[ring] <= 1'b0;
        end
        if (close_valid && close_ring == 6'(ring)) begin
          slot_ready[ring] <= 1'b1;
        end else if (send && send_pick[ring]) begin
          slot_ready[ring] <= 1'b0;
        end
      end
    end
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_slot
    amq_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (close_valid && close_ring == 6'(ring)),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[ring])
    );

    logic [SLOT_BITS-1:0] descriptor;

    always_ff @(posedge slot_clock[ring]) begin
      descriptor <= close_descriptor;
    end

    assign slot_offer[ring] = descriptor & {SLOT_BITS{send_pick[ring]}};
  end

  // ==========================================================================
  // Arbiter and output register
  // ==========================================================================

  amq_round_robin #(
    .WIDTH (NUM_RINGS)
  ) u_slot_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slot_ready),
    .advance     (!skid_valid),
    .grant_valid (send_any),
    .grant       (send_pick),
    .grant_index (send_index)
  );

  always_comb begin
    send_descriptor = '0;
    for (int ring = 0; ring < NUM_RINGS; ring++) begin
      send_descriptor = send_descriptor | slot_offer[ring];
    end
  end

  assign send_data = {send_descriptor, DB_START_LSB'(send_index)};

  // Output register with one skid entry. The arbiter sees only the
  // registered skid_valid, so db_ready steers these two registers alone and
  // never reaches the slots or the arbiter.
  assign output_free = !db_valid || db_ready;
  assign send        = !skid_valid && send_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      db_valid   <= skid_valid || send_any;
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      db_data <= 64'(skid_valid ? skid_data : send_data);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) slot_set |-> !slot_full[slot_set_ring[INDEX_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) close_valid |-> slot_full[close_ring[INDEX_BITS-1:0]] && !slot_ready[close_ring[INDEX_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) (slot_ready & ~slot_full) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) db_valid |-> db_data[DB_MSGS_LSB +: 8] != 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) db_valid |-> db_data[DB_WORDS_LSB +: 8] != 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> db_valid);

endmodule
