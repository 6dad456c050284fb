// ============================================================================
// amq_tb_ring_host.sv  Register ring host with one frame outstanding
// ============================================================================

`timescale 1ns / 1ps

module amq_tb_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import amq_ref_pkg::*;
  import amq_tb_pkg::*;

  localparam int FRAME_BYTES = 7;

  typedef logic [8*FRAME_BYTES-1:0] frame_t;

  frame_t     received [$];
  frame_t     partial;
  int         partial_bytes;
  bit         expect_frames;
  int         cycles_in_reset;

  // ==========================================================================
  // Frames at ring_out
  // ==========================================================================

  initial begin
    partial = '0;
    partial_bytes = 0;
    expect_frames = 0;
    cycles_in_reset = 0;
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        cycles_in_reset++;
        if (cycles_in_reset >= 2 && ring_out_valid !== 1'b0)
          fail("ring_out_valid is not low during ring reset");
        partial_bytes = 0;
      end else if (ring_out_valid === 1'b1) begin
        cycles_in_reset = 0;
        partial[8*partial_bytes +: 8] = ring_out_data;
        partial_bytes++;
        if (partial_bytes == FRAME_BYTES) begin
          if (!expect_frames)
            fail($sformatf("frame at ring_out with no access outstanding (command %02h)", partial[7:0]));
          received.push_back(partial);
          partial_bytes = 0;
        end
      end else begin
        cycles_in_reset = 0;
        if (partial_bytes != 0 && !ring_reset_window)
          fail($sformatf("frame at ring_out ended after %0d bytes", partial_bytes));
        partial_bytes = 0;
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  task automatic send_frame(amq_reg_request request);
    frame_t frame;
    frame = {request.data, 8'(request.address), 8'(request.address >> 8), request.command};
    for (int i = 0; i < request.frame_bytes; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        while ($realtime < request.start_time - 0.001)
          @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      if (i == 0)
        host_frame_start = $realtime;
    end
  endtask

  function automatic void take_reply(amq_reg_request request, frame_t reply);
    request.timed_out = 0;
    request.reply_command = reply[7:0];
    request.reply_address = {reply[15:8], reply[23:16]};
    request.reply_data = reply[55:24];
  endfunction

  // Sends one request frame, and the frame that follows it if any, and waits
  // for the frames that come back. A request whose frame does not come back
  // within the time-out is left with timed_out set.
  task automatic serve(amq_reg_request request);
    frame_t reply;
    int waited;
    int expected;
    received.delete();
    expect_frames = 1;
    hmap_check.request_started(request.command, request.address, request.data, request.frame_bytes);
    send_frame(request);
    expected = 1;
    if (request.follow != null) begin
      expected = 2;
      for (int i = 0; i < request.follow_gap; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'(rng.next64());
      end
      send_frame(request.follow);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(rng.next64());
    waited = 0;
    while (received.size() < expected && waited < request.timeout_cycles) begin
      @(negedge ring_clk);
      ring_in_data = 8'(rng.next64());
      waited++;
    end
    request.timed_out = (received.size() == 0);

    // A second frame is matched to its request by the address it carries
    if (request.follow == null) begin
      if (!request.timed_out)
        take_reply(request, received.pop_front());
    end else begin
      request.timed_out = 1;
      request.follow.timed_out = 1;
      while (received.size() != 0) begin
        reply = received.pop_front();
        if (request.timed_out && {reply[15:8], reply[23:16]} == 16'(request.address))
          take_reply(request, reply);
        else if (request.follow.timed_out && {reply[15:8], reply[23:16]} == 16'(request.follow.address))
          take_reply(request.follow, reply);
        else
          fail($sformatf("frame %014h at ring_out answers neither request %02h %04h nor %02h %04h", reply,
                         request.command, request.address, request.follow.command, request.follow.address));
      end
      request.follow.done = 1;
    end

    expect_frames = 0;
    hmap_check.request_done(request.command, request.address, request.data, request.timed_out,
                            request.reply_command);
    request.done = 1;
    if (received.size() != 0)
      fail($sformatf("request %02h address %04h returned %0d extra frames", request.command, request.address,
                     received.size()));
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    forever begin
      @(negedge ring_clk);
      if (reg_requests.size() != 0)
        serve(reg_requests.pop_front());
    end
  end

endmodule
