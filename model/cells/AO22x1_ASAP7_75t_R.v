// ============================================================================
// AO22x1_ASAP7_75t_R.v  Simulation model of the kit AND-OR cell
// ============================================================================
//
// Written from the cell's Liberty function ((A1 * A2) + (B1 * B2)) for the
// project's own simulator runs only. Synthesis and layout use the kit's views.

module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
