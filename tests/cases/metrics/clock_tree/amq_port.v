// ============================================================================
// amq_port.v  Partition stand-in with late port_clk and ring_clk branches
// ============================================================================

module amq_port (port_clk, core_clk, ring_clk, axis_tvalid, ring_in_valid, word_valid, ring_out_valid);
  input  port_clk;
  input  core_clk;
  input  ring_clk;
  input  axis_tvalid;
  input  ring_in_valid;
  output word_valid;
  output ring_out_valid;

  wire late_0, late_1, late_2, late_3, late_4, late_5, late_6, late_7, late_8, late_9;
  wire ring_late_0, ring_late_1, ring_late_2, ring_late_3, ring_late_4;
  wire ring_late_5, ring_late_6, ring_late_7, ring_late_8, ring_late_9;
  wire early_q, late_q, ring_early_q;

  // Ten buffers delay one port_clk branch well past the skew limit
  BUFx2_ASAP7_75t_R u_delay_0 (.A(port_clk), .Y(late_0));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late_0), .Y(late_1));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(late_7), .Y(late_8));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(late_8), .Y(late_9));

  // And one ring_clk branch
  BUFx2_ASAP7_75t_R u_ring_delay_0 (.A(ring_clk), .Y(ring_late_0));
  BUFx2_ASAP7_75t_R u_ring_delay_1 (.A(ring_late_0), .Y(ring_late_1));
  BUFx2_ASAP7_75t_R u_ring_delay_2 (.A(ring_late_1), .Y(ring_late_2));
  BUFx2_ASAP7_75t_R u_ring_delay_3 (.A(ring_late_2), .Y(ring_late_3));
  BUFx2_ASAP7_75t_R u_ring_delay_4 (.A(ring_late_3), .Y(ring_late_4));
  BUFx2_ASAP7_75t_R u_ring_delay_5 (.A(ring_late_4), .Y(ring_late_5));
  BUFx2_ASAP7_75t_R u_ring_delay_6 (.A(ring_late_5), .Y(ring_late_6));
  BUFx2_ASAP7_75t_R u_ring_delay_7 (.A(ring_late_6), .Y(ring_late_7));
  BUFx2_ASAP7_75t_R u_ring_delay_8 (.A(ring_late_7), .Y(ring_late_8));
  BUFx2_ASAP7_75t_R u_ring_delay_9 (.A(ring_late_8), .Y(ring_late_9));

  DFFHQNx1_ASAP7_75t_R u_early_flop (.CLK(port_clk), .D(axis_tvalid), .QN(early_q));
  DFFHQNx1_ASAP7_75t_R u_late_flop (.CLK(late_9), .D(early_q), .QN(late_q));
  DFFHQNx1_ASAP7_75t_R u_core_flop (.CLK(core_clk), .D(late_q), .QN(word_valid));
  DFFHQNx1_ASAP7_75t_R u_ring_early_flop (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_early_q));
  DFFHQNx1_ASAP7_75t_R u_ring_late_flop (.CLK(ring_late_9), .D(ring_early_q), .QN(ring_out_valid));
endmodule
