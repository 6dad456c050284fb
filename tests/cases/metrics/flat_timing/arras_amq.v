// ============================================================================
// arras_amq.v  Top stand-in feeding one partition flop
// ============================================================================

module arras_amq (core_clk, ready_in, word_valid);
  input  core_clk;
  input  ready_in;
  output word_valid;

  wire ready_q;

  DFFHQNx1_ASAP7_75t_R u_ready_flop (.CLK(core_clk), .D(ready_in), .QN(ready_q));
  amq_port u_port0 (.core_clk(core_clk), .word_ready(ready_q), .word_valid(word_valid));
endmodule
