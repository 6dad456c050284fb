// ============================================================================
// amq_seal_timers.sv  Time base, batch deadlines and seal requests
// ============================================================================

module amq_seal_timers
  import amq_pkg::*;
#(
  parameter int NUM_RINGS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [15:0]                age_tick_period,
  input  logic [NUM_RINGS-1:0][15:0] age_limit,
  input  logic [NUM_RINGS-1:0]       slot_full,

  input  logic                       due_set,
  input  logic                       due_clear,
  input  logic [5:0]                 due_ring,
  input  logic [1:0]                 due_set_reason,

  input  logic                       open_set,
  input  logic                       open_clear,
  input  logic [5:0]                 update_ring,

  output logic [NUM_RINGS-1:0]       batch_due,
  output logic [NUM_RINGS-1:0][1:0]  due_reason,
  output logic [NUM_RINGS-1:0]       seal_request
);

  localparam int RING_INDEX = $clog2(NUM_RINGS);

  logic [15:0]                tick_count;
  logic [15:0]                time_base;
  logic [15:0]                deadline_new;
  logic [NUM_RINGS-1:0]       batch_open;
  logic [NUM_RINGS-1:0]       deadline_clock;
  logic [NUM_RINGS-1:0]       expired;

  // ==========================================================================
  // Time base
  // ==========================================================================

  // Counts down to the next tick. A period of zero stops the time base, and
  // a new period takes effect at the next tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      time_base  <= 16'd0;
    end else if (age_tick_period != 16'd0) begin
      if (tick_count == 16'd0) begin
        tick_count <= age_tick_period - 16'd1;
        time_base  <= time_base + 16'd1;
      end else begin
        tick_count <= tick_count - 16'd1;
      end
    end
  end

  // ==========================================================================
  // Per-ring batch timers
  // ==========================================================================

  assign deadline_new = time_base + age_limit[update_ring[RING_INDEX-1:0]];

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < NUM_RINGS; ring++) begin
      if (!rst_n) begin
        batch_open[ring] <= 1'b0;
      end else if (open_set && update_ring == 6'(ring)) begin
        batch_open[ring] <= 1'b1;
      end else if (open_clear && update_ring == 6'(ring)) begin
        batch_open[ring] <= 1'b0;
      end
    end
  end

  for (genvar ring = 0; ring < NUM_RINGS; ring++) begin : g_deadline
    logic [15:0] deadline;

    amq_clock_gate u_deadline_gate (
      .clk       (clk),
      .enable    (open_set && update_ring == 6'(ring)),
      .scan_en   (scan_en),
      .gated_clk (deadline_clock[ring])
    );

    always_ff @(posedge deadline_clock[ring]) begin
      deadline <= deadline_new;
    end

    assign expired[ring] = batch_open[ring] && age_limit[ring] != 16'd0
                        && signed'(time_base - deadline) >= 16'sd0;
  end

  // Batch due: limit reached, or age expired, while the doorbell slot was full
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < NUM_RINGS; ring++) begin
      if (!rst_n) begin
        batch_due[ring]  <= 1'b0;
        due_reason[ring] <= 2'd0;
      end else if (due_set && due_ring == 6'(ring)) begin
        batch_due[ring]  <= 1'b1;
        due_reason[ring] <= due_set_reason;
      end else if (due_clear && due_ring == 6'(ring)) begin
        batch_due[ring]  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Seal requests
  // ==========================================================================

  // Registered so that the compare over every ring stays off the arbiter path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_request <= '0;
    end else begin
      seal_request <= (expired | batch_due) & ~slot_full;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(open_set && open_clear));
  assert property (@(posedge clk) disable iff (!rst_n) !(due_set && due_clear));
  assert property (@(posedge clk) disable iff (!rst_n) open_set || open_clear |-> int'(update_ring) < NUM_RINGS);
  assert property (@(posedge clk) disable iff (!rst_n) due_set || due_clear |-> int'(due_ring) < NUM_RINGS);

endmodule
