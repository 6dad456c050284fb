// ============================================================================
// amq_tb_runs_pkg.sv  Steps and runs of the testbench, by +test=NAME
// ============================================================================

`timescale 1ns / 1ps

package amq_tb_runs_pkg;

  import amq_ref_pkg::*;
  import amq_tb_pkg::*;

  // Minimum asserted length of every reset
  localparam realtime RESET_NS = 100.0;

  // Messages sent up to this long before a reset may still be inside the
  // port FIFO or the word interface, so they may be lost
  localparam realtime IN_FLIGHT_NS = 1500.0;

  // Beat to doorbell without contention: 5 port_clk cycles in the partition
  // (input register, check and CRC, commit, half a cycle of sampling), about
  // 7 core cycles of crossing and read, 8 to stored and counted, 3 to the
  // doorbell's transfer
  localparam realtime LATENCY_BOUND_NS = 5 * 5.12 + 18 * 1.111;

  // First effect of each reset's release, in edges of the clock that sees
  // it, edge 1 being the first rising edge after the release
  localparam int CREDIT_FIRST_EDGE = 19;
  localparam int CORE_READY_EDGE   = 259;
  localparam int RING_FIRST_EDGE   = 3;
  localparam int HANDOVER_EDGE     = 3;

  // Core reset held in test mode, above the 259 scan_clk cycles of a walk
  localparam realtime CAPTURE_HOLD_NS = 3000.0;

  class amq_tb_runs;

    int reset_rings = 8;

    // ========================================================================
    // Cycles
    // ========================================================================

    task automatic core_cycles(int count);
      repeat (count)
        @(core_tick);
    endtask

    task automatic port_cycles(int port, int count);
      repeat (count)
        @(port_tick[port]);
    endtask

    task automatic ring_cycles(int count);
      repeat (count)
        @(ring_tick);
    endtask

    // Waits for the next falling edge, never one already past
    task automatic next_core_fall();
      longint seen;
      seen = core_falls;
      wait (core_falls != seen);
    endtask

    task automatic next_port_fall(int port);
      longint seen;
      seen = port_falls[port];
      wait (port_falls[port] != seen);
    endtask

    task automatic next_ring_fall();
      longint seen;
      seen = ring_falls;
      wait (ring_falls != seen);
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    // Posts one request to the host and waits until it has been served
    task automatic ring_request(logic [7:0] command, int address, logic [31:0] data, int timeout_cycles,
                                output amq_reg_request request);
      request = new(command, address, data, timeout_cycles);
      reg_requests.push_back(request);
      while (!request.done)
        @(ring_tick);
    endtask

    task automatic reg_access(int node, bit write, int address, logic [31:0] data, bit expect_error,
                              output logic [31:0] reply);
      amq_reg_request request;
      ring_request({write, !write, 2'b00, 4'(node)}, address, data, 400, request);
      request.check_reply(expect_error);
      reply = request.reply_data;
    endtask

    task automatic reg_write(int node, int address, logic [31:0] data);
      logic [31:0] reply;
      reg_access(node, 1, address, data, 0, reply);
    endtask

    task automatic reg_read(int node, int address, output logic [31:0] data);
      reg_access(node, 0, address, '0, 0, data);
    endtask

    task automatic reg_expect(int node, int address, logic [31:0] expected, logic [31:0] mask, string name);
      amq_reg_request request;
      ring_request({2'b01, 2'b00, 4'(node)}, address, '0, 400, request);
      request.check_reply(0);
      request.check_value(expected, mask, name);
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    task automatic set_handler(int handler, logic [31:0] entry);
      reg_write(0, REG_HMAP_INDEX, 32'(handler));
      reg_write(0, REG_HMAP_DATA, entry);
      scoreboard.map.entry[handler] = entry;
    endtask

    task automatic set_ring(int ring, int count_limit, int byte_limit, int age_limit);
      reg_write(0, reg_ring_limits(ring), {12'd0, 12'(byte_limit), 8'(count_limit)});
      reg_write(0, reg_ring_age(ring), {16'd0, 16'(age_limit)});
      scoreboard.ring[ring].count_limit = count_limit;
      scoreboard.ring[ring].byte_limit = byte_limit;
      scoreboard.ring[ring].age_limit = age_limit;
    endtask

    task automatic set_tick_period(int cycles);
      reg_write(0, REG_CONTROL, 32'(cycles));
    endtask

    // The model takes a new age limit before the write, because a batch that
    // opened without one expires as soon as the write lands
    task automatic set_age(int ring, int age_limit);
      scoreboard.ring[ring].age_limit = age_limit;
      reg_write(0, reg_ring_age(ring), {16'd0, 16'(age_limit)});
    endtask

    task automatic set_count_limit(int ring, int count_limit);
      reg_write(0, reg_ring_limits(ring), {24'd0, 8'(count_limit)});
      scoreboard.ring[ring].count_limit = count_limit;
      scoreboard.ring[ring].byte_limit = 0;
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic wait_core_ready(int timeout_cycles);
      int waited;
      waited = 0;
      while (!(core_ready) && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      if (waited >= timeout_cycles)
        fail($sformatf("core not ready %0d cycles after reset", timeout_cycles));
      check(waited <= 302, $sformatf("initialization walk took %0d core cycles, more than 300", waited));
    endtask

    task automatic wait_credits(int timeout_cycles);
      int waited;
      waited = 0;
      while (waited < timeout_cycles) begin
        bit full;
        full = 1;
        for (int p = 0; p < NUM_PORTS; p++)
          if (port_reset_drive[p] && mac_credits[p] != PORT_CREDITS)
            full = 0;
        if (full)
          return;
        @(core_tick);
        waited++;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        check(!port_reset_drive[p] || mac_credits[p] == PORT_CREDITS,
              $sformatf("port %0d holds %0d credits when idle, expected %0d", p, mac_credits[p], PORT_CREDITS));
    endtask

    // Power-up: every reset together for the given length, then the
    // initialization walk. The ports are released after the core, so that their
    // initial credits are not held back by the core reset.
    task automatic start_up_with(realtime length);
      core_reset_drive = 1'b0;
      ring_reset_drive = 1'b0;
      port_reset_drive = 4'b0000;
      core_in_reset = 1;
      #(length);
      ring_reset_drive = 1'b1;
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      #(20.0);
      port_reset_drive = 4'b1111;
      wait_core_ready(2000);
      reg_expect(0, REG_STATUS, 32'h1, 32'h1, "STATUS init done");
      wait_credits(400);
    endtask

    task automatic start_up();
      start_up_with(RESET_NS * 2);
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    task automatic send(amq_message message);
      send_queue[message.port].push_back(message);
    endtask

    function automatic bit macs_busy();
      for (int p = 0; p < NUM_PORTS; p++)
        if (mac_busy[p] || send_queue[p].size() != 0)
          return 1;
      return 0;
    endfunction

    task automatic wait_sent(int timeout_cycles);
      int waited;
      waited = 0;
      while (macs_busy() && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      if (macs_busy())
        fail($sformatf("MACs still sending after %0d core cycles", timeout_cycles));
    endtask

    function automatic bit cores_idle();
      return core_agent.heads_returned() && !core_agent.cons_busy;
    endfunction

    // Every message that should commit has been seen in a batch and every
    // head is back
    task automatic drain(int timeout_cycles);
      int waited;
      waited = 0;
      wait_sent(timeout_cycles);
      while ((scoreboard.unresolved() != 0 || !cores_idle()) && waited < timeout_cycles) begin
        core_cycles(16);
        waited += 16;
      end
      check(scoreboard.unresolved() == 0, $sformatf("%0d messages still outstanding after %0d core cycles",
                                                    scoreboard.unresolved(), timeout_cycles));
      check(cores_idle(), "batches or head returns still outstanding at the end of the drain");
      wait_credits(400);
      hmap_check.checkpoint();
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    task automatic check_port_counters(int port);
      logic [31:0] value;
      int node;
      node = port + 1;
      reg_read(node, REG_MSG_COUNT, value);
      scoreboard.msg_count[port].compare(int'(value), "");
      reg_read(node, REG_CRC_ERR, value);
      scoreboard.crc_err[port].compare(int'(value), "");
      reg_read(node, REG_HDR_ERR, value);
      scoreboard.hdr_err[port].compare(int'(value), "");
      reg_read(node, REG_CREDIT_ERR, value);
      scoreboard.credit_err[port].compare(int'(value), "");
      reg_read(node, REG_WORDS_OUT, value);
      scoreboard.words_out[port].compare(int'(value), "");
    endtask

    task automatic check_top_counters();
      logic [31:0] value;
      reg_read(0, REG_DROP_HANDLER, value);
      scoreboard.drop_handler.compare(int'(value), "");
      reg_read(0, REG_DROP_LENGTH, value);
      scoreboard.drop_length.compare(int'(value), "");
      reg_read(0, REG_CONS_ERR, value);
      scoreboard.cons_err.compare(int'(value), "");
      reg_read(0, REG_AXI_ERR, value);
      scoreboard.axi_err.compare(int'(value), "");
    endtask

    task automatic check_heads(int first_ring, int last_ring);
      for (int r = first_ring; r <= last_ring; r++)
        reg_expect(0, reg_ring_head(r), {21'd0, scoreboard.ring[r].head}, 32'h0000_07FF,
                   $sformatf("RING_HEAD %0d", r));
    endtask

    task automatic check_all_counters();
      for (int p = 0; p < NUM_PORTS; p++)
        check_port_counters(p);
      check_top_counters();
    endtask

    // ========================================================================
    // End of run
    // ========================================================================

    task automatic finish_run(string name);
      scoreboard.final_check();
      hmap_check.process();
      $display("run %s: handler map enabled for %0d walks, %0d message reads (%0d of them again) and %0d register accesses",
               name, hmap_check.walks_done, hmap_check.message_reads, hmap_check.retry_reads, hmap_check.access_count);
      $display("run %s: %0d messages committed in %0d batches read and %0d not read, %0d checks, %0d core cycles",
               name, scoreboard.committed_messages, scoreboard.batches_checked, scoreboard.blind_batches, checks,
               core_cycle);
      if (errors == 0 && checks > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", errors, name);
      end
      $finish;
    endtask

    // ========================================================================
    // Message builders
    // ========================================================================

    // Header change after the CRC has been computed again over the new header
    function automatic amq_message message_with_header(int port, header_t header, int payload_words);
      amq_message message;
      message = new();
      message.id = next_message_id++;
      message.port = port;
      message.handler = int'(header.handler);
      message.words = payload_words;
      message.bytes = int'(header.byte_count);
      for (int i = 0; i < 4; i++)
        message.payload[i] = rng.word();
      message.header = header;
      message.header.crc = message_crc(header, message.payload, payload_words);
      message.build_frame();
      return message;
    endfunction

    // Frame with its tlast moved: beats beyond the new end are dropped, or
    // random beats are added
    function automatic void set_frame_beats(amq_message message, int beats);
      amq_frame frame;
      frame = new();
      for (int i = 0; i < beats; i++) begin
        if (i < message.frame.beats())
          frame.add_beat(message.frame.data[i], message.frame.keep[i], i == beats - 1);
        else
          frame.add_beat({rng.word(), rng.word()}, 32'hFFFF_FFFF, i == beats - 1);
      end
      message.frame = frame;
    endfunction

    function automatic void expect_verdict(amq_message message, verdict_t wanted, string name);
      check(message.frame.verdict() == wanted, $sformatf("model verdict of case %s is %s, expected %s", name,
                                                         message.frame.verdict().name(), wanted.name()));
    endfunction

    // ========================================================================
    // Waits
    // ========================================================================

    task automatic wait_doorbells(longint count, int timeout_cycles);
      int waited;
      waited = 0;
      while (doorbells_seen < count && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      check(doorbells_seen >= count, $sformatf("%0d doorbells after %0d core cycles, expected %0d", doorbells_seen,
                                               timeout_cycles, count));
    endtask

    task automatic wait_mac_stalled(int port, int timeout_cycles);
      int waited;
      waited = 0;
      while (!(mac_credits[port] == 0 && mac_busy[port]) && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      check(mac_credits[port] == 0, $sformatf("port %0d did not run out of credits", port));
    endtask

    // ========================================================================
    // workload: four ports at line rate, many handlers and rings
    // ========================================================================

    task automatic run_workload();
      int handlers [NUM_PORTS][$];
      longint window_beats;
      realtime start_time;
      realtime end_time;
      real line_gbps;

      start_up();
      set_tick_period(64);
      for (int r = 0; r < 16; r++)
        set_ring(r, rng.range(6, 12), rng.chance(30) ? rng.range(200, 600) : 0, rng.range(2, 6));
      for (int i = 0; i < 24; i++) begin
        int handler;
        int mask;
        handler = 17 + 9 * i;
        mask = (i < 12) ? 4'hF : ((1 << (i % 4)) | (1 << ((i + 1) % 4)));
        set_handler(handler, make_entry(i % 16, mask, 64));
        for (int p = 0; p < NUM_PORTS; p++)
          if (mask[p])
            handlers[p].push_back(handler);
      end

      db_ready_percent = 95;
      rready_percent = 97;
      core_agent.split_percent = 10;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n < 1200; n++)
          send(random_message(p, handlers[p][rng.range(0, handlers[p].size() - 1)], 1, 4));

      // Line rate: beats of committed messages sent inside a window of 2,100
      // port_clk cycles, counted once the messages are known to be committed
      port_cycles(0, 60);
      start_time = $realtime;
      line_window = 1;
      port_cycles(0, 2100);
      line_window = 0;
      end_time = $realtime;
      for (int p = 0; p < NUM_PORTS; p++)
        check(send_queue[p].size() > 0, $sformatf("port %0d ran out of messages inside the line-rate window", p));

      drain(60000);
      window_beats = 0;
      foreach (scoreboard.all_messages[i])
        if (scoreboard.all_messages[i].resolved)
          window_beats += scoreboard.all_messages[i].window_beats;
      line_gbps = real'(window_beats) * 256.0 / (end_time - start_time);
      check_all_counters();
      check_heads(0, 15);
      $display("FIGURE line_gbps %0.1f", line_gbps);
      $display("FIGURE cycles %0d", core_cycle);
    endtask

    // ========================================================================
    // saturate: port FIFOs never run dry, ingest measured at the doorbells
    // ========================================================================

    task automatic run_saturate();
      longint start_bytes;
      longint end_bytes;
      longint start_count;
      realtime start_time;
      realtime end_time;
      real ingest_gbps;

      start_up();
      for (int r = 0; r < 16; r++) begin
        set_ring(r, 1, 0, 0);
        set_handler(8'h40 + r, make_entry(r, 1 << (r / 4), 64));
        scoreboard.source_ports[r] = r / 4;
        read_one_in[r] = 6;
      end

      db_ready_percent = 100;
      rready_percent = 100;
      for (int n = 0; n < 1100; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(new_message(p, 8'h40 + 4 * p + rng.range(0, 3), 4, 64));

      // Window of 2,500 core cycles, from a falling edge to a falling edge
      wait_doorbells(400, 20000);
      start_bytes = doorbell_bytes;
      start_count = doorbells_seen;
      start_time = $realtime;
      core_cycles(2500);
      end_bytes = doorbell_bytes;
      end_time = $realtime;
      for (int p = 0; p < NUM_PORTS; p++)
        check(send_queue[p].size() > 0, $sformatf("port %0d ran out of messages inside the ingest window", p));
      ingest_gbps = real'(end_bytes - start_bytes) * 8.0 / (end_time - start_time);
      $display("saturate: %0d doorbells, %0d bytes in %0.3f ns", doorbells_seen - start_count,
               end_bytes - start_bytes, end_time - start_time);

      drain(60000);
      check_all_counters();
      $display("FIGURE ingest_gbps %0.1f", ingest_gbps);
    endtask

    // ========================================================================
    // errors: header, framing, CRC, handler and credit faults on every port
    // ========================================================================

    task automatic send_error_cases(int port, int good_handler, ref int cases);
      header_t header;
      amq_message message;
      int kind;
      int flip;

      for (kind = 0; kind < 29; kind++) begin
        header = make_header(good_handler, 2, 20, 32'(kind));
        case (kind)
          0: begin
            message = new_message(port, good_handler, 3, 40);
            flip = rng.range(0, 127);
            message.payload[1][flip] ^= 1'b1;
            message.build_frame();
            expect_verdict(message, VERDICT_CRC, "payload bit");
          end
          1: begin
            message = new_message(port, good_handler, 1, 9);
            message.header.crc ^= 32'h0000_0100;
            message.build_frame();
            expect_verdict(message, VERDICT_CRC, "CRC field");
          end
          2: begin
            message = new_message(port, good_handler, 4, 64);
            message.payload[3][127] ^= 1'b1;
            message.build_frame();
            expect_verdict(message, VERDICT_CRC, "last byte");
          end
          3, 4, 5: begin
            header.version = (kind == 3) ? 4'h0 : (kind == 4) ? 4'h2 : 4'hF;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "version");
          end
          6: begin
            header.word_count = 3'd0;
            header.byte_count = 7'd0;
            message = message_with_header(port, header, 1);
            set_frame_beats(message, 1);
            expect_verdict(message, VERDICT_HEADER, "word count 0");
          end
          7, 8, 9: begin
            header.word_count = 3'(kind - 2);
            header.byte_count = 7'(16 * (kind - 3) + 1);
            message = message_with_header(port, header, 4);
            set_frame_beats(message, 3 + (kind - 7));
            expect_verdict(message, VERDICT_HEADER, "word count over 4");
          end
          10: begin
            header.byte_count = 7'd16;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "byte count low");
          end
          11: begin
            header.byte_count = 7'd33;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "byte count high");
          end
          12: begin
            header.word_count = 3'd1;
            header.byte_count = 7'd0;
            message = message_with_header(port, header, 1);
            expect_verdict(message, VERDICT_HEADER, "byte count 0");
          end
          13: begin
            header.reserved_low = 1'b1;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "bit 15");
          end
          14: begin
            header.reserved_mid = 9'h001;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "bit 23");
          end
          15: begin
            header.reserved_mid = 9'h100;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "bit 31");
          end
          16: begin
            header.reserved_high = 32'h0000_0001;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "bit 64");
          end
          17: begin
            header.reserved_high = 32'h8000_0000;
            message = message_with_header(port, header, 2);
            expect_verdict(message, VERDICT_HEADER, "bit 95");
          end
          18: begin
            message = new_message(port, good_handler, 4, 60);
            set_frame_beats(message, 2);
            expect_verdict(message, VERDICT_HEADER, "tlast early");
          end
          19: begin
            message = new_message(port, good_handler, 2, 30);
            set_frame_beats(message, 1);
            expect_verdict(message, VERDICT_HEADER, "tlast on beat 0");
          end
          20: begin
            message = new_message(port, good_handler, 1, 16);
            set_frame_beats(message, 2);
            expect_verdict(message, VERDICT_HEADER, "tlast late");
          end
          21: begin
            message = new_message(port, good_handler, 3, 48);
            set_frame_beats(message, 4);
            expect_verdict(message, VERDICT_HEADER, "tlast two beats late");
          end
          22: begin
            message = new_message(port, good_handler, 2, 32);
            message.frame.keep[0] = 32'h7FFF_FFFF;
            expect_verdict(message, VERDICT_HEADER, "tkeep beat 0");
          end
          23: begin
            message = new_message(port, good_handler, 2, 32);
            message.frame.keep[1] = 32'hFFFF_FFFF;
            expect_verdict(message, VERDICT_HEADER, "tkeep full on a half beat");
          end
          24: begin
            message = new_message(port, good_handler, 3, 48);
            message.frame.keep[1] = 32'h0000_FFFF;
            expect_verdict(message, VERDICT_HEADER, "tkeep half on a full beat");
          end
          25: begin
            message = new_message(port, good_handler, 4, 64);
            message.frame.keep[2] = 32'hFFFF_0000;
            expect_verdict(message, VERDICT_HEADER, "tkeep upper half");
          end
          26: begin
            message = new_message(port, good_handler, 1, 1);
            message.frame.keep[0] = 32'h0000_FFFF;
            expect_verdict(message, VERDICT_HEADER, "tkeep of a one-word message");
          end
          27: begin
            message = new_message(port, good_handler, 4, 49);
            message.frame.keep[1] = 32'hFFFF_FFFE;
            expect_verdict(message, VERDICT_HEADER, "tkeep middle beat");
          end
          default: begin
            message = new_message(port, good_handler, 2, 17);
            message.frame.keep[1] = 32'h0000_7FFF;
            expect_verdict(message, VERDICT_HEADER, "tkeep short half");
          end
        endcase
        message.gap_before = rng.range(0, 3);
        send(message);
        cases++;

        // A good message after each fault shows that the port recovered
        send(random_message(port, good_handler, 1, 4));
      end
    endtask

    task automatic run_errors();
      int cases;

      start_up();
      set_tick_period(32);
      for (int r = 0; r < 6; r++)
        set_ring(r, 1, 0, 4);
      for (int p = 0; p < NUM_PORTS; p++)
        set_handler(8'h10 + p, make_entry(p, 4'hF, 64));
      set_handler(8'h20, make_entry(4, 4'b0101, 64));
      set_handler(8'h30, make_entry(4, 4'hF, 40));
      set_handler(8'h50, make_entry(4, 4'hF, 64) & 32'h7FFF_FFFF);
      set_handler(8'h60, make_entry(5, 4'hF, 64));

      // Header, framing and CRC faults on every port at once
      cases = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        send_error_cases(p, 8'h10 + p, cases);
      drain(40000);

      // Handler faults: invalid entry, port not allowed, length over and at the limit
      for (int p = 0; p < NUM_PORTS; p++) begin
        send(new_message(p, 8'h40, 1, 16));
        send(new_message(p, 8'h50, 2, 20));
        send(new_message(p, 8'h20, 3, 33));
        send(new_message(p, 8'h30, 3, 41));
        send(new_message(p, 8'h30, 3, 40));
        send(new_message(p, 8'h30, 4, 64));
        send(new_message(p, 8'h10 + p, 1, rng.range(1, 16)));
      end
      drain(40000);

      // Credit overrun: ring 5 is held full, so the FIFO of each port stops and
      // its credits run out; one beat is then sent without a credit. Each port
      // sends enough four-word messages to fill the ring, and 26 more.
      hold_head[5] = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < RING_WORDS / 4 + 26; n++)
          send(new_message(p, 8'h60, 4, 64));
        wait_mac_stalled(p, 20000);
        force_overrun[p] = 1;
        port_cycles(p, 4);
        check(force_overrun[p] == 0, $sformatf("port %0d overrun beat was not sent", p));
      end
      core_cycles(200);
      hold_head[5] = 0;
      drain(60000);

      // A whole message without credits. The partition returns no credit
      // while it sees the core in reset, so once the MAC has spent the 16 it
      // holds, every beat is sent without one and no returning credit races
      // with them. The message counts once in CREDIT_ERR, by its first beat.
      fork
        core_reset_pulse(400.0, 0);
        begin
          port_cycles(0, 6);
          for (int p = 0; p < NUM_PORTS; p++) begin
            for (int n = 0; n < PORT_CREDITS; n++)
              send(new_message(p, 8'h10 + p, 1, 16));
            send(new_message(p, 8'h10 + p, 4, 64));
            overrun_beats[p] = 3;
          end
        end
      join
      wait_sent(4000);
      for (int p = 0; p < NUM_PORTS; p++)
        check(overrun_beats[p] == 0, $sformatf("port %0d sent %0d of 3 beats without a credit", p,
                                               3 - overrun_beats[p]));
      drain(20000);

      check_all_counters();
      $display("errors: %0d fault cases sent", cases);
      for (int p = 0; p < NUM_PORTS; p++)
        $display("errors: port %0d counts MSG_COUNT %0d HDR_ERR %0d CRC_ERR %0d CREDIT_ERR %0d", p,
                 scoreboard.msg_count[p].low, scoreboard.hdr_err[p].low, scoreboard.crc_err[p].low,
                 scoreboard.credit_err[p].low);
      $display("errors: top counts DROP_HANDLER %0d DROP_LENGTH %0d", scoreboard.drop_handler.low,
               scoreboard.drop_length.low);
    endtask

    // ========================================================================
    // ring_full: refused messages, doorbell backpressure, seals, ring wrap
    // ========================================================================

    task automatic run_ring_full();
      start_up();
      set_tick_period(16);
      set_ring(5, 1, 0, 0);
      set_ring(7, 1, 0, 0);
      set_ring(2, 4, 0, 1);
      set_ring(3, 0, 0, 8);
      set_ring(9, 2, 0, 4);
      set_handler(8'h05, make_entry(5, 4'hF, 64));
      set_handler(8'h07, make_entry(7, 4'hF, 64));
      set_handler(8'h02, make_entry(2, 4'hF, 64));
      set_handler(8'h03, make_entry(3, 4'hF, 64));
      set_handler(8'h09, make_entry(9, 4'hF, 64));

      // refused-ahead: 2 words free, A (4 words) then B (1 word) from port 0
      hold_head[5] = 1;
      for (int n = 0; n < RING_WORDS / 4 - 1; n++)
        send(new_message(0, 8'h05, 4, 64));
      send(new_message(0, 8'h05, 2, 32));
      wait_sent(20000);
      wait_doorbells(RING_WORDS / 4, 20000);
      send(new_message(0, 8'h05, 4, 64));
      send(new_message(0, 8'h05, 1, 16));
      core_cycles(400);
      check(scoreboard.ring[5].batches == RING_WORDS / 4, "a message was committed into a ring with too little space");
      send(new_message(1, 8'h05, 1, 8));
      core_cycles(200);
      hold_head[5] = 0;
      drain(20000);

      // double-close: count limit 1, doorbells held, commits one cycle apart
      for (int round = 0; round < 8; round++) begin
        db_hold = 1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          amq_message message;
          message = new_message(p, 8'h07, 1, 16);
          message.gap_before = (round * (p + 1)) % 5;
          send(message);
          send(new_message(p, 8'h07, 2, 20));
        end
        core_cycles(150 + 7 * round);
        db_hold = 0;
        drain(20000);
      end

      // late-seal: the age seal meets the commit that closes the batch on count
      for (int round = 0; round < 24; round++) begin
        for (int p = 0; p < 3; p++)
          send(new_message(p, 8'h02, 1, 10));
        begin
          amq_message message;
          message = new_message(3, 8'h02, 1, 10);
          message.gap_before = round % 6;
          send(message);
        end
        core_cycles(round % 5);
        drain(20000);
      end

      // seal-starvation: ring 3 fills inside one open batch and four ports retry
      // until the age seal frees it. The four-word messages hold the ring's
      // words 12 times over at every ring count.
      core_agent.doorbell_log.delete();
      for (int n = 0; n < 3 * RING_WORDS / 4; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(new_message(p, 8'h03, 4, 64));
      drain(40000);
      check(scoreboard.ring[3].batches >= 6, $sformatf("ring 3 closed only %0d batches",
                                                       scoreboard.ring[3].batches));
      check(full_batches(3) >= 1 && other_reasons(3, REASON_AGE) == 0,
            $sformatf("ring 3 closed %0d batches that filled it and %0d not on age", full_batches(3),
                      other_reasons(3, REASON_AGE)));

      replay_protocol_cases();

      // wrap: ring 9 wraps about five times with every word read back
      for (int n = 0; n < 25 * RING_WORDS / 32; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(random_message(p, 8'h09, 2, 4));
      drain(40000);
      check(int'(scoreboard.ring[9].next_start) >= 2 * RING_WORDS, "ring 9 did not wrap twice");

      never_closing_ring();

      check_all_counters();
      check_heads(0, 9);
    endtask

    // ========================================================================
    // never-closing: a ring set against the software rule, then by it
    // ========================================================================

    task automatic wait_batches(int ring, int count, int timeout_cycles);
      int waited;
      waited = 0;
      while (scoreboard.ring[ring].batches < count && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      check(scoreboard.ring[ring].batches >= count,
            $sformatf("ring %0d closed %0d batches in %0d core cycles, expected %0d", ring,
                      scoreboard.ring[ring].batches, timeout_cycles, count));
    endtask

    // Latest doorbell of a ring since the log was last cleared
    function automatic bit last_doorbell(int ring, output doorbell_t doorbell);
      for (int i = core_agent.doorbell_log.size() - 1; i >= 0; i--)
        if (core_agent.doorbell_log[i].ring == ring) begin
          doorbell = core_agent.doorbell_log[i];
          return 1;
        end
      doorbell = '{default: 0};
      return 0;
    endfunction

    // Doorbells of a ring since the log was cleared whose reason is not the given one
    function automatic int other_reasons(int ring, int reason);
      int count;
      count = 0;
      foreach (core_agent.doorbell_log[i])
        if (core_agent.doorbell_log[i].ring == ring && core_agent.doorbell_log[i].reason != reason)
          count++;
      return count;
    endfunction

    // Doorbells of a ring since the log was cleared whose batch filled the ring
    function automatic int full_batches(int ring);
      int count;
      count = 0;
      foreach (core_agent.doorbell_log[i])
        if (core_agent.doorbell_log[i].ring == ring && core_agent.doorbell_log[i].words == RING_WORDS)
          count++;
      return count;
    endfunction

    // Port 0 fills ring 4 with four-word messages, sends more to it, and then
    // one-word messages to ring 6
    task automatic fill_ring_four(int extra, int behind);
      for (int n = 0; n < RING_WORDS / 4 + extra; n++)
        send(new_message(0, 8'h04, 4, 64));
      for (int n = 0; n < behind; n++)
        send(new_message(0, 8'h06, 1, 16));
    endtask

    task automatic never_closing_ring();
      logic [31:0] words_before;
      logic [31:0] words_held;
      logic [31:0] words_later;
      int          words_taken;
      int          byte_limit;
      int          batches_before;
      doorbell_t   doorbell;
      bit          found;

      // A full ring holds 16 bytes a word, so this byte limit is never reached
      byte_limit = 16 * RING_WORDS + 1;
      set_ring(4, 0, byte_limit, 0);
      set_ring(6, 1, 0, 0);
      set_ring(8, 1, 0, 0);
      set_handler(8'h04, make_entry(4, 4'hF, 64));
      set_handler(8'h06, make_entry(6, 4'hF, 64));
      set_handler(8'h08, make_entry(8, 4'hF, 64));
      core_agent.doorbell_log.delete();
      reg_read(1, REG_WORDS_OUT, words_before);

      // Ring 4 fills inside one open batch and port 0 stops, while port 1 goes on
      fill_ring_four(2, 60);
      wait_mac_stalled(0, 20000);
      for (int n = 0; n < 12; n++)
        send(new_message(1, 8'h08, 1, 16));
      wait_batches(8, 12, 4000);
      core_cycles(400);
      check(scoreboard.ring[4].batches == 0,
            $sformatf("ring 4 with no age and an unreachable byte limit closed %0d batches",
                      scoreboard.ring[4].batches));
      check(scoreboard.ring[6].batches == 0,
            $sformatf("%0d batches of ring 6 passed port 0's messages refused by full ring 4",
                      scoreboard.ring[6].batches));

      // The two refused messages hold both assembly buffers, and the input
      // register may hold the first word of the next one
      reg_read(1, REG_WORDS_OUT, words_held);
      core_cycles(400);
      reg_read(1, REG_WORDS_OUT, words_later);
      words_taken = int'(16'(words_held - words_before));
      check(words_later == words_held, $sformatf("port 0 WORDS_OUT moved from %0d to %0d while ring 4 was full",
                                                 words_held, words_later));
      check(words_taken >= RING_WORDS + 8 && words_taken <= RING_WORDS + 9,
            $sformatf("port 0 sent %0d words to the top before it stopped, expected %0d or %0d", words_taken,
                      RING_WORDS + 8, RING_WORDS + 9));

      // A head return past the closed end is ignored and frees nothing
      send_head(4, RING_WORDS, 0);
      core_cycles(300);
      check_heads(4, 4);
      check_top_counters();
      check(scoreboard.ring[4].batches == 0, "ring 4 closed a batch after an ignored head return");

      // A count limit finds no commit or seal to compare it with
      reg_write(0, reg_ring_limits(4), {12'd0, 12'(byte_limit), 8'd1});
      core_cycles(400);
      check(scoreboard.ring[4].batches == 0 && scoreboard.ring[6].batches == 0,
            $sformatf("a count limit written to full ring 4 let %0d batches of ring 4 and %0d of ring 6 close",
                      scoreboard.ring[4].batches, scoreboard.ring[6].batches));
      reg_write(0, reg_ring_limits(4), {12'd0, 12'(byte_limit), 8'd0});

      // An age limit makes the batch that opened without one expire at once.
      // The head is held until the limit is short again, so that the refused
      // messages open their batch with two ticks and not 200.
      hold_head[4] = 1;
      set_age(4, 200);
      wait_batches(4, 1, 16);
      found = last_doorbell(4, doorbell);
      check(found && doorbell.messages == RING_WORDS / 4 && doorbell.words == RING_WORDS &&
            doorbell.reason == REASON_AGE,
            $sformatf("first doorbell of ring 4 after its age limit: %s", doorbell_text(doorbell)));
      set_age(4, 2);
      hold_head[4] = 0;
      drain(40000);

      // By the rule: a count limit of RING_WORDS / 4 over mixed sizes
      set_ring(4, RING_WORDS / 4, byte_limit, 0);
      core_agent.doorbell_log.delete();
      batches_before = scoreboard.ring[4].batches;
      for (int n = 0; n < RING_WORDS / 4; n++) begin
        send(new_message(0, 8'h04, 4, 64));
        send(random_message(2, 8'h04, 1, 4));
      end
      for (int n = 0; n < 20; n++)
        send(new_message(0, 8'h06, 1, 16));
      drain(20000);
      check(scoreboard.ring[4].batches == batches_before + 2 && other_reasons(4, REASON_COUNT) == 0,
            $sformatf("ring 4 at count limit %0d closed %0d batches, %0d not on count", RING_WORDS / 4,
                      scoreboard.ring[4].batches - batches_before, other_reasons(4, REASON_COUNT)));

      // By the rule: an age limit, with the traffic that filled the ring before
      set_ring(4, 0, byte_limit, 3);
      core_agent.doorbell_log.delete();
      batches_before = scoreboard.ring[4].batches;
      fill_ring_four(2, 20);
      drain(20000);
      check(scoreboard.ring[4].batches > batches_before && other_reasons(4, REASON_AGE) == 0,
            $sformatf("ring 4 with an age limit closed %0d batches, %0d not on age",
                      scoreboard.ring[4].batches - batches_before, other_reasons(4, REASON_AGE)));
    endtask

    // ========================================================================
    // Protocol model cases
    // ========================================================================

    // Rings and messages of each doorbell since the log was last cleared
    function automatic string doorbell_list();
      string text;
      text = "";
      foreach (core_agent.doorbell_log[i])
        text = {text, $sformatf(" %0d:%0d", core_agent.doorbell_log[i].ring, core_agent.doorbell_log[i].messages)};
      return text;
    endfunction

    // The cases of the protocol models' counterexamples, at full ring size
    task automatic replay_protocol_cases();
      int earlier_batches;

      set_tick_period(16);
      set_handler(8'h10, make_entry(0, 4'hF, 64));
      set_handler(8'h11, make_entry(1, 4'hF, 64));

      // refused-ahead: port 1 leaves one word free in ring 5, whose batch
      // closes on age; A (4 words) is refused and B (1 word) must wait for it
      set_ring(5, 0, 0, 2);
      hold_head[5] = 1;
      for (int n = 0; n < RING_WORDS / 4 - 1; n++)
        send(new_message(1, 8'h05, 4, 64));
      send(new_message(1, 8'h05, 3, 48));
      drain(20000);
      earlier_batches = scoreboard.ring[5].batches;
      send(new_message(0, 8'h05, 4, 64));
      send(new_message(0, 8'h05, 1, 16));
      core_cycles(300);
      check(scoreboard.ring[5].batches == earlier_batches, "refused-ahead: a batch closed in a ring with one word free");
      hold_head[5] = 0;
      drain(20000);

      // double-close: ring 3's doorbell holds the output register while two
      // commits to ring 7 with count limit 1 meet the full slot
      set_ring(7, 1, 0, 0);
      set_ring(3, 0, 32, 0);
      for (int round = 0; round < 4; round++) begin
        db_hold = 1;
        core_agent.doorbell_log.delete();
        send(new_message(0, 8'h03, 2, 32));
        port_cycles(0, 12);
        send(new_message(1, 8'h07, 1, 16));
        begin
          amq_message message;
          message = new_message(0, 8'h07, 1, 16);
          message.gap_before = round;
          send(message);
        end
        core_cycles(60);
        db_hold = 0;
        drain(20000);
        check(doorbell_list() == " 3:1 7:1 7:1", $sformatf("double-close: doorbells%s", doorbell_list()));
      end

      // late-seal: two one-word messages of 16 bytes reach ring 2's byte
      // limit of 32 as its one-tick age seal comes due
      set_tick_period(5);
      set_ring(2, 0, 32, 1);
      for (int round = 0; round < 10; round++) begin
        send(new_message(1, 8'h02, 1, 16));
        send(new_message(1, 8'h02, 1, 16));
        drain(20000);
        core_cycles(round + 1);
      end
      set_tick_period(16);

      // seal-starvation: a due batch on ring 0 while four ports retry
      set_ring(0, 1, 0, 0);
      db_hold = 1;
      core_agent.doorbell_log.delete();
      send(new_message(0, 8'h10, 1, 16));
      send(new_message(1, 8'h10, 1, 16));
      for (int n = 0; n < 3; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(new_message(p, 8'h10, 1, 16));
      core_cycles(300);
      db_hold = 0;
      drain(20000);
      check(core_agent.doorbell_log.size() == 14, $sformatf("seal-starvation: doorbells%s", doorbell_list()));

      // early-doorbell: the first doorbell of ring 1 carries its batch
      set_ring(1, 0, 32, 0);
      core_agent.doorbell_log.delete();
      send(new_message(0, 8'h11, 2, 32));
      drain(4000);
      check(core_agent.doorbell_log.size() == 1 && core_agent.doorbell_log[0].words == 2 &&
            core_agent.doorbell_log[0].reason == REASON_BYTES,
            $sformatf("early-doorbell: doorbells%s", doorbell_list()));

      // due-refusal: ring 0 with count limit 2 and a one-tick age limit
      set_ring(0, 2, 0, 1);
      db_hold = 1;
      core_agent.doorbell_log.delete();
      send(new_message(0, 8'h10, 1, 16));
      core_cycles(60);
      send(new_message(0, 8'h10, 1, 16));
      send(new_message(2, 8'h10, 1, 16));
      core_cycles(40);
      send(new_message(1, 8'h10, 1, 16));
      core_cycles(100);
      db_hold = 0;
      drain(20000);
      check(doorbell_list() == " 0:1 0:2 0:1", $sformatf("due-refusal: doorbells%s", doorbell_list()));
    endtask

    // ========================================================================
    // regs: every register of every node, and handler map writes in traffic
    // ========================================================================

    task automatic check_read_only(int node, int address);
      logic [31:0] reply;
      reg_access(node, 1, address, 32'hFFFF_FFFF, 1, reply);
    endtask

    task automatic check_unmapped(int node, int address);
      logic [31:0] reply;
      reg_access(node, 0, address, '0, 1, reply);
      reg_access(node, 1, address, 32'h1234_5678, 1, reply);
    endtask

    // ========================================================================
    // Register map, as the ARRAS-AMQ interface lists it in section 4
    // ========================================================================

    typedef struct {
      string       name;
      int          address;
      bit          writable;
      logic [31:0] reset_value;
      logic [31:0] fields;
    } amq_register_t;

    // Reset values are read first. Then every writable field is written once
    // with a random pattern whose top field bit and reserved bits are set, and
    // a write to a read-only register must return the error bit. The written
    // values are read back twice after the whole group, so that a narrower
    // field, a write that reached another register or a read that writes
    // shows. STATUS
    // reads its walk-done bit, since start-up waits for the walk, and its
    // reset value is read in the resets run. HMAP_DATA has no reset value and
    // is checked on its own.
    task automatic check_register_group(int node, amq_register_t group [$]);
      logic [31:0] written [$];
      logic [31:0] reply;
      foreach (group[i])
        reg_expect(node, group[i].address, group[i].reset_value, '1, $sformatf("%s reset value", group[i].name));
      foreach (group[i]) begin
        logic [31:0] pattern;
        pattern = 32'(rng.next64()) | ~group[i].fields | (group[i].fields & ~(group[i].fields >> 1));
        reg_access(node, 1, group[i].address, pattern, !group[i].writable, reply);
        written.push_back(pattern & group[i].fields);
      end
      for (int pass = 0; pass < 2; pass++)
        foreach (group[i])
          if (group[i].writable)
            reg_expect(node, group[i].address, written[i], '1, $sformatf("%s after its write", group[i].name));
    endtask

    task automatic register_map();
      amq_register_t top [$];
      amq_register_t rings [$];
      amq_register_t partition [$];

      top = '{
        '{"ID",           16'h0000, 0, 32'h414D_5101, 32'h0000_0000},
        '{"CONTROL",      16'h0004, 1, 32'h0000_0384, 32'h0000_FFFF},
        '{"STATUS",       16'h0008, 0, 32'h0000_0001, 32'h0000_0000},
        '{"HMAP_INDEX",   16'h000C, 1, 32'h0000_0000, 32'h0000_00FF},
        '{"DROP_HANDLER", 16'h0014, 0, 32'h0000_0000, 32'h0000_0000},
        '{"DROP_LENGTH",  16'h0018, 0, 32'h0000_0000, 32'h0000_0000},
        '{"CONS_ERR",     16'h001C, 0, 32'h0000_0000, 32'h0000_0000},
        '{"AXI_ERR",      16'h0020, 0, 32'h0000_0000, 32'h0000_0000}
      };
      check_register_group(0, top);

      // The time base loads the written period at its next tick, so the
      // reset period goes back before that period has run out
      set_tick_period(AGE_TICK_RESET);

      for (int r = 0; r < NUM_RINGS; r++) begin
        rings.push_back('{$sformatf("RING_LIMITS %0d", r), 16'h0100 + 16 * r, 1, 32'h0, 32'h000F_FFFF});
        rings.push_back('{$sformatf("RING_AGE %0d", r),    16'h0104 + 16 * r, 1, 32'h0, 32'h0000_FFFF});
        rings.push_back('{$sformatf("RING_HEAD %0d", r),   16'h0108 + 16 * r, 0, 32'h0, 32'h0000_0000});
      end
      check_register_group(0, rings);

      partition = '{
        '{"ID",           16'h0000, 0, 32'h414D_5001, 32'h0000_0000},
        '{"MSG_COUNT",    16'h0004, 0, 32'h0000_0000, 32'h0000_0000},
        '{"CRC_ERR",      16'h0008, 0, 32'h0000_0000, 32'h0000_0000},
        '{"HDR_ERR",      16'h000C, 0, 32'h0000_0000, 32'h0000_0000},
        '{"CREDIT_ERR",   16'h0010, 0, 32'h0000_0000, 32'h0000_0000},
        '{"WORDS_OUT",    16'h0014, 0, 32'h0000_0000, 32'h0000_0000}
      };
      for (int node = 1; node <= NUM_PORTS; node++)
        check_register_group(node, partition);
    endtask

    task automatic check_bad_command(int node, int address);
      amq_reg_request request;
      for (int both = 0; both < 2; both++) begin
        ring_request({both[0], both[0], 2'b00, 4'(node)}, address, 32'h0000_00A5, 400, request);
        request.check_reply(1);
      end
    endtask

    task automatic short_frame(int node, int bytes);
      amq_reg_request request;
      request = new({4'b0100, 4'(node)}, REG_ID, '0, 130);
      request.frame_bytes = bytes;
      reg_requests.push_back(request);
      while (!request.done)
        @(ring_tick);
      check(request.timed_out, $sformatf("a frame of %0d bytes to node %0d was answered", bytes, node));
    endtask

    task automatic missing_node(int node);
      amq_reg_request request;
      ring_request({4'b0100, 4'(node)}, 16'h0004, 32'hCAFE_0000 + node, 400, request);
      check(!request.timed_out, $sformatf("request to missing node %0d did not come back", node));
      check(request.reply_command == {4'b0100, 4'(node - 5)},
            $sformatf("request to missing node %0d came back as %02h", node, request.reply_command));
      check(request.reply_address == 16'h0004 && request.reply_data == 32'hCAFE_0000 + node,
            $sformatf("request to missing node %0d came back changed", node));
    endtask

    // A second request right behind the first, against the host's one-frame
    // rule. The first is always answered whole. The second is answered or
    // dropped as the first node's state decides, but never cut into pieces.
    task automatic overlapping_frames(int first_node, int first_address, int second_node, int gap,
                                      output bit second_answered);
      amq_reg_request first;
      amq_reg_request second;
      first = new({4'b0100, 4'(first_node)}, first_address, 32'(rng.next64()), 80);
      second = new({4'b0100, 4'(second_node)}, 16'h2000, 32'(rng.next64()), 80);
      first.follow = second;
      first.follow_gap = gap;
      reg_requests.push_back(first);
      while (!first.done)
        @(ring_tick);
      first.check_reply(0);
      if (first_address == REG_ID)
        first.check_value(PORT_ID_VALUE, '1, "ID read with a frame behind it");
      second_answered = !second.timed_out;
      if (second_answered)
        second.check_reply(1);
    endtask

    task automatic run_regs();
      logic [31:0] value;
      logic [31:0] old_entry;
      logic [31:0] new_entry;
      bit          answered;
      int          dropped;

      start_up();
      register_map();

      // Handler map: zero after the walk, then written and read back
      for (int i = 0; i < 3; i++) begin
        int handler;
        handler = (i == 0) ? 0 : (i == 2) ? 255 : rng.range(1, 254);
        reg_write(0, REG_HMAP_INDEX, 32'(handler));
        reg_expect(0, REG_HMAP_DATA, 32'h0, '1, $sformatf("HMAP_DATA %0d after the walk", handler));
        value = make_entry(rng.range(0, 31), rng.range(1, 15), rng.range(1, 64));
        reg_write(0, REG_HMAP_DATA, value);
        reg_expect(0, REG_HMAP_DATA, value, '1, $sformatf("HMAP_DATA %0d", handler));
        reg_write(0, REG_HMAP_DATA, 32'h0);
        scoreboard.map.entry[handler] = 32'h0;
      end

      // Top addresses that hold no register
      check_unmapped(0, 16'h0024);
      check_unmapped(0, 16'h00FC);
      check_unmapped(0, 16'h010C);
      check_unmapped(0, 16'h0100 + 16 * NUM_RINGS);
      check_unmapped(0, 16'h0102);
      check_unmapped(0, 16'hFFFC);

      // Partition addresses that hold no register
      for (int node = 1; node <= NUM_PORTS; node++)
        check_unmapped(node, (node == 1) ? 16'h0018 : (node == 2) ? 16'h0100 : (node == 3) ? 16'h0006 : 16'hFFFC);

      // Commands with both or neither of the read and write bits
      for (int node = 0; node <= NUM_PORTS; node++)
        check_bad_command(node, 16'h0000);

      // A frame cut short is discarded and the next one is served
      short_frame(0, 4);
      short_frame(2, 6);
      reg_expect(0, REG_ID, TOP_ID_VALUE, '1, "ID after a short frame");

      // Nodes beyond the last partition
      missing_node(5);
      missing_node(9);
      missing_node(15);

      // A request to node 2 behind one to node 1, at every gap up to the end
      // of node 1's response. With no gap, the second passes node 1 before
      // node 1 can send, so both are answered.
      dropped = 0;
      for (int gap = 0; gap < 12; gap++) begin
        overlapping_frames(1, REG_ID, 2, gap, answered);
        if (gap == 0)
          check(answered, "a request right behind another to the node before it was dropped");
        dropped += !answered;
      end

      // A request that reaches node 1 while it waits on the core domain is
      // dropped without a response
      for (int gap = 0; gap < 3; gap++) begin
        overlapping_frames(1, REG_WORDS_OUT, 1, gap, answered);
        check(!answered, $sformatf("a request to a busy node was answered (gap %0d)", gap));
      end
      $display("regs: %0d of 12 requests behind another were dropped", dropped);

      // Handler map write and read during traffic
      set_tick_period(32);
      set_ring(2, 3, 0, 3);
      set_ring(3, 2, 100, 3);
      set_ring(4, 5, 0, 3);
      old_entry = make_entry(2, 4'hF, 64);
      new_entry = make_entry(3, 4'hF, 64);
      set_handler(8'h77, old_entry);
      set_handler(8'h78, make_entry(4, 4'hF, 64));
      for (int p = 0; p < NUM_PORTS; p++) begin
        mac_gap_percent[p] = 30;
        for (int n = 0; n < 90; n++)
          send(random_message(p, rng.chance(60) ? 8'h77 : 8'h78, 1, 4));
      end
      core_cycles(600);
      scoreboard.begin_entry_change(8'h77, old_entry, new_entry);
      core_cycles(900);
      reg_write(0, REG_HMAP_INDEX, 32'h78);
      reg_expect(0, REG_HMAP_DATA, make_entry(4, 4'hF, 64), '1, "HMAP_DATA 0x78 in traffic");
      reg_write(0, REG_HMAP_INDEX, 32'h77);
      reg_write(0, REG_HMAP_DATA, new_entry);
      scoreboard.end_entry_change();
      reg_expect(0, REG_HMAP_DATA, new_entry, '1, "HMAP_DATA 0x77 in traffic");
      drain(60000);
      for (int p = 0; p < NUM_PORTS; p++)
        mac_gap_percent[p] = 0;

      check_all_counters();
      check_heads(2, 4);
      other_clock_ratio();
    endtask

    // ========================================================================
    // axi: burst kinds, SLVERR, the 32 KiB wrap, consume errors
    // ========================================================================

    // A directed read whose expected beats come from the model's copy of the
    // payload space; words it does not know are not compared
    task automatic directed_read(string name, int address, int length, int size, int burst, bit expect_error);
      core_agent.queue_directed(name, 15'(address), length, size, burst, expect_error);
    endtask

    task automatic wait_reads(int timeout_cycles);
      int waited;
      waited = 0;
      while (!core_agent.reads_idle() && waited < timeout_cycles) begin
        @(core_tick);
        waited++;
      end
      check(core_agent.reads_idle(), "AXI reads did not finish");
    endtask

    task automatic send_head(int ring, int head, int reserved);
      core_agent.cons_queue.push_back({13'(reserved), 11'(head), 8'(ring)});
    endtask

    task automatic run_axi();
      start_up();
      set_tick_period(32);
      set_ring(0, 1, 0, 0);
      set_ring(NUM_RINGS - 1, 1, 0, 0);
      set_ring(6, 1, 0, 0);
      set_handler(8'hA0, make_entry(NUM_RINGS - 1, 4'hF, 64));
      set_handler(8'hA1, make_entry(0, 4'hF, 64));
      set_handler(8'hA6, make_entry(6, 4'hF, 64));

      // One-word messages on every port
      for (int n = 0; n < 6; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(new_message(p, 8'hA6, 1, rng.range(1, 16)));
      drain(20000);

      // The last ring filled once and ring 0 partly, so the payload space ends are known
      for (int n = 0; n < 16; n++)
        send(new_message(n % NUM_PORTS, 8'hA0, 4, 64));
      for (int n = 0; n < 4; n++)
        send(new_message(n % NUM_PORTS, 8'hA1, 4, 64));
      drain(20000);

      // Supported bursts, with no commit to contend for the banks
      axi_rate_check = 1;
      directed_read("INCR across the 32 KiB wrap", 15'h7FE0, 1, 5, 1, 0);
      directed_read("FIXED", 15'h7FC0, 3, 5, 0, 0);
      directed_read("INCR of 256 beats", 15'h7C00, 255, 5, 1, 0);
      directed_read("INCR from 0", 15'h0000, 7, 5, 1, 0);
      rready_percent = 30;
      directed_read("INCR under rready backpressure", 15'h7E00, 15, 5, 1, 0);
      directed_read("FIXED under rready backpressure", 15'h0020, 5, 5, 0, 0);
      wait_reads(20000);
      rready_percent = 100;

      // Stalls of four cycles in ten fill the R register and both skid
      // entries, and the beats after each stall still come one a cycle
      rready_period = 10;
      rready_stall = 4;
      directed_read("INCR under regular stalls", 15'h7C00, 63, 5, 1, 0);
      wait_reads(20000);
      rready_period = 0;

      // Bursts answered with SLVERR
      directed_read("arsize 4", 15'h0000, 1, 4, 1, 1);
      directed_read("arsize 6", 15'h0040, 0, 6, 1, 1);
      directed_read("arsize 0", 15'h0000, 3, 0, 0, 1);
      directed_read("WRAP", 15'h0000, 3, 5, 2, 1);
      directed_read("arburst 3", 15'h0100, 1, 5, 3, 1);
      directed_read("address 16", 15'h0010, 2, 5, 1, 1);
      directed_read("address 1", 15'h0001, 0, 5, 0, 1);
      directed_read("unaligned 256 beats", 15'h7FF8, 255, 5, 1, 1);
      directed_read("INCR after errors", 15'h7FE0, 0, 5, 1, 0);
      wait_reads(20000);
      axi_rate_check = 0;

      // Head returns that must be ignored, and one that moves nothing
      send_head(40, 0, 0);
      send_head(255, 0, 0);
      send_head(0, 8, 0);
      send_head(0, 40, 0);
      send_head(NUM_RINGS - 1, 65, 0);
      send_head(0, 16, 0);
      send_head(6, int'(scoreboard.ring[6].head) + 1, 0);
      core_cycles(50);

      // Traffic after the faults
      for (int n = 0; n < 8; n++)
        for (int p = 0; p < NUM_PORTS; p++)
          send(random_message(p, (n % 2) ? 8'hA0 : 8'hA1, 1, 4));
      drain(20000);

      check_all_counters();
      check_heads(0, NUM_RINGS - 1);
    endtask

    // ========================================================================
    // seals: age seals against the time base, byte and count limits
    // ========================================================================

    task automatic run_seals();
      realtime worst_latency;
      int waited;
      longint earlier_doorbells;
      longint sent_cycle;
      int tick;

      start_up();
      tick = 20;
      set_tick_period(tick);
      set_ring(8, 0, 0, 5);
      set_ring(10, 3, 0, 40);
      set_ring(11, 0, 100, 40);
      set_ring(12, 2, 64, 40);
      set_ring(13, 0, 0, 1);
      set_handler(8'h88, make_entry(8, 4'hF, 64));
      set_handler(8'h8A, make_entry(10, 4'hF, 64));
      set_handler(8'h8B, make_entry(11, 4'hF, 64));
      set_handler(8'h8C, make_entry(12, 4'hF, 64));
      set_handler(8'h8D, make_entry(13, 4'hF, 64));
      set_ring(14, 1, 0, 0);
      set_handler(8'h8E, make_entry(14, 4'hF, 64));

      // Latency of a lone one-word message, from its beat to its doorbell
      worst_latency = 0.0;
      for (int round = 0; round < 8; round++) begin
        amq_message message;
        realtime latency;
        earlier_doorbells = doorbells_seen;
        message = new_message(round % NUM_PORTS, 8'h8E, 1, 16);
        send(message);
        wait_sent(2000);
        wait_doorbells(earlier_doorbells + 1, 400);
        latency = $realtime - message.last_beat_time;
        if (latency > worst_latency)
          worst_latency = latency;
        drain(4000);
        core_cycles(round * 3 + 1);
      end
      check(worst_latency <= LATENCY_BOUND_NS, $sformatf("doorbell %0.1f ns after the last beat, over %0.1f ns",
                                                         worst_latency, LATENCY_BOUND_NS));
      $display("FIGURE doorbell_latency_ns %0.1f", worst_latency);

      // Age seal of a lone message: 5 ticks after its commit
      for (int round = 0; round < 4; round++) begin
        earlier_doorbells = doorbells_seen;
        send(new_message(round, 8'h88, 2, 20));
        wait_sent(2000);
        sent_cycle = core_cycle;
        wait_doorbells(earlier_doorbells + 1, 8 * tick + 200);
        waited = int'(core_cycle - sent_cycle);
        check(waited >= 4 * tick, $sformatf("age seal after %0d core cycles, before 4 ticks of %0d", waited, tick));
        check(waited <= 5 * tick + 120, $sformatf("age seal after %0d core cycles, over 5 ticks of %0d", waited, tick));
        drain(4000);
      end

      // Count, bytes, and both at once
      for (int n = 0; n < 9; n++)
        send(new_message(n % NUM_PORTS, 8'h8A, 1, 12));
      for (int n = 0; n < 9; n++)
        send(new_message(n % NUM_PORTS, 8'h8B, 3, 48));
      for (int n = 0; n < 6; n++)
        send(new_message(n % NUM_PORTS, 8'h8C, 2, 32));
      drain(8000);

      // A stopped time base seals nothing
      reg_write(0, REG_CONTROL, 32'h0);
      earlier_doorbells = doorbells_seen;
      send(new_message(0, 8'h88, 1, 5));
      wait_sent(2000);
      core_cycles(3000);
      check(doorbells_seen == earlier_doorbells, "age seal while the time base was stopped");
      set_tick_period(tick);
      drain(4000);

      // Age limit of one tick against a stream of commits to the same ring
      for (int n = 0; n < 60; n++) begin
        amq_message message;
        message = random_message(n % NUM_PORTS, 8'h8D, 1, 4);
        message.gap_before = rng.range(0, 6);
        send(message);
      end
      drain(20000);

      age_range();

      check_all_counters();
      check_heads(4, 14);
      all_rings();
    endtask

    // ========================================================================
    // age-range: age limits at the top of the range and above it
    // ========================================================================

    // Rings 4 to 7 take one lone message each. One tick per core cycle makes
    // 32,767 ticks last 32,767 core cycles. The limit 32,770 is tried at 20
    // cycles a tick, because two ticks after its deadline is set the signed
    // difference is negative again.
    task automatic age_range();
      int         age_of [4];
      int         tick_of [4];
      amq_message message [4];
      realtime    sealed [4];
      int         batches_before [4];
      realtime    cycle_ns;
      realtime    spent;
      realtime    earliest;
      realtime    latest;
      doorbell_t  doorbell;
      bit         found;
      bit         waiting;
      int         waited;

      age_of = '{32767, 40000, 65535, 32770};
      tick_of = '{1, 1, 1, 20};
      cycle_ns = real'(core_period_ps) / 1000.0;
      core_agent.doorbell_log.delete();
      for (int i = 0; i < 4; i++) begin
        set_ring(4 + i, 0, 0, age_of[i]);
        set_handler(8'h84 + i, make_entry(4 + i, 4'hF, 64));
        batches_before[i] = scoreboard.ring[4 + i].batches;
        sealed[i] = 0.0;
      end

      for (int i = 0; i < 4; i++) begin
        if (i == 0 || tick_of[i] != tick_of[i - 1]) begin
          set_tick_period(tick_of[i]);
          core_cycles(40);
        end
        message[i] = new_message(i, 8'h84 + i, 1, 16);
        send(message[i]);

        // Limits that share a tick period are sent together
        if (i < 3 && tick_of[i + 1] == tick_of[i])
          continue;
        wait_sent(2000);
        waited = 0;
        waiting = 1;
        while (waiting && waited < 32767 + 400) begin
          @(core_tick);
          waited++;
          waiting = 0;
          for (int j = 0; j <= i; j++) begin
            if (sealed[j] == 0.0 && scoreboard.ring[4 + j].batches > batches_before[j])
              sealed[j] = $realtime;
            if (sealed[j] == 0.0)
              waiting = 1;
          end
        end
      end
      set_tick_period(20);

      // Between (A - 1) x P and A x P + 8 core cycles from the commit, which
      // follows the last beat, plus the path to the doorbell
      for (int i = 0; i < 4; i++) begin
        int age;
        age = (age_of[i] <= 32767) ? age_of[i] : 0;
        earliest = (age == 0) ? 0.0 : real'((age - 1) * tick_of[i]) * cycle_ns;
        latest = real'(age * tick_of[i] + 8 + 1) * cycle_ns + LATENCY_BOUND_NS;
        spent = sealed[i] - message[i].last_beat_time;
        check(sealed[i] != 0.0, $sformatf("age limit %0d at %0d cycles a tick: no doorbell", age_of[i],
                                          tick_of[i]));
        if (sealed[i] == 0.0)
          continue;
        check(spent >= earliest && spent <= latest,
              $sformatf("age limit %0d at %0d cycles a tick: doorbell %0.1f ns after the last beat, not %0.1f to %0.1f",
                        age_of[i], tick_of[i], spent, earliest, latest));
        found = last_doorbell(4 + i, doorbell);
        check(found && doorbell.messages == 1 && doorbell.reason == REASON_AGE,
              $sformatf("age limit %0d: doorbell %s", age_of[i], doorbell_text(doorbell)));
      end
      $display("age-range: age limit 32767 sealed %0.0f core cycles after the last beat",
               (sealed[0] - message[0].last_beat_time) / cycle_ns);
      drain(4000);
    endtask

    // ========================================================================
    // Every ring closes batches on count, on age and from a due flag
    // ========================================================================

    task automatic core_restart();
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      #(RESET_NS);
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      wait_core_ready(2000);
    endtask

    // Starts from a core reset, so that every ring is empty and has no limit
    task automatic all_rings();
      longint earlier_doorbells;

      core_restart();
      wait_credits(400);
      set_tick_period(8);
      for (int r = 0; r < NUM_RINGS; r++) begin
        set_count_limit(r, 2);
        set_handler(8'h80 + r, make_entry(r, 4'hF, 64));
      end

      // Two messages close each ring's batch on count, and a third opens a
      // batch that nothing closes while the ring has no age limit
      earlier_doorbells = doorbells_seen;
      for (int n = 0; n < 3; n++)
        for (int r = 0; r < NUM_RINGS; r++)
          send(random_message((r + n) % NUM_PORTS, 8'h80 + r, 1, 4));
      wait_sent(40000);
      wait_doorbells(earlier_doorbells + NUM_RINGS, 20000);
      core_cycles(40 * 8);
      check(doorbells_seen == earlier_doorbells + NUM_RINGS,
            $sformatf("%0d doorbells for %0d batches closed on count, with no age limit set",
                      doorbells_seen - earlier_doorbells, NUM_RINGS));

      // An age limit written to a ring whose open batch began without one
      // makes that batch expire at once
      for (int r = 0; r < NUM_RINGS; r++)
        set_age(r, 200);
      drain(20000);
      check(doorbells_seen == earlier_doorbells + 2 * NUM_RINGS,
            $sformatf("%0d doorbells after the age seals, expected %0d", doorbells_seen - earlier_doorbells,
                      2 * NUM_RINGS));

      // With the doorbells held, each ring's first batch fills its slot and
      // its second reaches the count limit while the slot is full, so it is
      // due and closes by a seal once the slot empties
      earlier_doorbells = doorbells_seen;
      db_hold = 1;
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < NUM_RINGS; r++)
          send(random_message((r + n + 1) % NUM_PORTS, 8'h80 + r, 1, 2));
      wait_sent(40000);
      core_cycles(100);
      db_hold = 0;
      drain(40000);
      check(doorbells_seen == earlier_doorbells + 2 * NUM_RINGS,
            $sformatf("%0d doorbells for %0d batches closed on count under held doorbells",
                      doorbells_seen - earlier_doorbells, 2 * NUM_RINGS));
      check_all_counters();
      check_heads(0, NUM_RINGS - 1);

      // A core reset clears every ring's registers
      core_restart();
      for (int r = 0; r < NUM_RINGS; r++) begin
        reg_expect(0, reg_ring_limits(r), 0, '1, $sformatf("RING_LIMITS %0d after core reset", r));
        reg_expect(0, reg_ring_age(r), 0, '1, $sformatf("RING_AGE %0d after core reset", r));
      end
      check_heads(0, NUM_RINGS - 1);
      check_top_counters();
    endtask

    // ========================================================================
    // Core and port clocks near a third of the ring clock's period
    // ========================================================================

    // Between a quarter and a third of the ring clock's period, a register
    // bridge that drops its request before the answer comes loses the answer
    // between two ring clock edges. The port clocks stay slower than the core
    // clock, as the port FIFO's Gray count requires. The clocks change while
    // their domains are held in reset, and every domain then starts again.
    task automatic other_clock_ratio();
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      for (int p = 0; p < NUM_PORTS; p++) begin
        scoreboard.port_reset(p, $realtime, IN_FLIGHT_NS);
        port_reset_drive[p] = 1'b0;
      end
      core_period_ps = 2600;
      for (int p = 0; p < NUM_PORTS; p++)
        port_period_ps[p] = 2800 + 150 * p;
      #(2 * RESET_NS);
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      #(20.0);
      port_reset_drive = 4'b1111;
      wait_core_ready(2000);
      wait_credits(400);

      set_tick_period(16);
      for (int r = 0; r < 8; r++) begin
        set_ring(r, 3, 0, 2);
        set_handler(8'hD0 + r, make_entry(r, 4'hF, 64));
      end
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n < 24; n++)
          send(random_message(p, 8'hD0 + rng.range(0, 7), 1, 4));
      drain(40000);

      // Every register bridge: port counters, WORDS_OUT, top counters and a
      // handler map read through the op slot
      check_all_counters();
      reg_write(0, REG_HMAP_INDEX, 32'hD3);
      reg_expect(0, REG_HMAP_DATA, make_entry(3, 4'hF, 64), '1, "HMAP_DATA at another clock ratio");
      check_heads(0, 7);
    endtask

    // ========================================================================
    // Reset steps
    // ========================================================================

    // Messages sent up to this long before a reset may still be inside the
    // port FIFO or the word interface, so they may be lost

    task automatic configure_reset_traffic(int rings);
      reset_rings = rings;
      set_tick_period(32);
      for (int r = 0; r < rings; r++) begin
        set_ring(r, 4, 0, 3);
        set_handler(8'hC0 + r, make_entry(r, 4'hF, 64));
      end
    endtask

    task automatic queue_traffic(int per_port, int gap_percent);
      for (int p = 0; p < NUM_PORTS; p++) begin
        mac_gap_percent[p] = gap_percent;
        for (int n = 0; n < per_port; n++)
          send(random_message(p, 8'hC0 + rng.range(0, reset_rings - 1), 1, 4));
      end
    endtask

    // Port reset of the given length. A whole message is sent while the port is
    // in reset and must not be taken; a beat without a credit is sent in the
    // first cycle after the release.
    task automatic port_reset_pulse(int port, realtime length, bit in_reset_message, bit first_cycle_beat);
      realtime start;
      amq_message message;
      amq_message during_reset;
      start = $realtime;
      scoreboard.port_reset(port, start, IN_FLIGHT_NS);
      port_reset_drive[port] = 1'b0;
      if (in_reset_message) begin
        during_reset = new_message(port, 8'hC0, 1, 16);
        during_reset.ignore_credit = 1;
        send_queue[port].push_front(during_reset);
      end
      #(length - ($realtime - start) - 0.5);
      @(port_tick[port]);
      while ($realtime - start < length)
        @(port_tick[port]);
      if (first_cycle_beat) begin
        message = new_message(port, 8'hC0, 1, 16);
        message.ignore_credit = 1;
        message.edge_of_reset = 1;
        send_queue[port].push_front(message);
        #0.01;
      end
      port_reset_drive[port] = 1'b1;
      if (in_reset_message)
        check(during_reset.in_reset, $sformatf("port %0d: the message for the reset was not sent during it", port));
    endtask

    // Port reset alone after beat 1 or 2 of a three-beat message, asserted
    // just after the partition takes that beat. The MAC drops the rest of the
    // message, and its next message starts on the first credit after the
    // release, so the header check meets that message's beats right after the
    // reset.
    task automatic port_reset_mid_message(int port, int beats_taken, output amq_message next);
      amq_message cut;
      realtime period;
      period = real'(port_period_ps[port]) / 1000.0;
      mac_gap_percent[port] = 0;
      cut = new_message(port, 8'hC0 + port, 4, 64);
      send(cut);
      while (cut.first_beat_time == 0.0)
        @(port_tick[port]);
      while ($realtime - cut.first_beat_time < real'(beats_taken - 1) * period - 0.1)
        @(port_tick[port]);
      #(period / 2.0 + 0.3);
      port_reset_pulse(port, RESET_NS, 0, 0);
      check(cut.last_beat_time == 0.0, $sformatf("port %0d: the message cut by the reset was sent whole", port));
      next = random_message(port, 8'hC0 + port, 2, 4);
      send(next);
    endtask

    // One port after another, while the ports reset earlier send their next
    // messages, then one drain and the counters
    task automatic port_resets_mid_message();
      amq_message next [NUM_PORTS];
      logic [31:0] value;
      for (int p = 0; p < NUM_PORTS; p++)
        port_reset_mid_message(p, 1 + p % 2, next[p]);
      drain(4000);
      for (int p = 0; p < NUM_PORTS; p++) begin
        check(next[p].resolved, $sformatf("port %0d: %s, sent on the first credits after its reset, was not delivered",
                                          p, next[p].text()));
        reg_read(p + 1, REG_MSG_COUNT, value);
        scoreboard.msg_count[p].compare(int'(value), "after a reset in mid-message");
        reg_read(p + 1, REG_HDR_ERR, value);
        scoreboard.hdr_err[p].compare(int'(value), "after a reset in mid-message");
      end
    endtask

    // Core reset of the given length. A read and a head return are offered in
    // the first core cycle after the release; neither may be taken before the
    // initialization walk has ended.
    task automatic core_reset_pulse(realtime length, bit first_cycle_access);
      realtime start;
      start = $realtime;
      scoreboard.core_reset(start, IN_FLIGHT_NS);
      for (int p = 0; p < NUM_PORTS; p++)
        scoreboard.vanish_before[p] = start + 4.0 * real'(port_period_ps[p]) / 1000.0;
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      core_cycles(4);
      if (first_cycle_access) begin
        directed_read("first cycle after core reset", 15'h0040, 1, 5, 1, 0);
        send_head(0, 0, 0);
      end
      while ($realtime - start < length - real'(core_period_ps) / 1000.0)
        @(core_tick);
      #(length - ($realtime - start));
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      wait_core_ready(2000);
      reg_expect(0, REG_STATUS, 32'h1, 32'h1, "STATUS after core reset");
    endtask

    task automatic ring_reset_pulse(realtime length);
      ring_reset_window = 1;
      ring_reset_drive = 1'b0;
      #(length);
      ring_reset_drive = 1'b1;
      ring_cycles(12);
      ring_reset_window = 0;
    endtask

    // Read at a node whose register domain (the core, or the node's port)
    // leaves reset around the access. The top takes the frame's first byte
    // at ring edge 0 and the node hands the access over at edge 7 + node.
    // The release is placed 1 ns before a ring_clk rising edge, so that the
    // hand-over falls on the given edge counted from the release.
    task automatic access_at_release(int node, bit port_domain, int handover_edge);
      amq_reg_request request;
      realtime frame_start;
      int address;
      int port;
      logic [31:0] expected;
      bit expect_error;
      port = node - 1;
      if (port_domain) begin
        address = REG_MSG_COUNT;
        expected = 32'd0;
        scoreboard.port_reset(port, $realtime, IN_FLIGHT_NS);
        port_reset_drive[port] = 1'b0;
      end else begin
        address = (node == 0) ? REG_STATUS : REG_WORDS_OUT;
        expected = 32'd0;
        core_in_reset = 1;
        core_reset_drive = 1'b0;
        scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      end
      #(RESET_NS);
      frame_start = host_frame_start;
      request = new({4'b0100, 4'(node)}, address, 32'(rng.next64()), 200);
      reg_requests.push_back(request);
      wait (host_frame_start != frame_start);
      #(host_frame_start + real'((8 + node - handover_edge) * ring_period_ps) / 1000.0 - 1.0 - $realtime);
      if (port_domain) begin
        port_reset_drive[port] = 1'b1;
      end else begin
        core_reset_drive = 1'b1;
        core_in_reset = 0;
      end
      while (!request.done)
        @(ring_tick);

      // STATUS still reads its reset value, because the walk has just begun
      expect_error = handover_edge < HANDOVER_EDGE;
      request.check_reply(expect_error);
      if (!expect_error)
        request.check_value(expected, '1, $sformatf("register %04h read at hand-over edge %0d after the %s reset",
                                                    address, handover_edge, port_domain ? "port" : "core"));
      if (port_domain)
        port_cycles(port, 48);
      else
        wait_core_ready(2000);
    endtask

    // Credits of an idle port after its reset alone: 16 pulses, one per
    // cycle, from edge 19 after the release
    task automatic port_release_timing(int port);
      string seen;
      bit exact;
      scoreboard.port_reset(port, $realtime, IN_FLIGHT_NS);
      port_reset_drive[port] = 1'b0;
      #(RESET_NS);
      next_port_fall(port);
      #1.0;
      port_reset_drive[port] = 1'b1;
      port_cycles(port, CREDIT_FIRST_EDGE + PORT_CREDITS + 4);
      exact = credit_edges[port].size() == PORT_CREDITS;
      seen = "";
      foreach (credit_edges[port][i]) begin
        seen = {seen, $sformatf(" %0d", credit_edges[port][i])};
        if (credit_edges[port][i] != CREDIT_FIRST_EDGE + i)
          exact = 0;
      end
      check(exact, $sformatf("port %0d credits after its reset at port_clk edges%s, expected %0d to %0d", port, seen,
                             CREDIT_FIRST_EDGE, CREDIT_FIRST_EDGE + PORT_CREDITS - 1));
    endtask

    // Core reset alone on an idle block: cons_ready and axi_arready rise at
    // edge 259
    task automatic core_release_timing();
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      #(RESET_NS);
      next_core_fall();
      #(real'(core_period_ps) / 4000.0);
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      core_cycles(CORE_READY_EDGE + 40);
      check(cons_ready_edge == CORE_READY_EDGE && arready_edge == CORE_READY_EDGE,
            $sformatf("cons_ready rose at core_clk edge %0d and axi_arready at edge %0d after core reset, expected %0d",
                      cons_ready_edge, arready_edge, CORE_READY_EDGE));
      reg_expect(0, REG_STATUS, 32'h1, '1, "STATUS after the walk");
    endtask

    // Top ID read whose first byte enters at the given ring_clk edge after
    // ring_rst_n is released. Bytes before edge 3 meet the node in reset, and
    // the rest of the frame, all zero bytes, is too short to be answered.
    task automatic ring_release_timing(int first_edge);
      amq_reg_request request;
      realtime period;
      realtime before_edge_one;
      bit expect_answer;
      ring_reset_window = 1;
      ring_reset_drive = 1'b0;
      #(RESET_NS);
      next_ring_fall();
      period = real'(ring_period_ps) / 1000.0;
      before_edge_one = $realtime + 4.0 * period;
      request = new({4'b0100, 4'd0}, REG_ID, '0, 130);
      request.start_time = before_edge_one + real'(first_edge - 1) * period;
      reg_requests.push_back(request);
      #(before_edge_one + 1.0 - $realtime);
      ring_reset_drive = 1'b1;
      while (!request.done)
        @(ring_tick);
      expect_answer = first_edge >= RING_FIRST_EDGE;
      if (expect_answer) begin
        request.check_reply(0);
        request.check_value(TOP_ID_VALUE, '1, $sformatf("ID read from ring_clk edge %0d after ring reset", first_edge));
      end else begin
        check(request.timed_out, $sformatf("a frame from ring_clk edge %0d after ring reset was answered",
                                           first_edge));
      end
      ring_cycles(12);
      ring_reset_window = 0;
    endtask

    // Read whose first byte the DUT takes at the first scan_clk edge after
    // ring_rst_n rises, in test mode
    task automatic read_at_ring_release(int node, int address, logic [31:0] expected, bit expect_error);
      amq_reg_request request;
      realtime frame_start;
      ring_reset_drive = 1'b0;
      ring_reset_window = 1;
      #(RESET_NS);
      frame_start = host_frame_start;
      request = new({4'b0100, 4'(node)}, address, '0, 200);
      reg_requests.push_back(request);
      wait (host_frame_start != frame_start);
      #0.5;
      ring_reset_drive = 1'b1;
      while (!request.done)
        @(ring_tick);
      ring_reset_window = 0;
      request.check_reply(expect_error);
      if (!expect_error)
        request.check_value(expected, '1, $sformatf("register %04h read at the ring reset's release in test mode",
                                                    address));
    endtask

    // Capture mode: every clock mux selects scan_clk and every reset passes
    // raw, so a domain is out of reset at the first edge after its release.
    // The ports stay in reset, because the MACs do not run on scan_clk.
    task automatic capture_mode_access();
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      for (int p = 0; p < NUM_PORTS; p++) begin
        scoreboard.port_reset(p, $realtime, IN_FLIGHT_NS);
        port_reset_drive[p] = 1'b0;
      end
      #(RESET_NS);
      test_mode_drive = 1'b1;

      // The core reset is held for longer than a walk on scan_clk, so that a
      // core side that leaves reset in test mode shows at cons_ready
      #(CAPTURE_HOLD_NS);
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      read_at_ring_release(0, REG_ID, TOP_ID_VALUE, 0);
      read_at_ring_release(1, REG_ID, PORT_ID_VALUE, 0);
      read_at_ring_release(0, REG_CONTROL, 32'(AGE_TICK_RESET), 0);
      read_at_ring_release(2, REG_WORDS_OUT, 32'd0, 0);
      read_at_ring_release(3, REG_MSG_COUNT, 32'd0, 1);
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      ring_reset_drive = 1'b0;
      #(RESET_NS);
      test_mode_drive = 1'b0;
    endtask

    // ========================================================================
    // resets: each reset alone in mid-traffic at its minimum length
    // ========================================================================

    task automatic run_resets();
      logic [31:0] value;
      logic [31:0] counts_before [NUM_PORTS];
      amq_reg_request request;

      start_up();
      configure_reset_traffic(8);

      // Each port alone
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue_traffic(30, 20);
        core_cycles(250 + 60 * p);
        port_reset_pulse(p, RESET_NS, 1, 1);
        drain(20000);
        check_port_counters(p);
      end

      // Each port alone in mid-message
      port_resets_mid_message();

      // A port-domain register read while its port is in reset, twice
      port_reset_drive[2] = 1'b0;
      scoreboard.port_reset(2, $realtime, IN_FLIGHT_NS);
      reg_access(3, 0, REG_MSG_COUNT, '0, 1, value);
      ring_cycles(1);
      reg_access(3, 0, REG_CRC_ERR, '0, 1, value);
      reg_expect(3, REG_ID, PORT_ID_VALUE, '1, "ID during port reset");
      port_reset_drive[2] = 1'b1;
      port_cycles(2, 60);
      reg_expect(3, REG_MSG_COUNT, 0, '1, "MSG_COUNT after port reset");

      // Core alone: the ports keep sending on the credits they hold
      queue_traffic(30, 20);
      core_cycles(300);
      core_reset_pulse(RESET_NS, 1);
      wait_sent(20000);
      core_cycles(200);
      check(core_agent.bursts_done > 0, "read offered in the first cycle after core reset never completed");
      check_all_counters();
      configure_reset_traffic(8);
      queue_traffic(20, 20);
      drain(20000);

      // Core reset inside a stream of one-beat messages on every port. The
      // beat in the input register when the port side sees the reset is cut
      // off by the flush and counts nowhere. The rest count once each, both
      // those committed before the flush and those stored during the reset.
      for (int p = 0; p < NUM_PORTS; p++)
        mac_gap_percent[p] = 0;
      wait_credits(400);
      for (int p = 0; p < NUM_PORTS; p++)
        reg_read(p + 1, REG_MSG_COUNT, counts_before[p]);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n < 12; n++)
          send(new_message(p, 8'hC0 + n % 8, 1, 16));
      port_cycles(0, 3);
      #0.3;
      core_reset_pulse(RESET_NS, 0);
      wait_sent(2000);
      for (int p = 0; p < NUM_PORTS; p++) begin
        reg_read(p + 1, REG_MSG_COUNT, value);
        check(value == counts_before[p] + 11,
              $sformatf("port %0d MSG_COUNT moved by %0d over 12 messages cut by a core reset, expected 11", p,
                        value - counts_before[p]));
      end
      configure_reset_traffic(8);
      drain(20000);

      // Core-domain register reads at every node while the core is in reset,
      // each twice with one ring cycle between, so that they meet the ring
      // side of the bridge in both phases of any two-cycle pattern
      core_in_reset = 1;
      core_reset_drive = 1'b0;
      scoreboard.core_reset($realtime, IN_FLIGHT_NS);
      for (int node = 0; node <= NUM_PORTS; node++)
        for (int shift = 0; shift < 2; shift++) begin
          ring_cycles(shift);
          reg_access(node, 0, (node == 0) ? REG_CONTROL : REG_WORDS_OUT, '0, 1, value);
        end
      reg_expect(0, REG_ID, TOP_ID_VALUE, '1, "ID during core reset");
      core_reset_drive = 1'b1;
      core_in_reset = 0;
      wait_core_ready(2000);
      reg_expect(0, REG_CONTROL, 32'(AGE_TICK_RESET), '1, "CONTROL after core reset");

      // Release timing of each reset on an idle block. A register access
      // handed to its domain up to the second ring_clk edge after that
      // domain's release finds it in reset, and one at the third is served.
      core_release_timing();
      for (int p = 0; p < NUM_PORTS; p++)
        port_release_timing(p);
      for (int edge_index = 1; edge_index <= RING_FIRST_EDGE; edge_index++)
        ring_release_timing(edge_index);
      for (int node = 0; node <= NUM_PORTS; node++)
        for (int edge_index = HANDOVER_EDGE - 1; edge_index <= HANDOVER_EDGE; edge_index++) begin
          access_at_release(node, 0, edge_index);
          if (node > 0)
            access_at_release(node, 1, edge_index);
        end
      wait_credits(400);
      configure_reset_traffic(8);

      // Ring alone, in the middle of a frame, with traffic running
      queue_traffic(30, 20);
      core_cycles(200);
      fork
        ring_request({4'b0100, 4'd0}, REG_CONTROL, '0, 130, request);
        begin
          ring_cycles(4);
          ring_reset_pulse(RESET_NS);
        end
      join
      check(request.timed_out, "a frame cut by a ring reset was answered");

      // Access in the first ring cycle after the release
      ring_reset_drive = 1'b0;
      ring_reset_window = 1;
      #(RESET_NS);
      @(ring_tick);
      ring_reset_drive = 1'b1;
      ring_request({4'b0100, 4'd0}, REG_ID, '0, 130, request);
      if (!request.timed_out)
        check(request.reply_command == 8'h60 && request.reply_data == TOP_ID_VALUE,
              $sformatf("read in the first ring cycle after reset answered %02h %08h", request.reply_command,
                        request.reply_data));
      ring_cycles(12);
      ring_reset_window = 0;
      reg_expect(0, REG_CONTROL, 32'd32, '1, "CONTROL kept through a ring reset");
      reg_expect(0, reg_ring_limits(3), {12'd0, 12'd0, 8'd4}, '1, "RING_LIMITS kept through a ring reset");
      drain(20000);

      check_all_counters();
      check_heads(0, 7);
      capture_mode_access();
    endtask

    // ========================================================================
    // reset_min: minimum lengths, all together, and swept over the crossings
    // ========================================================================

    task automatic run_reset_min();
      logic [31:0] value;
      logic [31:0] control;
      amq_reg_request request;

      // All together at minimum length, from the simulator's start state
      start_up_with(RESET_NS);
      configure_reset_traffic(4);
      queue_traffic(20, 10);
      core_cycles(300);

      // All together again in mid-traffic
      fork
        core_reset_pulse(RESET_NS, 0);
        port_reset_pulse(0, RESET_NS, 0, 0);
        port_reset_pulse(1, RESET_NS, 0, 0);
        port_reset_pulse(2, RESET_NS, 0, 0);
        port_reset_pulse(3, RESET_NS, 0, 0);
        ring_reset_pulse(RESET_NS);
      join
      wait_sent(20000);
      core_cycles(300);
      check_all_counters();
      configure_reset_traffic(4);

      // Port reset swept over the port FIFO crossing, one core cycle and a
      // fraction of a port cycle further each time
      for (int step = 0; step < 36; step++) begin
        int port;
        port = step % NUM_PORTS;
        send(random_message(port, 8'hC0 + (step % 4), 1, 4));
        wait_sent(2000);
        #(real'(step * core_period_ps) / 1000.0 + 0.137 * real'(step));
        port_reset_pulse(port, RESET_NS, 0, 0);
        port_cycles(port, 48);
      end
      queue_traffic(6, 0);
      drain(20000);

      // Core reset swept over the same crossing, 1.82 ns further each time
      // Every third step the reset starts while a 3-beat message is arriving
      for (int step = 0; step < 14; step++) begin
        int port;
        port = step % NUM_PORTS;
        if (step % 3 == 2) begin
          amq_message message;
          message = new_message(port, 8'hC0, 4, 64);
          message.gap_before = 1;
          mac_gap_percent[port] = 85;
          send(message);
          while (message.first_beat_time == 0.0)
            @(port_tick[port]);
          core_cycles(step % 4);
        end else begin
          send(random_message(port, 8'hC0, 1, 4));
          wait_sent(2000);
          #(real'(step * core_period_ps) / 1000.0 + 0.71 * real'(step));
        end
        core_reset_pulse(RESET_NS, 0);
        wait_sent(2000);
        mac_gap_percent[port] = 0;
        reg_write(0, reg_ring_limits(0), 32'd1);
        scoreboard.ring[0].count_limit = 1;
        set_handler(8'hC0, make_entry(0, 4'hF, 64));
        send(random_message(port, 8'hC0, 1, 4));
        drain(4000);
      end

      // Ring reset swept over a register write crossing into the core domain
      reg_write(0, REG_CONTROL, 32'd99);
      control = 32'd99;
      for (int step = 0; step < 10; step++) begin
        logic [31:0] written;
        written = 32'd100 + step;
        fork
          ring_request({4'b1000, 4'd0}, REG_CONTROL, written, 130, request);
          begin
            ring_cycles(7 + step);
            #(0.77 * real'(step));
            ring_reset_pulse(RESET_NS);
          end
        join
        reg_read(0, REG_CONTROL, value);
        check(value == written || value == control,
              $sformatf("CONTROL reads %0d after a ring reset cut the write of %0d over %0d", value, written, control));
        control = value;
      end

      // Core reset swept over a register read waiting in its handshake
      for (int step = 0; step < 12; step++) begin
        fork
          ring_request({4'b0100, 4'd0}, REG_CONTROL, '0, 400, request);
          begin
            ring_cycles(8);
            #(2.5 * real'(step));
            core_reset_pulse(RESET_NS, 0);
          end
        join
        check(!request.timed_out, "register read cut by a core reset was not answered");
        if (!request.timed_out && request.reply_command[4] == 1'b0)
          check(request.reply_data == control || request.reply_data == 32'(AGE_TICK_RESET),
                $sformatf("CONTROL read across a core reset gave %0d", request.reply_data));
        control = 32'(AGE_TICK_RESET);
      end

      // The same over each partition's WORDS_OUT read, whose node lies one
      // ring cycle further along per partition. WORDS_OUT reads zero, because
      // the core resets above cleared it and no traffic has run since.
      for (int step = 0; step < 12; step++) begin
        int node;
        node = 1 + step % NUM_PORTS;
        fork
          ring_request({4'b0100, 4'(node)}, REG_WORDS_OUT, '0, 400, request);
          begin
            ring_cycles(8 + node);
            #(2.5 * real'(step));
            core_reset_pulse(RESET_NS, 0);
          end
        join
        check(!request.timed_out, $sformatf("WORDS_OUT read at node %0d cut by a core reset was not answered",
                                            node));
        if (!request.timed_out && request.reply_command[4] == 1'b0)
          check(request.reply_data == 0, $sformatf("WORDS_OUT read at node %0d across a core reset gave %0d", node,
                                                   request.reply_data));
      end

      // Port reset swept over a counter read waiting in its handshake
      for (int step = 0; step < 8; step++) begin
        fork
          ring_request({4'b0100, 4'd1}, REG_MSG_COUNT, '0, 400, request);
          begin
            ring_cycles(9);
            #(2.5 * real'(step));
            port_reset_pulse(0, RESET_NS, 0, 0);
          end
        join
        check(!request.timed_out, "counter read cut by a port reset was not answered");
        port_cycles(0, 48);
      end
      reg_expect(1, REG_MSG_COUNT, 0, '1, "MSG_COUNT after the port resets");

      configure_reset_traffic(4);
      queue_traffic(10, 0);
      drain(20000);
      check_all_counters();
    endtask

  endclass

endpackage
