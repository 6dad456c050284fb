// ============================================================================
// reset_length.v  Raw reset held over enough edges of two clocks
// ============================================================================

module reset_length #(
  parameter EDGES = 4
) (
  input rst_n,
  input clk_first,
  input clk_second,
  output released_once,
  output [3:0] first_count,
  output [3:0] second_count
);

  reg       rst_n_past;
  reg       clk_first_past;
  reg       clk_second_past;
  reg [3:0] first_edges;
  reg [3:0] second_edges;
  reg       released;

  // Four edges of each clock cover a synchronizer's three. The specified
  // 100 ns is far longer, so every legal reset is among those allowed here.
  initial assume (!rst_n);

  // Rising edges of each clock since the reset was asserted
  always @($global_clock) begin
    rst_n_past      <= rst_n;
    clk_first_past  <= clk_first;
    clk_second_past <= clk_second;
    if (rst_n) begin
      first_edges  <= 0;
      second_edges <= 0;
    end else begin
      if (clk_first && !clk_first_past && first_edges != EDGES) first_edges <= first_edges + 1;
      if (clk_second && !clk_second_past && second_edges != EDGES) second_edges <= second_edges + 1;
    end
    if (rst_n && !rst_n_past) released <= 1'b1;
  end

  initial begin
    rst_n_past   = 1'b0;
    first_edges  = 0;
    second_edges = 0;
    released     = 1'b0;
  end

  always @(*) begin
    if (rst_n && !rst_n_past) assume (first_edges == EDGES && second_edges == EDGES);
  end

  // Lemma for induction: a reset that is off for a second step was released
  always @(*) begin
    if (rst_n && rst_n_past) assert (released);
  end

  assign released_once = released;
  // Counts include an edge in the present step, which flops have taken
  assign first_count   = first_edges + {3'd0, !rst_n && clk_first && !clk_first_past};
  assign second_count  = second_edges + {3'd0, !rst_n && clk_second && !clk_second_past};

endmodule
