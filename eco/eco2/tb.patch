--- a/tb/amq_tb_runs_pkg.sv
+++ b/tb/amq_tb_runs_pkg.sv
@@ -32,6 +32,18 @@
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
@@ -150,6 +162,22 @@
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
@@ -191,8 +219,7 @@
       core_in_reset = 1;
       #(length);
       ring_reset_drive = 1'b1;
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       #(20.0);
       port_reset_drive = 4'b1111;
       wait_core_ready(2000);
@@ -1521,6 +1548,7 @@
       drain(20000);
 
       age_range();
+      age_expiry();
 
       check_all_counters();
       check_heads(4, 14);
@@ -1622,8 +1650,7 @@
       core_reset_drive = 1'b0;
       scoreboard.core_reset($realtime, IN_FLIGHT_NS);
       #(RESET_NS);
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
     endtask
 
@@ -1710,8 +1737,7 @@
       for (int p = 0; p < NUM_PORTS; p++)
         port_period_ps[p] = 2800 + 150 * p;
       #(2 * RESET_NS);
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       #(20.0);
       port_reset_drive = 4'b1111;
       wait_core_ready(2000);
@@ -1850,8 +1876,7 @@
       while ($realtime - start < length - real'(core_period_ps) / 1000.0)
         @(core_tick);
       #(length - ($realtime - start));
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
       reg_expect(0, REG_STATUS, 32'h1, 32'h1, "STATUS after core reset");
     endtask
@@ -2129,8 +2154,7 @@
           reg_access(node, 0, (node == 0) ? REG_CONTROL : REG_WORDS_OUT, '0, 1, value);
         end
       reg_expect(0, REG_ID, TOP_ID_VALUE, '1, "ID during core reset");
-      core_reset_drive = 1'b1;
-      core_in_reset = 0;
+      release_core_reset();
       wait_core_ready(2000);
       reg_expect(0, REG_CONTROL, 32'(AGE_TICK_RESET), '1, "CONTROL after core reset");
 
@@ -3013,6 +3037,152 @@
       check_heads(12, 13);
     endtask
 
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
+    // One tick per core cycle. Rings 25 and 26 (count limit 1) fill the
+    // doorbell output register and its skid entry while db_ready is held low,
+    // so the doorbell slot of ring 24 (age 10) stays full once its first batch
+    // is sealed. Its second batch reaches its deadline behind the full slot
+    // and is still waiting when the time base has run 32,768 ticks past it.
+    task automatic expiry_behind_full_slot();
+      localparam int RING = 24;
+      doorbell_t doorbell;
+      longint    earlier;
+      longint    emptied;
+      int        waited;
+
+      set_tick_period(1);
+      set_ring(RING, 0, 0, 10);
+      set_ring(RING + 1, 1, 0, 0);
+      set_ring(RING + 2, 1, 0, 0);
+      for (int r = RING; r <= RING + 2; r++)
+        set_handler(8'h90 + r - RING, make_entry(r, 4'hF, 64));
+      core_agent.doorbell_log.delete();
+      earlier = doorbells_seen;
+
+      db_hold = 1;
+      send(new_message(0, 8'h91, 1, 16));
+      send(new_message(1, 8'h92, 1, 16));
+      wait_sent(2000);
+      core_cycles(60);
+      send(new_message(2, 8'h90, 1, 16));
+      wait_sent(2000);
+      core_cycles(300);
+      send(new_message(3, 8'h90, 2, 20));
+      wait_sent(2000);
+      core_cycles(EXPIRY_HOLD_CYCLES);
+      check(doorbells_seen == earlier, $sformatf("expiry behind a full slot: %0d doorbells left while db_ready was low",
+                                                 doorbells_seen - earlier));
+      db_hold = 0;
+
+      wait_doorbells(earlier + 3, 100);
+      emptied = core_cycle;
+      wait_batch_after(RING, 1, emptied + EXPIRY_BOUND_CYCLES + EXPIRY_HOLD_CYCLES);
+      waited = int'(core_cycle - emptied);
+      doorbell = ring_doorbell(RING, 1);
+      check(waited <= EXPIRY_BOUND_CYCLES && doorbell.messages == 1 && doorbell.words == 2 &&
+            doorbell.reason == REASON_AGE,
+            $sformatf("expiry behind a full slot: second batch of ring %0d sealed %0d core cycles after the slot's doorbell left, at most %0d allowed, doorbells%s",
+                      RING, waited, EXPIRY_BOUND_CYCLES, doorbell_list()));
+      $display("age_expiry: batch expired behind a full slot sealed %0d core cycles after its slot's doorbell left",
+               waited);
+      drain(EXPIRY_HOLD_CYCLES + 4000);
+    endtask
+
+    // One tick per core cycle. Ring 27 opens a batch under age 400, and its
+    // age limit is written 0 before the deadline and 400 again 33,500 ticks
+    // later. Ring 28 opens a batch under age 0 and gets an age limit 33,000
+    // ticks later. Both batches are past their deadlines by more than
+    // 32,767 ticks when the write lands, and each must be sealed at once.
+    task automatic expiry_across_age_writes();
+      localparam int RING_WRITTEN = 27;
+      localparam int RING_OPENED = 28;
+      amq_reg_request request;
+      realtime   opened;
+      realtime   stopped;
+      longint    written;
+      int        waited;
+      int        batches;
+      int        batches_written;
+      int        batches_opened;
+
+      set_tick_period(1);
+      set_ring(RING_WRITTEN, 0, 0, 400);
+      set_ring(RING_OPENED, 0, 0, 0);
+      set_handler(8'h93, make_entry(RING_WRITTEN, 4'hF, 64));
+      set_handler(8'h94, make_entry(RING_OPENED, 4'hF, 64));
+      core_agent.doorbell_log.delete();
+      batches_written = scoreboard.ring[RING_WRITTEN].batches;
+      batches_opened = scoreboard.ring[RING_OPENED].batches;
+      send(new_message(0, 8'h93, 1, 16));
+      send(new_message(1, 8'h94, 3, 40));
+      wait_sent(2000);
+      opened = $realtime;
+      set_age(RING_WRITTEN, 0);
+      stopped = $realtime;
+
+      // Age limit for the batch that opened with none. Until then neither
+      // batch may close, although both are past their deadlines.
+      while ($realtime - opened < real'(33000 * core_period_ps) / 1000.0)
+        @(core_tick);
+      check(scoreboard.ring[RING_WRITTEN].batches == batches_written &&
+            scoreboard.ring[RING_OPENED].batches == batches_opened,
+            $sformatf("age writes: doorbells%s while the age limits were 0", doorbell_list()));
+      batches = scoreboard.ring[RING_OPENED].batches;
+      written = core_cycle;
+      scoreboard.ring[RING_OPENED].age_limit = 200;
+      ring_request({4'b1000, 4'd0}, reg_ring_age(RING_OPENED), 32'd200, 400, request);
+      request.check_reply(0);
+      wait_batch_after(RING_OPENED, batches, written + EXPIRY_WRITE_CYCLES);
+      waited = int'(core_cycle - written);
+      check(scoreboard.ring[RING_OPENED].batches == batches + 1 && ring_doorbell(RING_OPENED, 0).reason == REASON_AGE,
+            $sformatf("age written 33,000 ticks after a batch opened under age 0: no doorbell within %0d core cycles of the write, doorbells%s",
+                      EXPIRY_WRITE_CYCLES, doorbell_list()));
+      if (scoreboard.ring[RING_OPENED].batches > batches)
+        $display("age_expiry: batch opened under age 0 sealed %0d core cycles after the age write began", waited);
+
+      // Age limit again for the batch whose age seal it stopped
+      while ($realtime - stopped < real'(33500 * core_period_ps) / 1000.0)
+        @(core_tick);
+      check(scoreboard.ring[RING_WRITTEN].batches == batches_written,
+            $sformatf("age writes: doorbells%s while the age limit of ring %0d was 0", doorbell_list(), RING_WRITTEN));
+      batches = scoreboard.ring[RING_WRITTEN].batches;
+      written = core_cycle;
+      scoreboard.ring[RING_WRITTEN].age_limit = 400;
+      ring_request({4'b1000, 4'd0}, reg_ring_age(RING_WRITTEN), 32'd400, 400, request);
+      request.check_reply(0);
+      wait_batch_after(RING_WRITTEN, batches, written + EXPIRY_WRITE_CYCLES);
+      waited = int'(core_cycle - written);
+      check(scoreboard.ring[RING_WRITTEN].batches == batches + 1 && ring_doorbell(RING_WRITTEN, 0).reason == REASON_AGE,
+            $sformatf("age written 0 and 33,500 ticks later 400 again: no doorbell within %0d core cycles of the write, doorbells%s",
+                      EXPIRY_WRITE_CYCLES, doorbell_list()));
+      if (scoreboard.ring[RING_WRITTEN].batches > batches)
+        $display("age_expiry: batch whose age seal was stopped sealed %0d core cycles after the second age write began",
+                 waited);
+      drain(40000);
+    endtask
+
+    task automatic age_expiry();
+      expiry_behind_full_slot();
+      expiry_across_age_writes();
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
@@ -384,6 +384,7 @@
       "misconfigured": runs.run_misconfigured();
       "refusals":  runs.run_refusals();
       "counterexample": runs.run_counterexample();
+      "age_expiry": runs.run_age_expiry();
       default:     fail($sformatf("unknown run %s", test_name));
     endcase
     runs.finish_run(test_name);
