// ============================================================================
// amq_ring_node.sv  Register ring node with hop-count addressing
// ============================================================================

module amq_ring_node
  import amq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam int LAST_BYTE = FRAME_BYTES - 1;

  typedef enum logic [1:0] {
    PASS_FORWARD,
    PASS_CONSUME,
    PASS_DISCARD
  } pass_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_ACCESS,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  node_state_t node_state;
  pass_t       pass_mode;
  pass_t       byte_pass;
  logic [2:0]  in_position;
  logic [2:0]  send_position;
  logic [55:0] frame;

  logic        frame_start;
  logic        start_request;
  logic        start_for_node;
  logic        frame_complete;
  logic        command_valid;
  logic [7:0]  response_command;
  logic        input_idle;

  // ==========================================================================
  // Input framing
  // ==========================================================================

  assign frame_start    = ring_in_valid && (in_position == 3'd0);
  assign start_request  = frame_start && !ring_in_data[CMD_RESPONSE_BIT];
  assign start_for_node = start_request && (ring_in_data[3:0] == 4'd0);
  assign input_idle     = !ring_in_valid && (in_position == 3'd0);

  // A gap in valid ends any frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      in_position <= 3'd0;
    end else if (in_position == 3'(LAST_BYTE)) begin
      in_position <= 3'd0;
    end else begin
      in_position <= in_position + 3'd1;
    end
  end

  // Requests that meet a busy node are dropped
  always_comb begin
    byte_pass = pass_mode;
    if (frame_start) begin
      if (node_state == NODE_SEND) begin
        byte_pass = PASS_DISCARD;
      end else if (start_for_node) begin
        byte_pass = (node_state == NODE_IDLE) ? PASS_CONSUME : PASS_DISCARD;
      end else begin
        byte_pass = PASS_FORWARD;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pass_mode <= PASS_FORWARD;
    end else if (frame_start) begin
      pass_mode <= byte_pass;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (node_state == NODE_SEND) begin
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_valid <= ring_in_valid && (byte_pass == PASS_FORWARD);
    end
  end

  // Hop count drops by one at every node a request passes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
    end else if (node_state == NODE_SEND) begin
      ring_out_data <= frame[55:48];
    end else if (start_request) begin
      ring_out_data <= {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Frame register
  // ==========================================================================

  assign frame_complete = (node_state == NODE_RECEIVE) && ring_in_valid && (in_position == 3'(LAST_BYTE));
  assign command_valid  = frame[48 + CMD_WRITE_BIT] ^ frame[48 + CMD_READ_BIT];

  // A request that is neither a read nor a write is answered with an error
  always_comb begin
    response_command                   = 8'd0;
    response_command[CMD_WRITE_BIT]    = frame[48 + CMD_WRITE_BIT];
    response_command[CMD_READ_BIT]     = frame[48 + CMD_READ_BIT];
    response_command[CMD_RESPONSE_BIT] = 1'b1;
    response_command[CMD_ERROR_BIT]    = !command_valid || reg_err;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && (byte_pass == PASS_CONSUME)) begin
      frame <= {frame[47:0], ring_in_data};
    end else if (node_state == NODE_SEND) begin
      frame <= {frame[47:0], 8'd0};
    end else if ((node_state == NODE_ACCESS) && (reg_ack || !command_valid)) begin
      frame[55:48] <= response_command;
      if (command_valid && !reg_write && reg_err) begin
        frame[31:0] <= 32'd0;
      end else if (command_valid && !reg_write) begin
        frame[31:0] <= {reg_rdata[7:0], reg_rdata[15:8], reg_rdata[23:16], reg_rdata[31:24]};
      end
    end
  end

  assign reg_req   = (node_state == NODE_ACCESS) && command_valid;
  assign reg_write = frame[48 + CMD_WRITE_BIT];
  assign reg_addr  = frame[47:32];
  assign reg_wdata = {frame[7:0], frame[15:8], frame[23:16], frame[31:24]};

  // ==========================================================================
  // Node sequence
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_state    <= NODE_IDLE;
      send_position <= 3'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (ring_in_valid && (byte_pass == PASS_CONSUME)) begin
            node_state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (frame_complete) begin
            node_state <= NODE_ACCESS;
          end else if (!ring_in_valid) begin
            node_state <= NODE_IDLE;
          end
        end
        NODE_ACCESS: begin
          if (reg_ack || !command_valid) begin
            node_state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (input_idle) begin
            node_state    <= NODE_SEND;
            send_position <= 3'd0;
          end
        end
        NODE_SEND: begin
          send_position <= send_position + 3'd1;
          if (send_position == 3'(LAST_BYTE)) begin
            node_state <= NODE_IDLE;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

endmodule
