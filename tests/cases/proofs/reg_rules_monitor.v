// ============================================================================
// reg_rules_monitor.v  Clock assumption and register window of the ring rules
// ============================================================================

// Sampled on every step of the formal model's global clock. It assumes at
// least one port_clk and one core_clk edge in each ring_clk period, and keeps
// whether the domain of the requested register was in reset throughout the
// open request or at any step of it, and settled at its start.

module reg_rules_monitor (
  input             ring_clk,
  input             port_clk,
  input             core_clk,
  input             port_rst_n,
  input             core_rst_n,
  input             select_core,
  input             request_open,
  output reg        reset_in_window,
  output reg        reset_throughout,
  output reg        ready_at_start
);

  reg       ring_past;
  reg       port_past;
  reg       core_past;
  reg       port_in_period;
  reg       core_in_period;
  reg [1:0] port_edges;
  reg [1:0] port_ring_edges;
  reg [1:0] core_edges;
  reg [1:0] core_ring_edges;
  reg        open_past;

  wire ring_rise = ring_clk && !ring_past;
  wire port_rise = port_clk && !port_past;
  wire core_rise = core_clk && !core_past;

  initial begin
    ring_past       = 1'b1;
    port_past       = 1'b1;
    core_past       = 1'b1;
    port_in_period  = 1'b1;
    core_in_period  = 1'b1;
    port_edges      = 2'd0;
    port_ring_edges = 2'd0;
    core_edges      = 2'd0;
    core_ring_edges = 2'd0;
    open_past       = 1'b0;
  end

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  always @($global_clock) begin
    ring_past      <= ring_clk;
    port_past      <= port_clk;
    core_past      <= core_clk;
    port_in_period <= ring_rise ? 1'b0 : (port_in_period || port_rise);
    core_in_period <= ring_rise ? 1'b0 : (core_in_period || core_rise);
  end

  // At least one edge of each target clock in every ring_clk period
  always @(*) begin
    if (ring_rise) assume ((port_in_period || port_rise) && (core_in_period || core_rise));
  end

  // ==========================================================================
  // Domains settled: three edges of its own clock and of ring_clk since the
  // release, so that every synchronizer of the crossing has seen it
  // ==========================================================================

  always @($global_clock) begin
    if (!port_rst_n) begin
      port_edges      <= 2'd0;
      port_ring_edges <= 2'd0;
    end else begin
      if (port_rise && port_edges != 2'd3) port_edges <= port_edges + 2'd1;
      if (ring_rise && port_ring_edges != 2'd3) port_ring_edges <= port_ring_edges + 2'd1;
    end
    if (!core_rst_n) begin
      core_edges      <= 2'd0;
      core_ring_edges <= 2'd0;
    end else begin
      if (core_rise && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
      if (ring_rise && core_ring_edges != 2'd3) core_ring_edges <= core_ring_edges + 2'd1;
    end
  end

  wire domain_reset_n = select_core ? core_rst_n : port_rst_n;
  wire domain_ready   = select_core ? (core_rst_n && core_edges == 2'd3 && core_ring_edges == 2'd3)
                                    : (port_rst_n && port_edges == 2'd3 && port_ring_edges == 2'd3);

  // ==========================================================================
  // Domain of the open request
  // ==========================================================================

  wire window_first = request_open && !open_past;

  always @($global_clock) begin
    open_past <= request_open;
    if (window_first) begin
      reset_in_window  <= !domain_reset_n;
      reset_throughout <= !domain_reset_n;
      ready_at_start   <= domain_ready;
    end else if (request_open) begin
      if (!domain_reset_n) reset_in_window <= 1'b1;
      else reset_throughout <= 1'b0;
    end
  end

endmodule

// ============================================================================
// Whether a bridge's target side has captured an answer while the request is
// open: set by a capture at an edge of the target clock whose step before had
// the request open, and cleared in every step with none open.
// ============================================================================

module reg_rules_captures (
  input      port_clk,
  input      core_clk,
  input      request_open,
  input      port_capture,
  input      core_capture,
  output reg port_captured_open,
  output reg core_captured_open
);

  reg port_past;
  reg core_past;
  reg open_past;
  reg port_capture_past;
  reg core_capture_past;

  initial begin
    port_past          = 1'b1;
    core_past          = 1'b1;
    open_past          = 1'b0;
    port_captured_open = 1'b0;
    core_captured_open = 1'b0;
  end

  always @($global_clock) begin
    port_past         <= port_clk;
    core_past         <= core_clk;
    open_past         <= request_open;
    port_capture_past <= port_capture;
    core_capture_past <= core_capture;
    if (!request_open) begin
      port_captured_open <= 1'b0;
      core_captured_open <= 1'b0;
    end else begin
      if (port_clk && !port_past && port_capture_past && open_past) port_captured_open <= 1'b1;
      if (core_clk && !core_past && core_capture_past && open_past) core_captured_open <= 1'b1;
    end
  end

endmodule
