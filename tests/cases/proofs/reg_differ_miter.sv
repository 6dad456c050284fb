// ============================================================================
// reg_differ_miter.sv  Original register block against the copy under test
// ============================================================================

// Two copies of the partition's ring node, one with the original register
// block and one with the copy under test, see the same clocks, resets, counter
// events and one read request of MSG_COUNT. The clocks run at fixed ratios:
// port_clk at twice ring_clk, close to the specified 1.95, and core_clk, which
// this read does not use, at twice as well; the phase is free. The cover asks for both responses to have left
// ring_out, in different cycles or with different bytes, and its trace shows
// the cycles and both responses.

module reg_differ_miter
  import amq_pkg::*;
(
  input  logic       ring_clk,
  input  logic       port_clk,
  input  logic       core_clk,
  input  logic       count_message,
  input  logic       send_request
);

  // ==========================================================================
  // Clocks at fixed ratios, and resets from the start
  // ==========================================================================

  fixed_ratio_clocks u_clocks (
    .ring_clk (ring_clk),
    .port_clk (port_clk),
    .core_clk (core_clk)
  );

  logic [4:0] ring_count;
  logic       resets_released;
  logic       ring_rst_sync_n;
  logic       port_rst_sync_n;
  logic       core_rst_sync_n;

  initial ring_count = 5'd0;

  // Every reset is held for the first 6 ring_clk cycles, more than four edges
  // of each clock
  always_ff @(posedge ring_clk) begin
    if (ring_count != 5'd31) ring_count <= ring_count + 5'd1;
  end
  assign resets_released = ring_count >= 5'd6;

  amq_reset_sync u_ring_reset (
    .clk (ring_clk), .rst_n (resets_released), .test_mode (1'b0), .rst_sync_n (ring_rst_sync_n)
  );
  amq_reset_sync u_port_reset (
    .clk (port_clk), .rst_n (resets_released), .test_mode (1'b0), .rst_sync_n (port_rst_sync_n)
  );
  amq_reset_sync u_core_reset (
    .clk (core_clk), .rst_n (resets_released), .test_mode (1'b0), .rst_sync_n (core_rst_sync_n)
  );

  // ==========================================================================
  // One read request of MSG_COUNT, sent when send_request first rises
  // ==========================================================================

  localparam logic [55:0] REQUEST = {8'h40, REG_MSG_COUNT, 32'd0};

  logic       host_valid;
  logic [7:0] host_data;
  logic [2:0] host_position;
  logic       host_sent;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      host_valid    <= 1'b0;
      host_data     <= 8'd0;
      host_position <= 3'd0;
      host_sent     <= 1'b0;
    end else if (host_valid) begin
      host_valid    <= host_position != 3'd6;
      host_position <= host_position + 3'd1;
      host_data     <= (host_position == 3'd6) ? 8'd0 : REQUEST[8 * (5 - host_position) +: 8];
    end else if (!host_sent && send_request) begin
      host_valid    <= 1'b1;
      host_sent     <= 1'b1;
      host_position <= 3'd0;
      host_data     <= REQUEST[55:48];
    end
  end

  // ==========================================================================
  // The two copies
  // ==========================================================================

  logic       ring_out_valid [2];
  logic [7:0] ring_out_data  [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_err;

    amq_ring_node u_ring_node (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_sync_n),
      .ring_in_valid  (host_valid),
      .ring_in_data   (host_data),
      .ring_out_valid (ring_out_valid[side]),
      .ring_out_data  (ring_out_data[side]),
      .reg_req        (reg_req),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_ack        (reg_ack),
      .reg_rdata      (reg_rdata),
      .reg_err        (reg_err)
    );

    if (side == 0) begin : g_original
      amq_port_regs u_regs (
        .test_mode (1'b0), .ring_clk (ring_clk), .ring_rst_n (ring_rst_sync_n),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_err (reg_err),
        .port_clk (port_clk), .port_rst_n (port_rst_sync_n), .port_reset_raw_n (resets_released),
        .count_message (count_message), .count_crc_error (1'b0), .count_header_error (1'b0),
        .count_credit_error (1'b0),
        .core_clk (core_clk), .core_rst_n (core_rst_sync_n), .core_reset_raw_n (resets_released),
        .count_word (1'b0)
      );
    end else begin : g_under_test
      amq_port_regs_under_test u_regs (
        .test_mode (1'b0), .ring_clk (ring_clk), .ring_rst_n (ring_rst_sync_n),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_err (reg_err),
        .port_clk (port_clk), .port_rst_n (port_rst_sync_n), .port_reset_raw_n (resets_released),
        .count_message (count_message), .count_crc_error (1'b0), .count_header_error (1'b0),
        .count_credit_error (1'b0),
        .core_clk (core_clk), .core_rst_n (core_rst_sync_n), .core_reset_raw_n (resets_released),
        .count_word (1'b0)
      );
    end
  end

  // ==========================================================================
  // Both responses, with the cycle in which each began to leave ring_out
  // ==========================================================================

  logic [7:0]  cycle;
  (* keep *) logic [7:0] request_cycle;
  logic [7:0]  original_first_cycle;
  logic [7:0]  held_first_cycle;
  logic [3:0]  original_bytes;
  logic [3:0]  held_bytes;
  logic [55:0] original_response;
  logic [55:0] held_response;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      cycle                <= 8'd0;
      request_cycle        <= 8'd0;
      original_first_cycle <= 8'd0;
      held_first_cycle     <= 8'd0;
      original_bytes       <= 4'd0;
      held_bytes           <= 4'd0;
      original_response    <= 56'd0;
      held_response        <= 56'd0;
    end else begin
      if (cycle != 8'hFF) cycle <= cycle + 8'd1;
      if (host_valid && host_position == 3'd6) request_cycle <= cycle;
      if (ring_out_valid[0] && original_bytes != 4'd7) begin
        if (original_bytes == 4'd0) original_first_cycle <= cycle;
        original_bytes    <= original_bytes + 4'd1;
        original_response <= {original_response[47:0], ring_out_data[0]};
      end
      if (ring_out_valid[1] && held_bytes != 4'd7) begin
        if (held_bytes == 4'd0) held_first_cycle <= cycle;
        held_bytes    <= held_bytes + 4'd1;
        held_response <= {held_response[47:0], ring_out_data[1]};
      end
    end
  end

  // Both responses complete, in different cycles or with different bytes
  always @(posedge ring_clk) begin
    if (ring_rst_sync_n) begin
      cover ((original_bytes == 4'd7) && (held_bytes == 4'd7)
          && ((original_first_cycle != held_first_cycle) || (original_response != held_response)));
    end
  end

endmodule
