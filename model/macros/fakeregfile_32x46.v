// ============================================================================
// fakeregfile_32x46.v  Overwrite model of the 32x46 kit register file
// ============================================================================

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, old contents on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Both ports take core_clk in this design, so every write edge is also a
  // read edge. The times are compared at the falling edge, after both rising
  // edges of one instant have been seen in either order.
  realtime read_rise = 0.0;
  realtime write_rise = 0.0;

  always @(posedge rclk) begin
    read_rise = $realtime;
  end

  always @(posedge wclk) begin
    write_rise = $realtime;
  end

  always @(negedge wclk) begin
    assert (write_rise == read_rise)
      else $error("fakeregfile_32x46: write clock rose at %0t, away from the read clock (last rise %0t)", write_rise,
                  read_rise);
  end

  // Control known while enabled
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      assert (!$isunknown({wen_in, waddr_in}))
        else $error("fakeregfile_32x46: unknown write control, wen_in=%b waddr_in=%h", wen_in, waddr_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      assert (!$isunknown({ren_in, raddr_in}))
        else $error("fakeregfile_32x46: unknown read control, ren_in=%b raddr_in=%h", ren_in, raddr_in);
    end
  end

endmodule
