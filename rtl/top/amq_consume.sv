// ============================================================================
// amq_consume.sv  Head returns, ring heads and closed-end check
// ============================================================================

module amq_consume
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          init_done,

  input  logic                          cons_valid,
  // Reserved bits [31:19] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   cons_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          cons_ready,

  input  logic                          close_valid,
  input  logic [5:0]                    close_ring,
  input  logic [PTR_BITS-1:0]           close_end,

  output logic [NUM_RINGS*PTR_BITS-1:0] head,
  output logic                          cons_err_pulse
);

  localparam int RING_INDEX_BITS = $clog2(NUM_RINGS);

  logic                       request_valid;
  logic [7:0]                 request_ring;
  logic [PTR_BITS-1:0]        request_head;
  logic                       ring_exists;
  logic [RING_INDEX_BITS-1:0] ring_index;
  logic [PTR_BITS-1:0]        old_head;
  logic [PTR_BITS-1:0]        old_end;
  logic [PTR_BITS-1:0]        advance;
  logic [PTR_BITS-1:0]        filled;
  logic                       accept;

  logic [PTR_BITS-1:0]        ring_head  [NUM_RINGS];
  logic [PTR_BITS-1:0]        closed_end [NUM_RINGS];

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_ready <= 1'b0;
    end else begin
      cons_ready <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cons_valid && cons_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cons_valid && cons_ready) begin
      request_ring <= cons_data[CONS_RING_LSB +: 8];
      request_head <= cons_data[CONS_HEAD_LSB +: PTR_BITS];
    end
  end

  // ==========================================================================
  // Head check
  // ==========================================================================

  assign ring_exists = request_ring < 8'(NUM_RINGS);
  assign ring_index  = request_ring[RING_INDEX_BITS-1:0];
  assign old_head    = ring_head[ring_index];
  assign old_end     = closed_end[ring_index];

  // Both distances are taken from the old head, modulo 2048
  assign advance = request_head - old_head;
  assign filled  = old_end - old_head;
  assign accept  = request_valid && ring_exists && (advance <= filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_err_pulse <= 1'b0;
    end else begin
      cons_err_pulse <= request_valid && !accept;
    end
  end

  // ==========================================================================
  // Ring heads and closed ends
  // ==========================================================================

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : gen_ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_head[ring] <= '0;
      end else if (accept && (ring_index == RING_INDEX_BITS'(ring))) begin
        ring_head[ring] <= request_head;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed_end[ring] <= '0;
      end else if (close_valid && (close_ring == 6'(ring))) begin
        closed_end[ring] <= close_end;
      end
    end

    assign head[ring*PTR_BITS +: PTR_BITS] = ring_head[ring];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) close_valid |-> ({1'b0, close_ring} < 7'(NUM_RINGS)))
    else $error("batch closed on ring %0d, which does not exist", close_ring);

  assert property (@(posedge clk) disable iff (!rst_n) !init_done |-> !cons_ready)
    else $error("head return taken during the init walk");

endmodule
