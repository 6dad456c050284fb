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

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
