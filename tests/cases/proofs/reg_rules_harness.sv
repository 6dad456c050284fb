// ============================================================================
// reg_rules_harness.sv  Register ring rules at the partition's ring ports
// ============================================================================

// The partition's ring node and register block, as the partition wires them,
// under a host that keeps the one-frame rule of the ARRAS-AMQ interface
// document, section 3.6. Every response that leaves ring_out is checked
// against the rules of that section and of section 4 for the partition's
// registers. The three clocks are free, apart from the assumption below that
// each ring_clk period holds at least one port_clk and one core_clk edge,
// which the specified 195.3, 900 and 100 MHz give with margin; it bounds the
// answer time alone. Port and core resets come and go at any time, each held
// for at least four edges of its own clock and of ring_clk (the specified
// 100 ns is longer). The ring reset is the first one only. The counter event
// inputs are free in every cycle. Test mode is off.

module reg_rules_harness
  import amq_pkg::*;
#(
  // Answer time limit in ring_clk cycles, and the checks asserted: bit 0 the
  // frame and error rules, bit 1 the value read, bit 2 the answer time; bit 3
  // turns on the covers of the rules' cases instead
  parameter int LIMIT  = 40,
  parameter int CHECKS = 7
) (
  input  logic       ring_clk,
  input  logic       port_clk,
  input  logic       core_clk,
  input  logic       ring_rst_n,
  input  logic       port_rst_n,
  input  logic       core_rst_n,
  input  logic       host_start,
  input  logic [7:0] host_byte,
  input  logic       count_message,
  input  logic       count_crc_error,
  input  logic       count_header_error,
  input  logic       count_credit_error,
  input  logic       count_word
);

  // ==========================================================================
  // Resets as the partition makes them
  // ==========================================================================

  logic ring_rst_sync_n;
  logic port_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_released;
  logic port_released;
  logic core_released;

  reset_length u_ring_length (
    .rst_n         (ring_rst_n),
    .clk_first     (ring_clk),
    .clk_second    (port_clk),
    .released_once (ring_released),
    .first_count   (),
    .second_count  ()
  );

  reset_length u_port_length (
    .rst_n         (port_rst_n),
    .clk_first     (port_clk),
    .clk_second    (ring_clk),
    .released_once (port_released),
    .first_count   (),
    .second_count  ()
  );

  reset_length u_core_length (
    .rst_n         (core_rst_n),
    .clk_first     (core_clk),
    .clk_second    (ring_clk),
    .released_once (core_released),
    .first_count   (),
    .second_count  ()
  );

  // The ring reset is applied once, at the start
  always @(*) begin
    if (ring_released) assume (ring_rst_n);
  end

  amq_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_rst_sync_n)
  );

  amq_reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n      (port_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (port_rst_sync_n)
  );

  amq_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  // ==========================================================================
  // Partition's ring node and register block
  // ==========================================================================

  logic        host_valid;
  logic [7:0]  host_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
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
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
  );

  // The register block under test: the original or a copy with one change
  amq_port_regs_under_test u_regs (
    .test_mode          (1'b0),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_err            (reg_err),
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_sync_n),
    .port_reset_raw_n   (port_rst_n),
    .count_message      (count_message),
    .count_crc_error    (count_crc_error),
    .count_header_error (count_header_error),
    .count_credit_error (count_credit_error),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_reset_raw_n   (core_rst_n),
    .count_word         (count_word)
  );

  // ==========================================================================
  // Host: one request frame to this node at a time
  // ==========================================================================

  // A request frame is 7 bytes on consecutive cycles, with the response bit 0
  // and the node field 0; every other bit is free. The next one starts only
  // after the last byte of the previous response has left ring_out.
  logic [2:0]  host_position;
  logic        request_open;
  logic [55:0] request_frame;
  logic [2:0]  response_position;
  logic [55:0] response_frame;
  logic [7:0]  wait_cycles;
  logic        taken;
  logic        response_last;

  assign taken         = host_valid && (host_position == 3'd6);
  assign response_last = request_open && ring_out_valid && (response_position == 3'd6);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      host_valid        <= 1'b0;
      host_data         <= 8'd0;
      host_position     <= 3'd0;
      request_open      <= 1'b0;
      request_frame     <= 56'd0;
      response_position <= 3'd0;
      response_frame    <= 56'd0;
      wait_cycles       <= 8'd0;
    end else begin
      if (host_valid) begin
        request_frame <= {request_frame[47:0], host_data};
      end
      if (taken) begin
        host_valid    <= 1'b0;
        request_open  <= 1'b1;
        wait_cycles   <= 8'd0;
      end else if (host_valid) begin
        host_position <= host_position + 3'd1;
        host_data     <= host_byte;
      end else if (!request_open && host_start) begin
        host_valid    <= 1'b1;
        host_position <= 3'd0;
        host_data     <= {host_byte[7:6], 1'b0, host_byte[4], 4'd0};
      end
      if (request_open) begin
        if (wait_cycles != 8'hFF) wait_cycles <= wait_cycles + 8'd1;
        if (ring_out_valid) begin
          response_frame    <= {response_frame[47:0], ring_out_data};
          response_position <= response_position + 3'd1;
          if (response_position == 3'd6) begin
            request_open      <= 1'b0;
            response_position <= 3'd0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // What the register held during the access
  // ==========================================================================

  logic [7:0]  request_command;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        read_request;
  logic        select_port;
  logic        select_core;
  logic [15:0] register_now;
  logic        reset_in_window;
  logic        reset_throughout;
  logic        ready_at_start;

  assign request_command = request_frame[55:48];
  assign request_address = request_frame[47:32];
  assign request_data    = {request_frame[7:0], request_frame[15:8], request_frame[23:16], request_frame[31:24]};
  assign read_request    = request_command[CMD_READ_BIT] && !request_command[CMD_WRITE_BIT];
  assign select_port     = (request_address == REG_MSG_COUNT) || (request_address == REG_CRC_ERR)
                        || (request_address == REG_HDR_ERR) || (request_address == REG_CREDIT_ERR);
  assign select_core     = request_address == REG_WORDS_OUT;

  always_comb begin
    case (request_address)
      REG_MSG_COUNT:  register_now = u_regs.message_count;
      REG_CRC_ERR:    register_now = u_regs.crc_error_count;
      REG_HDR_ERR:    register_now = u_regs.header_error_count;
      REG_CREDIT_ERR: register_now = u_regs.credit_error_count;
      default:        register_now = u_regs.words_out_count;
    endcase
  end

  reg_rules_monitor u_monitor (
    .ring_clk         (ring_clk),
    .port_clk         (port_clk),
    .core_clk         (core_clk),
    .port_rst_n       (port_rst_n),
    .core_rst_n       (core_rst_n),
    .select_core      (select_core),
    .request_open     (request_open),
    .reset_in_window  (reset_in_window),
    .reset_throughout (reset_throughout),
    .ready_at_start   (ready_at_start)
  );

  // ==========================================================================
  // Rules
  // ==========================================================================

  logic [7:0]  final_command;
  logic [15:0] final_address;
  logic [31:0] final_data;
  logic        final_error;

  // The complete response as it stands once the last byte has left
  assign final_command    = response_frame[47:40];
  assign final_address    = {response_frame[39:32], response_frame[31:24]};
  assign final_data       = {ring_out_data, response_frame[7:0], response_frame[15:8], response_frame[23:16]};
  assign final_error      = final_command[CMD_ERROR_BIT];

  always @(posedge ring_clk) begin
    if (ring_rst_sync_n && ring_released) begin
      if (CHECKS[0]) begin
        // Nothing leaves ring_out but the response to the open request
        if (!request_open) assert (!ring_out_valid);

        // A response is 7 bytes on consecutive cycles
        if (request_open && (response_position != 3'd0)) assert (ring_out_valid);
      end

      // Answer time: the response's last byte leaves ring_out within LIMIT
      // ring_clk cycles of the edge that takes the request's last byte
      if (CHECKS[2] && request_open) assert (wait_cycles < 8'(LIMIT));

      if (CHECKS[0] && response_last) begin
        // Command byte: response bit set, read and write copied, node 0
        assert (final_command[CMD_RESPONSE_BIT]);
        assert (final_command[CMD_WRITE_BIT] == request_command[CMD_WRITE_BIT]);
        assert (final_command[CMD_READ_BIT] == request_command[CMD_READ_BIT]);
        assert (final_command[3:0] == 4'd0);
        assert (final_address == request_address);

        if (!read_request) begin
          // Writes (every partition register is read-only) and requests with
          // both or neither bit: error, the request's own data
          assert (final_error);
          assert (final_data == request_data);
        end else if (request_address == REG_ID) begin
          assert (!final_error && final_data == PORT_ID);
        end else if (select_port || select_core) begin
          // Error only if the domain was in reset during the access; it must
          // be set when the domain was in reset throughout, and clear when it
          // was out of reset and settled throughout
          if (final_error) assert (final_data == 32'd0);
          if (reset_throughout) assert (final_error);
          if (ready_at_start && !reset_in_window) assert (!final_error);
        end else begin
          assert (final_error && final_data == 32'd0);
        end
      end

    end
  end

  // ==========================================================================
  // The value read
  // ==========================================================================

  // A counter read answered without the error bit returns a value that the
  // register held at some step of the open request. This is proved in parts
  // that the model checker can take one at a time:
  //   1. each capture by a bridge's target side while a request to its domain
  //      is open takes the requested register as it stands in that step
  //   2. when the node takes the answer, without the error bit, there was such
  //      a capture, and the answer is the bridge's held capture
  //   3. the response's data is the answer that the node took
  // The bridge's held capture changes only at a capture, so the answer is the
  // register's value in the step of the last capture, within the request.
  logic        port_capture;
  logic        core_capture;
  logic        port_captured_open;
  logic        core_captured_open;
  logic        node_takes;
  logic [31:0] node_answer;

  assign port_capture = u_regs.u_port_bridge.target_req && u_regs.u_port_bridge.target_ack;
  assign core_capture = u_regs.u_core_bridge.target_req && u_regs.u_core_bridge.target_ack;

  always @(posedge port_clk) begin
    if (CHECKS[1] && ring_released && port_capture && request_open && read_request && select_port) begin
      assert (u_regs.u_port_bridge.target_rdata == {16'd0, register_now});
    end
  end

  always @(posedge core_clk) begin
    if (CHECKS[1] && ring_released && core_capture && request_open && read_request && select_core) begin
      assert (u_regs.u_core_bridge.target_rdata == {16'd0, register_now});
    end
  end

  reg_rules_captures u_captures (
    .port_clk           (port_clk),
    .core_clk           (core_clk),
    .request_open       (request_open),
    .port_capture       (port_capture),
    .core_capture       (core_capture),
    .port_captured_open (port_captured_open),
    .core_captured_open (core_captured_open)
  );

  // State 2 is the node's NODE_ACCESS, in which it waits for the acknowledge
  assign node_takes = (u_ring_node.node_state == 3'd2) && reg_ack;

  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      node_answer <= 32'd0;
    end else if (node_takes) begin
      node_answer <= reg_rdata;
    end
    if (CHECKS[1] && ring_rst_sync_n && ring_released && request_open && node_takes
        && read_request && (select_port || select_core) && !reg_err) begin
      if (select_core) begin
        assert (core_captured_open);
        assert (reg_rdata == u_regs.u_core_bridge.target_rdata_held);
      end else begin
        assert (port_captured_open);
        assert (reg_rdata == u_regs.u_port_bridge.target_rdata_held);
      end
    end
    if (CHECKS[1] && ring_rst_sync_n && ring_released
        && response_last && read_request && (select_port || select_core) && !final_error) begin
      assert (final_data == node_answer);
    end
  end

  // The covers run on clocks at fixed ratios, which keeps their traces short
  if (CHECKS[3]) begin : g_fixed_clocks
    fixed_ratio_clocks u_clocks (
      .ring_clk (ring_clk),
      .port_clk (port_clk),
      .core_clk (core_clk)
    );
  end

  // ==========================================================================
  // Cases that the rules cover
  // ==========================================================================

  logic counter_read;
  assign counter_read = response_last && read_request && (select_port || select_core);

  always @(posedge ring_clk) begin
    if (CHECKS[3] && ring_rst_sync_n && ring_released) begin
      cover (counter_read && select_port && !final_error && (final_data != 32'd0));
      cover (counter_read && select_port && final_error && reset_throughout);
      cover (counter_read && select_port && reset_in_window && !reset_throughout && !final_error);
      cover (counter_read && select_port && reset_in_window && !reset_throughout && final_error);
      cover (counter_read && select_core && !final_error && (final_data != 32'd0));
      cover (response_last && read_request && (request_address == REG_ID));
      cover (response_last && !read_request);
    end
  end

endmodule
