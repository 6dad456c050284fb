// ============================================================================
// amq_port.v  Partition stand-in with its port registers behind a tree
// ============================================================================

module amq_port (port_clk, axis_tvalid, axis_credit);
  input  port_clk;
  input  axis_tvalid;
  output axis_credit;

  wire tree_0, tree_1, tree_2, tree_3;
  wire valid_q;

  // Four buffers put the port registers well after the partition's pin
  BUFx2_ASAP7_75t_R u_tree_0 (.A(port_clk), .Y(tree_0));
  BUFx2_ASAP7_75t_R u_tree_1 (.A(tree_0), .Y(tree_1));
  BUFx2_ASAP7_75t_R u_tree_2 (.A(tree_1), .Y(tree_2));
  BUFx2_ASAP7_75t_R u_tree_3 (.A(tree_2), .Y(tree_3));

  DFFHQNx1_ASAP7_75t_R u_valid_flop (.CLK(tree_3), .D(axis_tvalid), .QN(valid_q));
  DFFHQNx1_ASAP7_75t_R u_credit_flop (.CLK(tree_3), .D(valid_q), .QN(axis_credit));
endmodule
