--- a/tb/amq_tb_mac.sv
+++ b/tb/amq_tb_mac.sv
@@ -136,8 +136,9 @@
         current = null;
     end
 
+    // A run holds the next message back while it reads what a port reset left
     if (current == null && send_queue[PORT].size() > 0) begin
-      if (port_rst_n || send_queue[PORT][0].ignore_credit) begin
+      if ((port_rst_n && !mac_hold[PORT]) || send_queue[PORT][0].ignore_credit) begin
         current = send_queue[PORT].pop_front();
         beat_index = 0;
         gap = current.gap_before;
--- a/tb/amq_tb_pkg.sv
+++ b/tb/amq_tb_pkg.sv
@@ -94,6 +94,7 @@
     int          ring;
     int          other_ring;
     bit          may_vanish;
+    bit          discarded;
     bit          resolved;
     bit          ignore_credit;
     bit          overrun;
@@ -110,6 +111,7 @@
       other_ring = -1;
       expected = EXPECT_NOTHING;
       may_vanish = 0;
+      discarded = 0;
       resolved = 0;
       ignore_credit = 0;
       overrun = 0;
@@ -184,6 +186,7 @@
   int         mac_credits [NUM_PORTS];
   bit         mac_busy [NUM_PORTS];
   bit         force_overrun [NUM_PORTS];
+  bit         mac_hold [NUM_PORTS] = '{default: 0};
   int         overrun_beats [NUM_PORTS];
   bit         line_window = 0;
   realtime    port_beat_time [NUM_PORTS] = '{default: 0.0};
@@ -628,6 +631,21 @@
       low = (low > amount) ? low - amount : 0;
     endfunction
 
+    // A count that is known not to have been made
+    function void remove(int amount);
+      low = (low > amount) ? low - amount : 0;
+      high = (high > amount) ? high - amount : 0;
+    endfunction
+
+    function bit exact();
+      return low == high && high < COUNTER_MAX;
+    endfunction
+
+    function void set(int value);
+      low = value;
+      high = value;
+    endfunction
+
     function void compare(int value, string where);
       check(value >= low && value <= high,
             $sformatf("%s %s reads %0d, expected %0d%s", where, name, value, low,
@@ -660,6 +678,18 @@
     amq_message     all_messages [$];
     int             source_ports [NUM_RINGS];
 
+    // Messages that passed the partition's checks, in the order in which
+    // they cross the word interface, from the oldest whose words may not all
+    // have crossed yet
+    amq_message     crossing [NUM_PORTS][$];
+    amq_message     at_reset [NUM_PORTS][$];
+    int             words_before_reset [NUM_PORTS];
+    realtime        port_reset_time [NUM_PORTS];
+    int             words_taken [NUM_PORTS];
+    longint         resets_judged;
+    longint         kept_whole;
+    longint         discarded;
+
     amq_counter     msg_count [NUM_PORTS];
     amq_counter     crc_err [NUM_PORTS];
     amq_counter     hdr_err [NUM_PORTS];
@@ -701,8 +731,15 @@
         shadow[w] = '0;
         shadow_known[w] = 0;
       end
-      for (int p = 0; p < NUM_PORTS; p++)
+      for (int p = 0; p < NUM_PORTS; p++) begin
         vanish_before[p] = 0.0;
+        port_reset_time[p] = 0.0;
+        words_taken[p] = -1;
+        words_before_reset[p] = -1;
+      end
+      resets_judged = 0;
+      kept_whole = 0;
+      discarded = 0;
       entry_changing = 0;
       changing_handler = -1;
       changing_old = '0;
@@ -757,6 +794,7 @@
       end
       msg_count[message.port].add(1, certain);
       words_out[message.port].add(message.words, certain);
+      crossing[message.port].push_back(message);
       if (entry_changing && message.handler == changing_handler)
         route_either(message, changing_old, changing_new);
       else
@@ -875,10 +913,21 @@
       return -1;
     endfunction
 
+    // A delivered message and every message before it from its port have
+    // crossed the word interface
     function void take(amq_message message, int ring_index);
       if (message.resolved)
         fail($sformatf("%s delivered twice", message.text()));
+      if (message.discarded)
+        fail($sformatf("%s delivered, although a port reset came before its last word crossed the word interface",
+                       message.text()));
       message.resolved = 1;
+      for (int i = 0; i < crossing[message.port].size(); i++)
+        if (crossing[message.port][i] == message) begin
+          repeat (i + 1)
+            void'(crossing[message.port].pop_front());
+          break;
+        end
       hmap_check.message_taken(message.handler & 8'hFF);
       committed_messages++;
       committed_bytes += message.bytes;
@@ -1082,15 +1131,105 @@
       end
       for (int w = 0; w < PAYLOAD_WORDS; w++)
         shadow_known[w] = 0;
+      for (int p = 0; p < NUM_PORTS; p++)
+        crossing[p].delete();
     endfunction
 
-    // Port reset: its counters clear and its recent messages may be lost
+    // Port reset whose outcome the run does not read: its counters clear and
+    // its recent messages may be lost
     function void port_reset(int port, realtime now, realtime window);
+      port_reset_start(port, now);
+      recent_may_vanish(port, now - window, 1);
+      crossing[port].delete();
+    endfunction
+
+    function void port_reset_start(int port, realtime now);
+      int total;
       msg_count[port].clear();
       crc_err[port].clear();
       hdr_err[port].clear();
       credit_err[port].clear();
-      recent_may_vanish(port, now - window, 1);
+      port_reset_time[port] = now;
+      words_taken[port] = -1;
+      at_reset[port] = crossing[port];
+      total = 0;
+      foreach (at_reset[port][i])
+        total += at_reset[port][i].words;
+      words_before_reset[port] = words_out[port].exact() ? words_out[port].low - total : -1;
+    endfunction
+
+    // A message that a port reset cut off before its last word crossed the
+    // word interface. It is never counted at the top or delivered.
+    function void discard(amq_message message);
+      message.discarded = 1;
+      message.may_vanish = 1;
+      discarded++;
+      hmap_check.message_may_vanish(message.handler & 8'hFF);
+      if (message.expected == EXPECT_DROP_HANDLER)
+        drop_handler.remove(1);
+      if (message.expected == EXPECT_DROP_LENGTH)
+        drop_length.remove(1);
+      if (message.expected == EXPECT_COMMIT)
+        foreach (pending[message.port][message.ring][i])
+          if (pending[message.port][message.ring][i] == message) begin
+            pending[message.port][message.ring].delete(i);
+            break;
+          end
+      if (message.expected == EXPECT_COMMIT && message.other_ring >= 0)
+        foreach (pending[message.port][message.other_ring][i])
+          if (pending[message.port][message.other_ring][i] == message) begin
+            pending[message.port][message.other_ring].delete(i);
+            break;
+          end
+      message.expected = EXPECT_NOTHING;
+    endfunction
+
+    // Port reset judged by WORDS_OUT, read after the reset while the port's
+    // MAC holds back. The words that crossed the word interface are the
+    // first ones of the port's messages in order. A message whose last word
+    // crossed is kept and must be delivered, and every later one is lost.
+    // After a core reset or an unread port reset the count is not known
+    // exactly, so the recent messages may be lost as before.
+    function void port_reset_judged(int port, int value, realtime window);
+      int total;
+      int base;
+      int position;
+      resets_judged++;
+      total = 0;
+      foreach (at_reset[port][i])
+        total += at_reset[port][i].words;
+      base = words_before_reset[port];
+      if (base < 0 || value < base || value > base + total) begin
+        check(base < 0, $sformatf("port %0d WORDS_OUT reads %0d after its reset, expected %0d to %0d", port, value,
+                                  base, base + total));
+        recent_may_vanish(port, port_reset_time[port] - window, 1);
+        words_out[port].compare(value, "after a port reset");
+      end else begin
+        checks++;
+        words_taken[port] = value - base;
+        position = 0;
+        foreach (at_reset[port][i]) begin
+          amq_message message;
+          message = at_reset[port][i];
+          position += message.words;
+          if (position <= value - base) begin
+            kept_whole++;
+          end else if (message.resolved) begin
+            fail($sformatf("port %0d WORDS_OUT reads %0d after its reset, so %s did not cross whole, but it was delivered",
+                           port, value, message.text()));
+          end else begin
+            discard(message);
+          end
+        end
+      end
+      words_out[port].set(value);
+      crossing[port].delete();
+    endfunction
+
+    // Every message sent so far has crossed the word interface
+    function void ports_settled();
+      for (int p = 0; p < NUM_PORTS; p++)
+        crossing[p].delete();
     endfunction
 
     // ------------------------------------------------------------------------
--- a/tb/amq_tb_runs_pkg.sv
+++ b/tb/amq_tb_runs_pkg.sv
@@ -12,8 +12,9 @@
   // Minimum asserted length of every reset
   localparam realtime RESET_NS = 100.0;
 
-  // Messages sent up to this long before a reset may still be inside the
-  // port FIFO or the word interface, so they may be lost
+  // Messages sent up to this long before a core reset may still be inside
+  // the port FIFO or the word interface, so they may be lost. A port reset
+  // uses it only when WORDS_OUT is not read after it.
   localparam realtime IN_FLIGHT_NS = 1500.0;
 
   // Beat to doorbell without contention: 5 port_clk cycles in the partition
@@ -32,6 +33,18 @@
   // Core reset held in test mode, above the 259 scan_clk cycles of a walk
   localparam realtime CAPTURE_HOLD_NS = 3000.0;
 
+  // Seal of an expired batch once nothing holds it back: the seal request's
+  // register, the seal wait of NUM_RINGS cycles, I0 to I4 and the doorbell's
+  // way out, with a few cycles to spare
+  localparam int EXPIRY_BOUND_CYCLES = NUM_RINGS + 16;
+
+  // The same from the start of an age write, which reaches its register
+  // within 30 ring_clk cycles
+  localparam int EXPIRY_WRITE_CYCLES = EXPIRY_BOUND_CYCLES + 30 * 10000 / 1111;
+
+  // Doorbells held low past the expiry, beyond half the time base's range
+  localparam int EXPIRY_HOLD_CYCLES = 33000;
+
   class amq_tb_runs;
 
     int reset_rings = 8;
@@ -150,6 +163,22 @@
     // Resets
     // ========================================================================
 
+    // A release at a core_clk rising edge would race that edge in this
+    // zero-delay simulation and move the initialization walk by one edge,
+    // so such a release is moved 100 ps later
+    task automatic release_core_reset();
+      realtime period;
+      realtime phase;
+      period = real'(core_period_ps) / 1000.0;
+      phase = $realtime - core_rise_time;
+      while (phase > period - 0.05)
+        phase -= period;
+      if (phase < 0.05)
+        #0.1;
+      core_reset_drive = 1'b1;
+      core_in_reset = 0;
+    endtask
+
     task automatic wait_core_ready(int timeout_cycles);
       int waited;
       waited = 0;
@@ -191,8 +220,7 @@
       core_in_reset = 1;
       #(length);
       ring_reset_drive = 1'b1;
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       #(20.0);
       port_reset_drive = 4'b1111;
       wait_core_ready(2000);
@@ -248,6 +276,7 @@
                                                     scoreboard.unresolved(), timeout_cycles));
       check(cores_idle(), "batches or head returns still outstanding at the end of the drain");
       wait_credits(400);
+      scoreboard.ports_settled();
       hmap_check.checkpoint();
     endtask
 
@@ -295,6 +324,17 @@
       check_top_counters();
     endtask
 
+    // After a core reset WORDS_OUT is known only within a range. Read on a
+    // quiet block, it is known exactly again.
+    task automatic settle_words_out();
+      logic [31:0] value;
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        reg_read(p + 1, REG_WORDS_OUT, value);
+        scoreboard.words_out[p].compare(int'(value), "on a quiet block");
+        scoreboard.words_out[p].set(int'(value));
+      end
+    endtask
+
     // ========================================================================
     // End of run
     // ========================================================================
@@ -307,6 +347,9 @@
       $display("run %s: %0d messages committed in %0d batches read and %0d not read, %0d checks, %0d core cycles",
                name, scoreboard.committed_messages, scoreboard.batches_checked, scoreboard.blind_batches, checks,
                core_cycle);
+      if (scoreboard.resets_judged > 0)
+        $display("run %s: %0d port resets judged by WORDS_OUT, %0d messages taken whole and kept, %0d cut off",
+                 name, scoreboard.resets_judged, scoreboard.kept_whole, scoreboard.discarded);
       if (errors == 0 && checks > 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1521,6 +1564,7 @@
       drain(20000);
 
       age_range();
+      age_expiry();
 
       check_all_counters();
       check_heads(4, 14);
@@ -1622,8 +1666,7 @@
       core_reset_drive = 1'b0;
       scoreboard.core_reset($realtime, IN_FLIGHT_NS);
       #(RESET_NS);
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
     endtask
 
@@ -1710,8 +1753,7 @@
       for (int p = 0; p < NUM_PORTS; p++)
         port_period_ps[p] = 2800 + 150 * p;
       #(2 * RESET_NS);
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       #(20.0);
       port_reset_drive = 4'b1111;
       wait_core_ready(2000);
@@ -1739,9 +1781,6 @@
     // Reset steps
     // ========================================================================
 
-    // Messages sent up to this long before a reset may still be inside the
-    // port FIFO or the word interface, so they may be lost
-
     task automatic configure_reset_traffic(int rings);
       reset_rings = rings;
       set_tick_period(32);
@@ -1761,13 +1800,24 @@
 
     // Port reset of the given length. A whole message is sent while the port is
     // in reset and must not be taken; a beat without a credit is sent in the
-    // first cycle after the release.
+    // first cycle after the release. While a message of the port may still be
+    // on its way to the top, the MAC holds its next message back until
+    // WORDS_OUT has been read after the release. The count tells which
+    // messages crossed the word interface whole and must be delivered.
     task automatic port_reset_pulse(int port, realtime length, bit in_reset_message, bit first_cycle_beat);
       realtime start;
       amq_message message;
       amq_message during_reset;
+      logic [31:0] value;
+      bit judged;
       start = $realtime;
-      scoreboard.port_reset(port, start, IN_FLIGHT_NS);
+      judged = scoreboard.crossing[port].size() != 0 && !core_in_reset && !ring_reset_window;
+      if (judged) begin
+        mac_hold[port] = 1;
+        scoreboard.port_reset_start(port, start);
+      end else begin
+        scoreboard.port_reset(port, start, IN_FLIGHT_NS);
+      end
       port_reset_drive[port] = 1'b0;
       if (in_reset_message) begin
         during_reset = new_message(port, 8'hC0, 1, 16);
@@ -1788,6 +1838,11 @@
       port_reset_drive[port] = 1'b1;
       if (in_reset_message)
         check(during_reset.in_reset, $sformatf("port %0d: the message for the reset was not sent during it", port));
+      if (judged) begin
+        reg_read(port + 1, REG_WORDS_OUT, value);
+        scoreboard.port_reset_judged(port, int'(value), IN_FLIGHT_NS);
+        mac_hold[port] = 0;
+      end
     endtask
 
     // Port reset alone after beat 1 or 2 of a three-beat message, asserted
@@ -1828,6 +1883,8 @@
         scoreboard.msg_count[p].compare(int'(value), "after a reset in mid-message");
         reg_read(p + 1, REG_HDR_ERR, value);
         scoreboard.hdr_err[p].compare(int'(value), "after a reset in mid-message");
+        reg_read(p + 1, REG_WORDS_OUT, value);
+        scoreboard.words_out[p].compare(int'(value), "after a reset in mid-message");
       end
     endtask
 
@@ -1850,8 +1907,7 @@
       while ($realtime - start < length - real'(core_period_ps) / 1000.0)
         @(core_tick);
       #(length - ($realtime - start));
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
       reg_expect(0, REG_STATUS, 32'h1, 32'h1, "STATUS after core reset");
     endtask
@@ -2129,8 +2185,7 @@
           reg_access(node, 0, (node == 0) ? REG_CONTROL : REG_WORDS_OUT, '0, 1, value);
         end
       reg_expect(0, REG_ID, TOP_ID_VALUE, '1, "ID during core reset");
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
       reg_expect(0, REG_CONTROL, 32'(AGE_TICK_RESET), '1, "CONTROL after core reset");
 
@@ -2182,6 +2237,7 @@
 
       check_all_counters();
       check_heads(0, 7);
+      reset_keep();
       capture_mode_access();
     endtask
 
@@ -2212,10 +2268,14 @@
       wait_sent(20000);
       core_cycles(300);
       check_all_counters();
+      drain(20000);
+      settle_words_out();
       configure_reset_traffic(4);
 
       // Port reset swept over the port FIFO crossing, one core cycle and a
-      // fraction of a port cycle further each time
+      // fraction of a port cycle further each time. WORDS_OUT read after
+      // each reset tells whether the message crossed the word interface
+      // whole, and so whether it must be delivered.
       for (int step = 0; step < 36; step++) begin
         int port;
         port = step % NUM_PORTS;
@@ -3013,6 +3073,283 @@
       check_heads(12, 13);
     endtask
 
+    // ========================================================================
+    // reset_keep: a port reset keeps every message that the top took whole
+    // ========================================================================
+
+    // Once a message is lost the batches behind it no longer match, so the
+    // rest of the case is not waited for again
+    function automatic void give_up(amq_message message [$]);
+      foreach (message[i])
+        if (!message[i].resolved && !message[i].may_vanish) begin
+          message[i].may_vanish = 1;
+          hmap_check.message_may_vanish(message[i].handler & 8'hFF);
+        end
+    endfunction
+
+    // Port 1 sends one-word messages to ring 8, which has neither limit nor
+    // age seal, while the cores read its batches and return no head. The
+    // ring fills, the first message refused for room announces it, the next
+    // two wait in the port's assembly buffers and the third waits in the
+    // input register for a free buffer. A port reset keeps all three.
+    task automatic last_word_waiting();
+      localparam int PORT = 1;
+      localparam int RING = 8;
+      localparam int HANDLER = 8'h5A;
+      amq_message  message [$];
+      logic [31:0] words_before;
+      logic [31:0] taken;
+      int          batches;
+      doorbell_t   doorbell;
+
+      set_ring(RING, 0, 0, 0);
+      set_handler(HANDLER, make_entry(RING, 1 << PORT, 64));
+      hold_head[RING] = 1;
+      core_agent.doorbell_log.delete();
+      batches = scoreboard.ring[RING].batches;
+      reg_read(PORT + 1, REG_WORDS_OUT, words_before);
+      for (int n = 0; n < RING_WORDS + 40; n++) begin
+        message.push_back(new_message(PORT, HANDLER, 1, 16));
+        send(message[n]);
+      end
+      wait_batches(RING, batches + 1, 20000);
+      wait_mac_stalled(PORT, 20000);
+      core_cycles(100);
+      reg_read(PORT + 1, REG_WORDS_OUT, taken);
+      doorbell = ring_doorbell(RING, 0);
+      check(int'(16'(taken - words_before)) == RING_WORDS + 3 && doorbell.words == RING_WORDS &&
+            doorbell.reason == REASON_FULL && ring_doorbell(RING, 1).ring < 0,
+            $sformatf("word waiting for a buffer: port %0d passed %0d words before the reset, expected %0d, doorbells%s",
+                      PORT, 16'(taken - words_before), RING_WORDS + 3, doorbell_list()));
+
+      port_reset_pulse(PORT, 150.0, 0, 0);
+      check(scoreboard.words_taken[PORT] == 3,
+            $sformatf("word waiting for a buffer: %0d words of port %0d's unannounced messages crossed before its reset, expected 3",
+                      scoreboard.words_taken[PORT], PORT));
+      hold_head[RING] = 0;
+      flush_ring(RING);
+      for (int n = RING_WORDS; n < RING_WORDS + 3; n++)
+        check(message[n].resolved, $sformatf("word waiting for a buffer: %s, %s at the port reset, was lost",
+                                             message[n].text(), (n < RING_WORDS + 2) ? "in an assembly buffer" :
+                                             "a last word in the input register"));
+      give_up(message);
+      check_port_counters(PORT);
+      $display("reset_keep: waiting one-word message %0s after the port reset", message[RING_WORDS + 2].resolved ?
+               "delivered" : "lost");
+    endtask
+
+    // Port 2 sends lone four-word messages to ring 9 with count limit 1.
+    // Each is followed by a port reset whose start moves by a fraction of a
+    // core cycle from one point to the next, across the cycles in which its
+    // words cross the word interface. The word_ready output is a flop, so a
+    // word can still cross at the first edge of the reset. A message whose
+    // last word crossed is kept, whenever that was.
+    task automatic last_word_at_reset();
+      localparam int PORT = 2;
+      localparam int RING = 9;
+      localparam int HANDLER = 8'h5B;
+      int      crossed [5];
+      int      lost;
+      realtime offset;
+      realtime spacing;
+
+      offset = 13.0;
+      spacing = 0.16;
+      set_ring(RING, 1, 0, 0);
+      set_handler(HANDLER, make_entry(RING, 4'hF, 64));
+      for (int i = 0; i < 5; i++)
+        crossed[i] = 0;
+      lost = 0;
+      for (int point = 0; point < 64; point++) begin
+        amq_message message;
+        int waited;
+        message = new_message(PORT, HANDLER, 4, 64);
+        send(message);
+        while (message.last_beat_time == 0.0)
+          @(port_tick[PORT]);
+        #(message.last_beat_time + offset + spacing * real'(point) - $realtime);
+        port_reset_pulse(PORT, RESET_NS, 0, 0);
+        if (scoreboard.words_taken[PORT] >= 0)
+          crossed[scoreboard.words_taken[PORT]]++;
+        waited = 0;
+        while (!message.resolved && !message.discarded && waited < 400) begin
+          @(core_tick);
+          waited++;
+        end
+        if (!message.resolved && !message.discarded) begin
+          lost++;
+          fail($sformatf("last word at the reset, point %0d: all words of %s crossed the word interface, and it was lost",
+                         point, message.text()));
+          give_up('{message});
+        end
+        drain(4000);
+      end
+      check_port_counters(PORT);
+      check(crossed[3] > 0 && crossed[4] > 0,
+            $sformatf("last word at the reset: no reset point between the third and the last word (%0d and %0d points with 3 and 4 words)",
+                      crossed[3], crossed[4]));
+      $display("reset_keep: of 64 reset points, %0d came before the first word crossed, %0d, %0d and %0d after 1, 2 and 3 words, %0d after all 4, and %0d messages were lost",
+               crossed[0], crossed[1], crossed[2], crossed[3], crossed[4], lost);
+    endtask
+
+    task automatic reset_keep();
+      last_word_waiting();
+      last_word_at_reset();
+    endtask
+
+    task automatic run_reset_keep();
+      start_up();
+      set_tick_period(16);
+      reset_keep();
+      check_all_counters();
+    endtask
+
+    // ========================================================================
+    // age_expiry: a batch past its deadline stays expired until it closes
+    // ========================================================================
+
+    // Waits until a ring has closed more than the given batches, at most
+    // until the given core cycle
+    task automatic wait_batch_after(int ring, int batches, longint last_cycle);
+      while (scoreboard.ring[ring].batches == batches && core_cycle < last_cycle)
+        @(core_tick);
+    endtask
+
+    // One tick per core cycle, and three batches that pass their deadlines
+    // by more than 32,767 ticks before anything lets them close.
+    //
+    // Full slot: rings 2 and 3 (count limit 1) fill the doorbell output
+    // register and its skid entry while db_ready is held low, so the slot of
+    // ring 1 (age 10) stays full once its first batch is sealed. Its second
+    // batch reaches its deadline behind the full slot, and db_ready stays low
+    // for 33,000 cycles more.
+    //
+    // Age writes: ring 9 opens a batch under age 400, and its age limit is
+    // written 0 before the deadline and 400 again 33,500 ticks later. Ring 15
+    // opens a batch under age 0 and gets an age limit after 33,500 ticks.
+    //
+    // Each batch must be sealed at once when its slot empties or its age
+    // limit is written, and neither batch of rings 9 and 15 may close while
+    // its age limit is 0.
+    task automatic age_expiry();
+      localparam int SLOT_RING = 1;
+      localparam int WRITTEN_RING = 9;
+      localparam int OPENED_RING = 15;
+      amq_reg_request request;
+      doorbell_t doorbell;
+      longint    earlier;
+      longint    emptied;
+      longint    sealed;
+      longint    written;
+      realtime   opened;
+      realtime   stopped;
+      int        waited;
+      int        batches_written;
+      int        batches_opened;
+
+      set_tick_period(1);
+      set_ring(SLOT_RING, 0, 0, 10);
+      set_ring(SLOT_RING + 1, 1, 0, 0);
+      set_ring(SLOT_RING + 2, 1, 0, 0);
+      set_ring(WRITTEN_RING, 0, 0, 400);
+      set_ring(OPENED_RING, 0, 0, 0);
+      for (int r = SLOT_RING; r <= SLOT_RING + 2; r++)
+        set_handler(8'h90 + r - SLOT_RING, make_entry(r, 4'hF, 64));
+      set_handler(8'h93, make_entry(WRITTEN_RING, 4'hF, 64));
+      set_handler(8'h94, make_entry(OPENED_RING, 4'hF, 64));
+      core_agent.doorbell_log.delete();
+      earlier = doorbells_seen;
+      batches_written = scoreboard.ring[WRITTEN_RING].batches;
+      batches_opened = scoreboard.ring[OPENED_RING].batches;
+
+      db_hold = 1;
+      send(new_message(0, 8'h91, 1, 16));
+      send(new_message(1, 8'h92, 1, 16));
+      wait_sent(2000);
+      core_cycles(60);
+      send(new_message(2, 8'h90, 1, 16));
+      send(new_message(0, 8'h93, 1, 16));
+      send(new_message(1, 8'h94, 3, 40));
+      wait_sent(2000);
+      opened = $realtime;
+      set_age(WRITTEN_RING, 0);
+      stopped = $realtime;
+      core_cycles(60);
+      send(new_message(3, 8'h90, 2, 20));
+      wait_sent(2000);
+      core_cycles(EXPIRY_HOLD_CYCLES);
+      check(doorbells_seen == earlier, $sformatf("expiry behind a full slot: %0d doorbells left while db_ready was low",
+                                                 doorbells_seen - earlier));
+
+      // Full slot
+      db_hold = 0;
+      wait_doorbells(earlier + 3, 100);
+      emptied = core_cycle;
+      sealed = 0;
+      fork
+        begin
+          wait_batch_after(SLOT_RING, 1, emptied + 2 * EXPIRY_HOLD_CYCLES);
+          sealed = core_cycle;
+        end
+      join_none
+      wait_batch_after(SLOT_RING, 1, emptied + EXPIRY_BOUND_CYCLES);
+      doorbell = ring_doorbell(SLOT_RING, 1);
+      check(ring_doorbell(SLOT_RING, 0).messages == 1 && doorbell.messages == 1 && doorbell.words == 2 &&
+            doorbell.reason == REASON_AGE,
+            $sformatf("expiry behind a full slot: no second batch of ring %0d within %0d core cycles of the slot's doorbell, doorbells%s",
+                      SLOT_RING, EXPIRY_BOUND_CYCLES, doorbell_list()));
+
+      // Age limit for the batch that opened with none
+      while ($realtime - opened < real'(33500 * core_period_ps) / 1000.0)
+        @(core_tick);
+      check(scoreboard.ring[WRITTEN_RING].batches == batches_written &&
+            scoreboard.ring[OPENED_RING].batches == batches_opened,
+            $sformatf("age writes: doorbells%s while the age limits were 0", doorbell_list()));
+      written = core_cycle;
+      scoreboard.ring[OPENED_RING].age_limit = 200;
+      ring_request({4'b1000, 4'd0}, reg_ring_age(OPENED_RING), 32'd200, 400, request);
+      request.check_reply(0);
+      wait_batch_after(OPENED_RING, batches_opened, written + EXPIRY_WRITE_CYCLES);
+      waited = int'(core_cycle - written);
+      check(scoreboard.ring[OPENED_RING].batches == batches_opened + 1 &&
+            ring_doorbell(OPENED_RING, 0).reason == REASON_AGE,
+            $sformatf("age written 33,500 ticks after a batch opened under age 0: no doorbell within %0d core cycles of the write, doorbells%s",
+                      EXPIRY_WRITE_CYCLES, doorbell_list()));
+      if (scoreboard.ring[OPENED_RING].batches > batches_opened)
+        $display("age_expiry: batch opened under age 0 sealed %0d core cycles after the age write began", waited);
+
+      // Age limit again for the batch whose age seal it stopped
+      while ($realtime - stopped < real'(33500 * core_period_ps) / 1000.0)
+        @(core_tick);
+      check(scoreboard.ring[WRITTEN_RING].batches == batches_written,
+            $sformatf("age writes: doorbells%s while the age limit of ring %0d was 0", doorbell_list(), WRITTEN_RING));
+      written = core_cycle;
+      scoreboard.ring[WRITTEN_RING].age_limit = 400;
+      ring_request({4'b1000, 4'd0}, reg_ring_age(WRITTEN_RING), 32'd400, 400, request);
+      request.check_reply(0);
+      wait_batch_after(WRITTEN_RING, batches_written, written + EXPIRY_WRITE_CYCLES);
+      waited = int'(core_cycle - written);
+      check(scoreboard.ring[WRITTEN_RING].batches == batches_written + 1 &&
+            ring_doorbell(WRITTEN_RING, 0).reason == REASON_AGE,
+            $sformatf("age written 0 and 33,500 ticks later 400 again: no doorbell within %0d core cycles of the write, doorbells%s",
+                      EXPIRY_WRITE_CYCLES, doorbell_list()));
+      if (scoreboard.ring[WRITTEN_RING].batches > batches_written)
+        $display("age_expiry: batch whose age seal was stopped sealed %0d core cycles after the second age write began",
+                 waited);
+
+      drain(40000);
+      if (sealed != 0)
+        $display("age_expiry: batch expired behind a full slot sealed %0d core cycles after its slot's doorbell left",
+                 sealed - emptied);
+      set_tick_period(20);
+    endtask
+
+    task automatic run_age_expiry();
+      start_up();
+      age_expiry();
+      check_all_counters();
+    endtask
+
   endclass
 
 endpackage
--- a/tb/arras_amq_tb.sv
+++ b/tb/arras_amq_tb.sv
@@ -384,6 +384,8 @@
       "misconfigured": runs.run_misconfigured();
       "refusals":  runs.run_refusals();
       "counterexample": runs.run_counterexample();
+      "reset_keep": runs.run_reset_keep();
+      "age_expiry": runs.run_age_expiry();
       default:     fail($sformatf("unknown run %s", test_name));
     endcase
     runs.finish_run(test_name);
