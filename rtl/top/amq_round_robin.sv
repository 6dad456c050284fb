// ============================================================================
// amq_round_robin.sv  Round-robin arbiter with log-depth priority
// ============================================================================

module amq_round_robin #(
  parameter int WIDTH      = 4,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic                  grant_valid,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic [WIDTH-1:0] next_above;

  // Prefix OR toward higher bits, log depth
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // Lowest set bit
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  // Grant after the last winner
  assign masked       = request & above_last;
  assign masked_first = lowest(masked);
  assign plain_first  = lowest(request);
  assign grant        = (|masked) ? masked_first : plain_first;
  assign grant_valid  = |request;

  always_comb begin
    grant_index = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (grant[index]) begin
        grant_index = grant_index | INDEX_BITS'(index);
      end
    end
  end

  // Pointer
  assign next_above = prefix_or(grant) << 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && grant_valid) begin
      above_last <= next_above;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) grant_valid == (grant != '0));

endmodule
