// ============================================================================
// amq_ingest_arb.sv  Operation slot arbiter for the update pipeline
// ============================================================================

module amq_ingest_arb
  import amq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  input  logic                 hmap_req,
  input  logic                 hmap_ack,
  output logic                 hmap_grant,

  input  logic                 seal_valid,
  output logic                 seal_grant,

  input  logic [NUM_PORTS-1:0] message_valid,
  output logic [NUM_PORTS-1:0] message_grant,
  output logic [1:0]           message_port
);

  logic                 hmap_pending;
  logic                 message_slot;
  logic                 message_any;
  logic [NUM_PORTS-1:0] message_pick;

  // Priority: handler map access, then age seal, then message
  assign hmap_grant   = init_done && hmap_req && !hmap_pending;
  assign seal_grant   = seal_valid && !hmap_grant;
  assign message_slot = !hmap_grant && !seal_valid;

  // Held request stays pending until its ack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hmap_pending <= 1'b0;
    end else if (hmap_grant) begin
      hmap_pending <= 1'b1;
    end else if (hmap_ack) begin
      hmap_pending <= 1'b0;
    end
  end

  // Messages
  amq_round_robin #(
    .WIDTH (NUM_PORTS)
  ) u_port_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (message_valid),
    .advance     (message_slot),
    .grant_valid (message_any),
    .grant       (message_pick),
    .grant_index (message_port)
  );

  assign message_grant = message_slot ? message_pick : '0;

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({hmap_grant, seal_grant, |message_grant}));
  assert property (@(posedge clk) disable iff (!rst_n) hmap_ack |-> hmap_pending);
  assert property (@(posedge clk) disable iff (!rst_n) (|message_valid) || seal_valid |-> init_done);
  assert property (@(posedge clk) disable iff (!rst_n) message_any && message_slot |-> |message_grant);

endmodule
