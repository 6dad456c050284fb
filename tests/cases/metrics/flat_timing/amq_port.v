// ============================================================================
// amq_port.v  Partition stand-in whose core_clk arrives late
// ============================================================================

module amq_port (core_clk, word_ready, word_valid);
  input  core_clk;
  input  word_ready;
  output word_valid;

  wire late_0, late_1, late_2, late_3, late_4, late_5, late_6, late_7;

  // The partition's tree is far later than the top's, so the word_ready
  // register misses hold, which only the flat timing can see
  BUFx2_ASAP7_75t_R u_delay_0 (.A(core_clk), .Y(late_0));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late_0), .Y(late_1));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(late_6), .Y(late_7));

  DFFHQNx1_ASAP7_75t_R u_ready_flop (.CLK(late_7), .D(word_ready), .QN(word_valid));
endmodule
