// ============================================================================
// amq_port_regs.sv  Partition registers, counters and domain bridges
// ============================================================================

module amq_port_regs
  import amq_pkg::*;
(
  input  logic        test_mode,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_reset_raw_n,
  input  logic        count_message,
  input  logic        count_crc_error,
  input  logic        count_header_error,
  input  logic        count_credit_error,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_raw_n,
  input  logic        count_word
);

  logic        select_id;
  logic        select_port;
  logic        select_core;
  logic        select_none;

  logic        port_req;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        port_err;
  logic        core_req;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  logic        port_target_req;
  logic [15:0] port_target_addr;
  logic        port_target_ack;
  logic [31:0] port_target_rdata;

  logic        core_target_req;
  logic        core_target_ack;

  logic [15:0] message_count;
  logic [15:0] crc_error_count;
  logic [15:0] header_error_count;
  logic [15:0] credit_error_count;
  logic [15:0] words_out_count;
  logic        word_counted;

  function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic event_seen);
    return (event_seen && (count != 16'hFFFF)) ? count + 16'd1 : count;
  endfunction

  // ==========================================================================
  // Address decode, ring_clk
  // ==========================================================================

  // Every partition register is read-only, so a write is refused at once
  assign select_id   = reg_addr == REG_ID;
  assign select_port = (reg_addr == REG_MSG_COUNT)
                    || (reg_addr == REG_CRC_ERR)
                    || (reg_addr == REG_HDR_ERR)
                    || (reg_addr == REG_CREDIT_ERR);
  assign select_core = reg_addr == REG_WORDS_OUT;
  assign select_none = !select_id && !select_port && !select_core;

  assign port_req = reg_req && select_port && !reg_write;
  assign core_req = reg_req && select_core && !reg_write;

  assign reg_ack = (reg_req && (select_id || select_none || reg_write)) || port_ack || core_ack;
  assign reg_err = select_none || reg_write || (select_port && port_err) || (select_core && core_err);

  always_comb begin
    reg_rdata = 32'd0;
    if (select_id) begin
      reg_rdata = PORT_ID;
    end else if (select_port) begin
      reg_rdata = port_rdata;
    end else if (select_core) begin
      reg_rdata = core_rdata;
    end
  end

  // ==========================================================================
  // Port domain
  // ==========================================================================

  amq_reg_bridge u_port_bridge (
    .test_mode          (test_mode),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_req           (port_req),
    .ring_write         (reg_write),
    .ring_addr          (reg_addr),
    .ring_wdata         (reg_wdata),
    .ring_ack           (port_ack),
    .ring_rdata         (port_rdata),
    .ring_err           (port_err),
    .target_clk         (port_clk),
    .target_rst_n       (port_rst_n),
    .target_reset_raw_n (port_reset_raw_n),
    .target_req         (port_target_req),
    .target_write       (),
    .target_addr        (port_target_addr),
    .target_wdata       (),
    .target_ack         (port_target_ack),
    .target_rdata       (port_target_rdata),
    .target_err         (1'b0)
  );

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      message_count      <= 16'd0;
      crc_error_count    <= 16'd0;
      header_error_count <= 16'd0;
      credit_error_count <= 16'd0;
      port_target_ack    <= 1'b0;
    end else begin
      message_count      <= saturating_increment(message_count, count_message);
      crc_error_count    <= saturating_increment(crc_error_count, count_crc_error);
      header_error_count <= saturating_increment(header_error_count, count_header_error);
      credit_error_count <= saturating_increment(credit_error_count, count_credit_error);
      port_target_ack    <= port_target_req && !port_target_ack;
    end
  end

  always_comb begin
    case (port_target_addr[4:2])
      3'd1:    port_target_rdata = {16'd0, message_count};
      3'd2:    port_target_rdata = {16'd0, crc_error_count};
      3'd3:    port_target_rdata = {16'd0, header_error_count};
      default: port_target_rdata = {16'd0, credit_error_count};
    endcase
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  amq_reg_bridge u_core_bridge (
    .test_mode          (test_mode),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_req           (core_req),
    .ring_write         (reg_write),
    .ring_addr          (reg_addr),
    .ring_wdata         (reg_wdata),
    .ring_ack           (core_ack),
    .ring_rdata         (core_rdata),
    .ring_err           (core_err),
    .target_clk         (core_clk),
    .target_rst_n       (core_rst_n),
    .target_reset_raw_n (core_reset_raw_n),
    .target_req         (core_target_req),
    .target_write       (),
    .target_addr        (),
    .target_wdata       (),
    .target_ack         (core_target_ack),
    .target_rdata       ({16'd0, words_out_count}),
    .target_err         (1'b0)
  );

  // The transfer is registered first, so word_ready does not reach the counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_counted    <= 1'b0;
      words_out_count <= 16'd0;
      core_target_ack <= 1'b0;
    end else begin
      word_counted    <= count_word;
      words_out_count <= saturating_increment(words_out_count, word_counted);
      core_target_ack <= core_target_req && !core_target_ack;
    end
  end

endmodule
