// ============================================================================
// amq_crc32.sv  Running CRC-32 over a message, checked at its end
// ============================================================================

module amq_crc32
  import amq_pkg::*;
(
  input  logic                 port_clk,

  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 half_beat,

  output logic                 crc_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT   = 32'hFFFF_FFFF;

  logic [31:0]  crc_state;
  logic [31:0]  crc_field;
  logic [31:0]  step_state;
  logic [127:0] low_half;
  logic [31:0]  after_low;
  logic [31:0]  after_high;
  logic [31:0]  crc_next;
  logic [31:0]  expected;

  // Reflected CRC, bit 0 of byte 0 first
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 128; i++) begin
      crc = (crc >> 1) ^ (POLYNOMIAL & {32{crc[0] ^ data[i]}});
    end
    return crc;
  endfunction

  // The header's own CRC field counts as zero
  assign step_state = beat_first ? CRC_INIT : crc_state;
  assign low_half   = beat_first ? {32'd0, beat_data[95:0]} : beat_data[127:0];

  // Two 128-bit steps in series, so the half beat shares the first
  assign after_low  = crc_step(step_state, low_half);
  assign after_high = crc_step(after_low, beat_data[255:128]);
  assign crc_next   = half_beat ? after_low : after_high;

  always_ff @(posedge port_clk) begin
    if (beat_valid) begin
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge port_clk) begin
    if (beat_valid && beat_first) begin
      crc_field <= beat_data[HDR_CRC_LSB +: 32];
    end
  end

  assign expected  = beat_first ? beat_data[HDR_CRC_LSB +: 32] : crc_field;
  assign crc_match = ~crc_next == expected;

endmodule
