// ============================================================================
// amq_seal_arb.sv  Round-robin seal arbiter over due rings
// ============================================================================

module amq_seal_arb
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_RINGS-1:0] seal_request,
  input  logic [NUM_RINGS-1:0] slot_full,

  output logic                 seal_valid,
  output logic [5:0]           seal_ring,
  input  logic                 seal_grant,

  input  logic                 seal_done,
  input  logic [5:0]           seal_done_ring
);

  localparam int INDEX_BITS = $clog2(NUM_RINGS);

  logic [NUM_RINGS-1:0]  in_flight;
  logic [NUM_RINGS-1:0]  eligible;
  logic [NUM_RINGS-1:0]  pick;
  logic [INDEX_BITS-1:0] pick_index;

  // The request flags lag by a cycle, so a ring with a seal in flight or a
  // slot filled since is masked here to avoid a second seal.
  assign eligible = seal_request & ~slot_full & ~in_flight;

  amq_round_robin #(
    .WIDTH (NUM_RINGS)
  ) u_ring_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (seal_grant),
    .grant_valid (seal_valid),
    .grant       (pick),
    .grant_index (pick_index)
  );

  assign seal_ring = 6'(pick_index);

  // Seal in flight from grant to its timer update
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < NUM_RINGS; ring++) begin
      if (!rst_n) begin
        in_flight[ring] <= 1'b0;
      end else if (seal_grant && pick[ring]) begin
        in_flight[ring] <= 1'b1;
      end else if (seal_done && seal_done_ring == 6'(ring)) begin
        in_flight[ring] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) seal_grant |-> seal_valid);
  assert property (@(posedge clk) disable iff (!rst_n) seal_done |-> in_flight[seal_done_ring[INDEX_BITS-1:0]]);

endmodule
