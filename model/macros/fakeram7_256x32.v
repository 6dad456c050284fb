// ============================================================================
// fakeram7_256x32.v  Overwrite model of the 256x32 kit RAM
// ============================================================================

// Enabled edges of the model, for the testbench. Every rising edge of clk is
// counted, so that the bench can place each access on an edge of its own.
package fakeram7_256x32_log_pkg;

  typedef struct {
    longint      clock_edge;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  longint  clock_edges = 0;
  access_t accesses [$];

endpackage

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // rd_out holds through write and idle cycles
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // Control known while enabled
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      assert (!$isunknown({ce_in, we_in, addr_in}))
        else $error("fakeram7_256x32: unknown control, ce_in=%b we_in=%b addr_in=%h", ce_in, we_in, addr_in);
    end
  end

  // Enabled edges
  always @(posedge clk) begin
    fakeram7_256x32_log_pkg::access_t access;
    fakeram7_256x32_log_pkg::clock_edges++;
    if (ce_in !== 1'b0) begin
      access.clock_edge = fakeram7_256x32_log_pkg::clock_edges;
      access.write      = we_in;
      access.address    = addr_in;
      access.data       = wd_in;
      fakeram7_256x32_log_pkg::accesses.push_back(access);
    end
  end

endmodule
