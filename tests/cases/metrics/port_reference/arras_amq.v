// ============================================================================
// arras_amq.v  Top stand-in with one port stream and its credit
// ============================================================================

module arras_amq (port_clk0, port0_axis_tvalid, port0_credit);
  input  port_clk0;
  input  port0_axis_tvalid;
  output port0_credit;

  amq_port u_port0 (.port_clk(port_clk0), .axis_tvalid(port0_axis_tvalid), .axis_credit(port0_credit));
endmodule
