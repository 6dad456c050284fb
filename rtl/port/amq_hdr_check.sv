// ============================================================================
// amq_hdr_check.sv  Header field, tkeep and tlast checks
// ============================================================================

module amq_hdr_check
  import amq_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_rst_n,

  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [31:0]          beat_keep,
  input  logic                 beat_last,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [1:0]           beat_position,

  output logic                 header_error,
  output logic                 half_beat,
  output logic [DESC_BITS-1:0] descriptor
);

  logic [3:0] version;
  logic [2:0] word_count;
  logic [6:0] byte_count;
  logic       reserved_clear;
  logic       version_ok;
  logic       word_count_ok;
  logic       byte_count_ok;
  logic [1:0] final_position;
  logic       first_error;

  logic       word_count_even;
  logic [1:0] final_position_held;
  logic       final_beat;
  logic       later_error;

  // ==========================================================================
  // First beat
  // ==========================================================================

  assign version    = beat_data[HDR_VERSION_LSB +: 4];
  assign word_count = beat_data[HDR_WCOUNT_LSB +: 3];
  assign byte_count = beat_data[HDR_BYTES_LSB +: 7];

  assign reserved_clear = !beat_data[15] && (beat_data[31:23] == 9'd0) && (beat_data[95:64] == 32'd0);
  assign version_ok     = version == HDR_VERSION;
  assign word_count_ok  = (word_count != 3'd0) && (word_count <= 3'(MAX_WORDS));

  // Bytes in 16*(wc-1)+1 .. 16*wc
  assign byte_count_ok = (byte_count != 7'd0) && (3'((byte_count - 7'd1) >> 4) == word_count - 3'd1);

  // Beats after the first: wc 2 and 3 take one more, wc 4 takes two
  always_comb begin
    case (word_count)
      3'd1:    final_position = 2'd0;
      3'd2:    final_position = 2'd1;
      3'd3:    final_position = 2'd1;
      default: final_position = 2'd2;
    endcase
  end

  assign first_error = !reserved_clear
                    || !version_ok
                    || !word_count_ok
                    || !byte_count_ok
                    || (beat_keep != 32'hFFFF_FFFF)
                    || (beat_last != (final_position == 2'd0));

  assign descriptor[DESC_HANDLER_LSB +: 8] = beat_data[HDR_HANDLER_LSB +: 8];
  assign descriptor[DESC_WCOUNT_LSB +: 3]  = word_count;
  assign descriptor[DESC_BYTES_LSB +: 7]   = byte_count;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      word_count_even     <= 1'b0;
      final_position_held <= 2'd0;
    end else if (beat_valid && beat_first) begin
      word_count_even     <= !word_count[0];
      final_position_held <= final_position;
    end
  end

  // ==========================================================================
  // Later beats
  // ==========================================================================

  // A final beat after the first that carries one word has the low half only
  assign final_beat = beat_position == final_position_held;
  assign half_beat  = !beat_first && final_beat && word_count_even;

  assign later_error = (beat_last != final_beat)
                    || (half_beat && (beat_keep != 32'h0000_FFFF))
                    || (!half_beat && (beat_keep != 32'hFFFF_FFFF));

  assign header_error = beat_first ? first_error : later_error;

endmodule
