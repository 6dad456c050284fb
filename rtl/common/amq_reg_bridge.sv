// ============================================================================
// amq_reg_bridge.sv  Register access handshake from ring_clk to a target domain
// ============================================================================

module amq_reg_bridge (
  input  logic        test_mode,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ring_err,

  input  logic        target_clk,
  input  logic        target_rst_n,
  input  logic        target_reset_raw_n,
  output logic        target_req,
  output logic        target_write,
  output logic [15:0] target_addr,
  output logic [31:0] target_wdata,
  input  logic        target_ack,
  input  logic [31:0] target_rdata,
  input  logic        target_err
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE,
    RING_DONE
  } ring_state_t;

  ring_state_t ring_state;
  logic        request_level;
  logic        abort;
  logic        ack_level_ring;
  logic        target_reset_ring_n;
  logic        ack_level;
  logic        request_target;
  logic [31:0] target_rdata_held;
  logic        target_err_held;

  // Target reset as seen from the ring
  amq_reset_sync u_target_reset_ring (
    .clk        (ring_clk),
    .rst_n      (target_reset_raw_n),
    .test_mode  (test_mode),
    .rst_sync_n (target_reset_ring_n)
  );

  // Taken as high until seen low, so a ring reset never meets an old answer
  amq_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (ack_level),
    .data_out (ack_level_ring)
  );

  // A target that enters reset while the request is up is abandoned, and the
  // access is answered with the error bit. Every reset lasts at least ten
  // ring_clk cycles, so the level is low again before the target's request
  // synchronizer leaves reset and the abandoned access is never made.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state    <= RING_IDLE;
      request_level <= 1'b0;
      abort         <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_req && !ack_level_ring) begin
            if (target_reset_ring_n) begin
              ring_state    <= RING_REQUEST;
              request_level <= 1'b1;
              abort         <= 1'b0;
            end else begin
              ring_state <= RING_DONE;
              abort      <= 1'b1;
            end
          end
        end
        RING_REQUEST: begin
          if (!target_reset_ring_n) begin
            ring_state    <= RING_RELEASE;
            request_level <= 1'b0;
            abort         <= 1'b1;
          end else if (ack_level_ring) begin
            ring_state    <= RING_RELEASE;
            request_level <= 1'b0;
          end
        end
        RING_RELEASE: begin
          if (!ack_level_ring) begin
            ring_state <= RING_DONE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Response data is held by the target until its next request
  assign ring_ack   = ring_state == RING_DONE;
  assign ring_rdata = abort ? 32'd0 : target_rdata_held;
  assign ring_err   = abort | target_err_held;

  // ==========================================================================
  // Target side
  // ==========================================================================

  amq_sync u_request_sync (
    .clk      (target_clk),
    .rst_n    (target_rst_n),
    .data_in  (request_level),
    .data_out (request_target)
  );

  // Capture the access
  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      target_req <= 1'b0;
      ack_level  <= 1'b0;
    end else if (target_req) begin
      if (target_ack) begin
        target_req <= 1'b0;
        ack_level  <= 1'b1;
      end
    end else if (ack_level) begin
      if (!request_target) begin
        ack_level <= 1'b0;
      end
    end else if (request_target) begin
      target_req <= 1'b1;
    end
  end

  always_ff @(posedge target_clk) begin
    if (!target_req && !ack_level && request_target) begin
      target_write <= ring_write;
      target_addr  <= ring_addr;
      target_wdata <= ring_wdata;
    end
  end

  // Hold the answer
  always_ff @(posedge target_clk) begin
    if (target_req && target_ack) begin
      target_rdata_held <= target_rdata;
      target_err_held   <= target_err;
    end
  end

endmodule
