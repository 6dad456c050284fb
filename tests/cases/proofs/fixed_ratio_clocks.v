// ============================================================================
// fixed_ratio_clocks.v  Fixed-ratio clocks on the formal model's global clock
// ============================================================================

// core_clk and port_clk toggle every step and ring_clk every second, so both
// run at twice ring_clk. The phase of ring_clk is free at the start.

module fixed_ratio_clocks (
  input ring_clk,
  input port_clk,
  input core_clk
);

  reg       step;
  reg       ring_past;
  reg       port_past;
  reg       core_past;

  always @($global_clock) begin
    step      <= !step;
    ring_past <= ring_clk;
    port_past <= port_clk;
    core_past <= core_clk;
  end

  always @(*) begin
    assume (core_clk != core_past);
    assume (port_clk != port_past);
    assume ((ring_clk != ring_past) == step);
  end

endmodule
