// ============================================================================
// ICGx1_ASAP7_75t_R.v  Simulation model of the kit clock gate
// ============================================================================
//
// Written from the cell's Liberty function (latch_posedge_precontrol) for the
// project's own simulator runs only. Synthesis and layout use the kit's views.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
