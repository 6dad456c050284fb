// ============================================================================
// amq_reset_sync.sv  Active-low reset synchronizer with test bypass
// ============================================================================

module amq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset directly in test mode. The bypass is a kit cell,
  // so that synthesis cannot add a consensus term, which would keep a path
  // from rst_n to the synchronized reset while test_mode is 0.
  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_sync_n),
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage[1])
  );

endmodule
