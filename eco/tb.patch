--- a/tb/amq_tb_mac.sv
+++ b/tb/amq_tb_mac.sv
@@ -118,6 +118,7 @@
     if (beat_index == 0) begin
       current.first_beat_time = $realtime;
     end
+    port_beat_time[PORT] = $realtime;
     beat_index++;
     if (last) begin
       current.last_beat_time = $realtime;
--- a/tb/amq_tb_pkg.sv
+++ b/tb/amq_tb_pkg.sv
@@ -186,6 +186,7 @@
   bit         force_overrun [NUM_PORTS];
   int         overrun_beats [NUM_PORTS];
   bit         line_window = 0;
+  realtime    port_beat_time [NUM_PORTS] = '{default: 0.0};
 
   // Clock edges, reset drives and observed readiness, for the run steps
   event       core_tick;
@@ -223,8 +224,14 @@
   bit         ring_reset_window = 0;
   realtime    host_frame_start = 0.0;
   longint     doorbells_seen = 0;
+  realtime    last_doorbell_time = 0.0;
   longint     doorbell_bytes = 0;
 
+  // Ring and transfer edge of every doorbell, the edge counted as the handler
+  // map's model counts its clock
+  int         doorbell_rings [$];
+  longint     doorbell_edges [$];
+
   // Latest rising edge of each clock, set by its generator ahead of the edge
   realtime    core_rise_time = 0.0;
   realtime    ring_rise_time = 0.0;
@@ -342,6 +349,11 @@
     longint      retry_reads;
     longint      access_count;
 
+    // Clock edges of the reads of watched handlers, for runs that time grants
+    bit          watched [HANDLERS];
+    longint      watched_reads [$];
+    int          watched_read_handlers [$];
+
     function new();
       in_reset = 1;
       reset_edge = 0;
@@ -370,6 +382,8 @@
       message_reads = 0;
       retry_reads = 0;
       access_count = 0;
+      for (int h = 0; h < HANDLERS; h++)
+        watched[h] = 0;
     endfunction
 
     function string edge_text(longint clock_edge);
@@ -540,6 +554,10 @@
         return;
       end
       message_reads++;
+      if (watched[access.address]) begin
+        watched_reads.push_back(access.clock_edge);
+        watched_read_handlers.push_back(int'(access.address));
+      end
       if (!settle_read(int'(access.address)))
         fail($sformatf("%s: read at handler %0d, which no message or HMAP_DATA read is waiting for",
                        edge_text(access.clock_edge), access.address));
@@ -622,10 +640,12 @@
     logic [127:0] words [$];
     bit           blind;
     bit           read_done;
+    realtime      taken_time;
 
     function new();
       blind = 0;
       read_done = 0;
+      taken_time = 0.0;
     endfunction
   endclass
 
@@ -864,6 +884,42 @@
       committed_bytes += message.bytes;
     endfunction
 
+    // Words of the largest message that can have been refused when the batch
+    // closed: each port's oldest message for the ring that is in no batch yet,
+    // or any before it that may have vanished, sent before the doorbell left
+    function int waiting_words(int ring_index, realtime sent_before);
+      int largest;
+      largest = 0;
+      for (int p = 0; p < NUM_PORTS; p++)
+        for (int i = 0; i < pending[p][ring_index].size(); i++) begin
+          amq_message message;
+          message = pending[p][ring_index][i];
+          if (message.resolved)
+            continue;
+          if (message.last_beat_time >= sent_before)
+            break;
+          if (message.words > largest)
+            largest = message.words;
+          if (!message.may_vanish && message.other_ring < 0)
+            break;
+        end
+      return largest;
+    endfunction
+
+    // Ring full: the space check of the refusal came after the batch's last
+    // commit, so it used a head at least as new as the one in force when the
+    // last of its messages left the MAC
+    function void room_check(amq_batch batch, realtime last_beat);
+      string problem;
+      doorbell_t doorbell;
+      doorbell = batch.doorbell;
+      if (doorbell.reason != REASON_FULL)
+        return;
+      problem = ring[doorbell.ring].check_room_close(doorbell, ring[doorbell.ring].head_at(last_beat),
+                                                     waiting_words(doorbell.ring, batch.taken_time));
+      check(problem == "", $sformatf("%s: %s", doorbell_text(doorbell), problem));
+    endfunction
+
     // Batch payload read back: split it into messages, in order per port
     function void batch_read(amq_batch batch);
       doorbell_t doorbell;
@@ -873,12 +929,14 @@
       int last_bytes;
       int r;
       string problem;
+      realtime last_beat;
       doorbell = batch.doorbell;
       r = doorbell.ring;
       position = 0;
       messages = 0;
       bytes = 0;
       last_bytes = 0;
+      last_beat = 0.0;
       while (position < doorbell.words) begin
         int found_port;
         int found_index;
@@ -913,6 +971,8 @@
           messages++;
           bytes += message.bytes;
           last_bytes = message.bytes;
+          if (message.last_beat_time > last_beat)
+            last_beat = message.last_beat_time;
         end
       end
       batches_checked++;
@@ -923,6 +983,7 @@
       check(bytes == doorbell.bytes, $sformatf("%s: messages hold %0d bytes", doorbell_text(doorbell), bytes));
       problem = ring[r].check_last_message(doorbell, last_bytes);
       check(problem == "", $sformatf("%s: %s", doorbell_text(doorbell), problem));
+      room_check(batch, last_beat);
     endfunction
 
     // Batch not read back, on a ring that only one port feeds
@@ -932,11 +993,13 @@
       int bytes;
       int last_bytes;
       int port;
+      realtime last_beat;
       doorbell = batch.doorbell;
       port = source_ports[doorbell.ring];
       words = 0;
       bytes = 0;
       last_bytes = 0;
+      last_beat = 0.0;
       blind_batches++;
       for (int i = 0; i < doorbell.messages; i++) begin
         amq_message message;
@@ -949,9 +1012,12 @@
         words += message.words;
         bytes += message.bytes;
         last_bytes = message.bytes;
+        if (message.last_beat_time > last_beat)
+          last_beat = message.last_beat_time;
       end
       check(words == doorbell.words, $sformatf("%s: its messages hold %0d words", doorbell_text(doorbell), words));
       check(bytes == doorbell.bytes, $sformatf("%s: its messages hold %0d bytes", doorbell_text(doorbell), bytes));
+      room_check(batch, last_beat);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -1113,12 +1179,18 @@
     longint       bursts_done;
     doorbell_t    doorbell_log [$];
 
+    // Clock edges of the head returns of one ring, counted as the handler
+    // map's model counts them
+    int           watched_ring;
+    longint       watched_heads [$];
+
     function new();
       cons_forced = 0;
       cons_busy = 0;
       cons_ring = 0;
       split_percent = 0;
       bursts_done = 0;
+      watched_ring = -1;
       reset();
     endfunction
 
@@ -1292,8 +1364,12 @@
       int r;
       batch = new();
       batch.doorbell = decode_doorbell(data);
+      batch.taken_time = $realtime;
       doorbell_log.push_back(batch.doorbell);
       doorbells_seen++;
+      last_doorbell_time = $realtime;
+      doorbell_rings.push_back(batch.doorbell.ring);
+      doorbell_edges.push_back(fakeram7_256x32_log_pkg::clock_edges + 1);
       doorbell_bytes += batch.doorbell.bytes;
       if (!scoreboard.doorbell_received(batch))
         return;
@@ -1334,7 +1410,9 @@
       r = int'(data[7:0]);
       new_head = data[18:8];
       if (r < NUM_RINGS && scoreboard.ring[r].head_acceptable(new_head)) begin
-        scoreboard.ring[r].head = new_head;
+        scoreboard.ring[r].set_head(new_head, $realtime);
+        if (r == watched_ring)
+          watched_heads.push_back(fakeram7_256x32_log_pkg::clock_edges + 1);
         if (!cons_forced)
           returned_head[r] = new_head;
       end else begin
--- a/tb/amq_tb_runs_pkg.sv
+++ b/tb/amq_tb_runs_pkg.sv
@@ -781,9 +781,10 @@
         drain(20000);
       end
 
-      // seal-starvation: ring 3 fills inside one open batch and four ports retry
-      // until the age seal frees it. The four-word messages hold the ring's
-      // words 12 times over at every ring count.
+      // seal-starvation: ring 3 fills inside one open batch while four ports
+      // send to it. The first message refused for room closes the batch, and
+      // the age seal closes the batches that nothing refuses. The four-word
+      // messages hold the ring's words 12 times over at every ring count.
       core_agent.doorbell_log.delete();
       for (int n = 0; n < 3 * RING_WORDS / 4; n++)
         for (int p = 0; p < NUM_PORTS; p++)
@@ -791,9 +792,11 @@
       drain(40000);
       check(scoreboard.ring[3].batches >= 6, $sformatf("ring 3 closed only %0d batches",
                                                        scoreboard.ring[3].batches));
-      check(full_batches(3) >= 1 && other_reasons(3, REASON_AGE) == 0,
-            $sformatf("ring 3 closed %0d batches that filled it and %0d not on age", full_batches(3),
-                      other_reasons(3, REASON_AGE)));
+      check(full_batches(3) >= 1 && reason_count(3, REASON_FULL) >= 1 &&
+            other_reasons(3, REASON_AGE) == reason_count(3, REASON_FULL),
+            $sformatf("ring 3 closed %0d batches that filled it, %0d for room and %0d on neither room nor age",
+                      full_batches(3), reason_count(3, REASON_FULL),
+                      other_reasons(3, REASON_AGE) - reason_count(3, REASON_FULL)));
 
       replay_protocol_cases();
 
@@ -847,6 +850,16 @@
       return count;
     endfunction
 
+    // Doorbells of a ring since the log was cleared with the given reason
+    function automatic int reason_count(int ring, int reason);
+      int count;
+      count = 0;
+      foreach (core_agent.doorbell_log[i])
+        if (core_agent.doorbell_log[i].ring == ring && core_agent.doorbell_log[i].reason == reason)
+          count++;
+      return count;
+    endfunction
+
     // Doorbells of a ring since the log was cleared whose batch filled the ring
     function automatic int full_batches(int ring);
       int count;
@@ -868,7 +881,6 @@
 
     task automatic never_closing_ring();
       logic [31:0] words_before;
-      logic [31:0] words_held;
       logic [31:0] words_later;
       int          words_taken;
       int          byte_limit;
@@ -887,68 +899,63 @@
       core_agent.doorbell_log.delete();
       reg_read(1, REG_WORDS_OUT, words_before);
 
-      // Ring 4 fills inside one open batch and port 0 stops, while port 1 goes on
+      // Ring 4 fills inside one open batch. The first message refused for
+      // room closes it, so port 0 goes on to ring 6 and port 1 to ring 8.
       fill_ring_four(2, 60);
-      wait_mac_stalled(0, 20000);
       for (int n = 0; n < 12; n++)
         send(new_message(1, 8'h08, 1, 16));
+      wait_batches(6, 60, 20000);
       wait_batches(8, 12, 4000);
-      core_cycles(400);
-      check(scoreboard.ring[4].batches == 0,
-            $sformatf("ring 4 with no age and an unreachable byte limit closed %0d batches",
-                      scoreboard.ring[4].batches));
-      check(scoreboard.ring[6].batches == 0,
-            $sformatf("%0d batches of ring 6 passed port 0's messages refused by full ring 4",
-                      scoreboard.ring[6].batches));
-
-      // The two refused messages hold both assembly buffers, and the input
-      // register may hold the first word of the next one
-      reg_read(1, REG_WORDS_OUT, words_held);
-      core_cycles(400);
+      found = last_doorbell(4, doorbell);
+      check(scoreboard.ring[4].batches == 1 && found && doorbell.messages == RING_WORDS / 4 &&
+            doorbell.words == RING_WORDS && doorbell.reason == REASON_FULL,
+            $sformatf("ring 4 with no age and an unreachable byte limit closed %0d batches, the last %s",
+                      scoreboard.ring[4].batches, doorbell_text(doorbell)));
       reg_read(1, REG_WORDS_OUT, words_later);
-      words_taken = int'(16'(words_held - words_before));
-      check(words_later == words_held, $sformatf("port 0 WORDS_OUT moved from %0d to %0d while ring 4 was full",
-                                                 words_held, words_later));
-      check(words_taken >= RING_WORDS + 8 && words_taken <= RING_WORDS + 9,
-            $sformatf("port 0 sent %0d words to the top before it stopped, expected %0d or %0d", words_taken,
-                      RING_WORDS + 8, RING_WORDS + 9));
+      words_taken = int'(16'(words_later - words_before));
+      check(words_taken == RING_WORDS + 8 + 60,
+            $sformatf("port 0 sent %0d words to the top, expected %0d", words_taken, RING_WORDS + 8 + 60));
+
+      // Nothing refuses the two messages behind the close, so their batch stays open
+      core_cycles(400);
+      check(scoreboard.ring[4].batches == 1,
+            $sformatf("ring 4 closed %0d batches with no message refused", scoreboard.ring[4].batches));
 
       // A head return past the closed end is ignored and frees nothing
-      send_head(4, RING_WORDS, 0);
+      send_head(4, RING_WORDS + 4, 0);
       core_cycles(300);
       check_heads(4, 4);
       check_top_counters();
-      check(scoreboard.ring[4].batches == 0, "ring 4 closed a batch after an ignored head return");
+      check(scoreboard.ring[4].batches == 1, "ring 4 closed a batch after an ignored head return");
 
       // A count limit finds no commit or seal to compare it with
       reg_write(0, reg_ring_limits(4), {12'd0, 12'(byte_limit), 8'd1});
       core_cycles(400);
-      check(scoreboard.ring[4].batches == 0 && scoreboard.ring[6].batches == 0,
-            $sformatf("a count limit written to full ring 4 let %0d batches of ring 4 and %0d of ring 6 close",
-                      scoreboard.ring[4].batches, scoreboard.ring[6].batches));
+      check(scoreboard.ring[4].batches == 1,
+            $sformatf("a count limit written to ring 4 let %0d more batches close", scoreboard.ring[4].batches - 1));
       reg_write(0, reg_ring_limits(4), {12'd0, 12'(byte_limit), 8'd0});
 
-      // An age limit makes the batch that opened without one expire at once.
-      // The head is held until the limit is short again, so that the refused
-      // messages open their batch with two ticks and not 200.
-      hold_head[4] = 1;
+      // An age limit makes the batch that opened without one expire at once
       set_age(4, 200);
-      wait_batches(4, 1, 16);
+      wait_batches(4, 2, 16);
       found = last_doorbell(4, doorbell);
-      check(found && doorbell.messages == RING_WORDS / 4 && doorbell.words == RING_WORDS &&
-            doorbell.reason == REASON_AGE,
+      check(found && doorbell.messages == 2 && doorbell.words == 8 && doorbell.reason == REASON_AGE,
             $sformatf("first doorbell of ring 4 after its age limit: %s", doorbell_text(doorbell)));
       set_age(4, 2);
-      hold_head[4] = 0;
       drain(40000);
 
-      // By the rule: a count limit of RING_WORDS / 4 over mixed sizes
+      // By the rule: a count limit of RING_WORDS / 4 over mixed sizes. Each
+      // batch opens on an empty ring, because a message refused for room
+      // behind a batch not yet read would close the open batch early.
       set_ring(4, RING_WORDS / 4, byte_limit, 0);
       core_agent.doorbell_log.delete();
       batches_before = scoreboard.ring[4].batches;
-      for (int n = 0; n < RING_WORDS / 4; n++) begin
-        send(new_message(0, 8'h04, 4, 64));
-        send(random_message(2, 8'h04, 1, 4));
+      for (int group = 0; group < 2; group++) begin
+        for (int n = 0; n < RING_WORDS / 8; n++) begin
+          send(new_message(0, 8'h04, 4, 64));
+          send(random_message(2, 8'h04, 1, 4));
+        end
+        drain(20000);
       end
       for (int n = 0; n < 20; n++)
         send(new_message(0, 8'h06, 1, 16));
@@ -957,15 +964,19 @@
             $sformatf("ring 4 at count limit %0d closed %0d batches, %0d not on count", RING_WORDS / 4,
                       scoreboard.ring[4].batches - batches_before, other_reasons(4, REASON_COUNT)));
 
-      // By the rule: an age limit, with the traffic that filled the ring before
+      // By the rule: an age limit, with the traffic that filled the ring
+      // before. A batch that meets a refusal for room before its age closes
+      // with reason ring full.
       set_ring(4, 0, byte_limit, 3);
       core_agent.doorbell_log.delete();
       batches_before = scoreboard.ring[4].batches;
       fill_ring_four(2, 20);
       drain(20000);
-      check(scoreboard.ring[4].batches > batches_before && other_reasons(4, REASON_AGE) == 0,
-            $sformatf("ring 4 with an age limit closed %0d batches, %0d not on age",
-                      scoreboard.ring[4].batches - batches_before, other_reasons(4, REASON_AGE)));
+      check(scoreboard.ring[4].batches > batches_before &&
+            other_reasons(4, REASON_AGE) == reason_count(4, REASON_FULL),
+            $sformatf("ring 4 with an age limit closed %0d batches, %0d on neither age nor room",
+                      scoreboard.ring[4].batches - batches_before,
+                      other_reasons(4, REASON_AGE) - reason_count(4, REASON_FULL)));
     endtask
 
     // ========================================================================
@@ -1137,7 +1148,7 @@
       amq_register_t partition [$];
 
       top = '{
-        '{"ID",           16'h0000, 0, 32'h414D_5101, 32'h0000_0000},
+        '{"ID",           16'h0000, 0, TOP_ID_VALUE,  32'h0000_0000},
         '{"CONTROL",      16'h0004, 1, 32'h0000_0384, 32'h0000_FFFF},
         '{"STATUS",       16'h0008, 0, 32'h0000_0001, 32'h0000_0000},
         '{"HMAP_INDEX",   16'h000C, 1, 32'h0000_0000, 32'h0000_00FF},
@@ -2323,6 +2334,683 @@
       queue_traffic(10, 0);
       drain(20000);
       check_all_counters();
+    endtask    // ========================================================================
+    // misconfigured: a ring with neither limit nor age seal, fed by every port
+    // ========================================================================
+
+    bit      ports_watched = 0;
+    realtime longest_pause = 0.0;
+
+    // Ends the run as soon as a port with beats to send has sent none for
+    // the given time, since the drains behind it would only time out
+    task automatic watch_ports(string name, realtime limit);
+      realtime quiet_from [NUM_PORTS];
+      for (int p = 0; p < NUM_PORTS; p++)
+        quiet_from[p] = $realtime;
+      while (ports_watched) begin
+        @(core_tick);
+        for (int p = 0; p < NUM_PORTS; p++) begin
+          realtime pause;
+          if (!mac_busy[p]) begin
+            quiet_from[p] = $realtime;
+            continue;
+          end
+          pause = $realtime - ((port_beat_time[p] > quiet_from[p]) ? port_beat_time[p] : quiet_from[p]);
+          if (pause > longest_pause)
+            longest_pause = pause;
+          if (ports_watched && pause > limit) begin
+            fail($sformatf("port %0d has sent no beat for %0.0f ns with a message waiting and %0d credits: %s",
+                           p, pause, mac_credits[p], "the ports have stopped"));
+            finish_run(name);
+          end
+        end
+      end
+    endtask
+
+    function automatic int outstanding(int ring_index, output int words);
+      int count;
+      count = 0;
+      words = 0;
+      for (int p = 0; p < NUM_PORTS; p++)
+        for (int i = 0; i < scoreboard.pending[p][ring_index].size(); i++)
+          if (!scoreboard.pending[p][ring_index][i].resolved && !scoreboard.pending[p][ring_index][i].may_vanish) begin
+            count++;
+            words += scoreboard.pending[p][ring_index][i].words;
+          end
+      return count;
+    endfunction
+
+    // Ring 10 has no limit and no age seal, rings 11 to 14 are set by the
+    // software rule, and every port sends to all five. Ring 10's batches close
+    // only on refusals for room. The limits lie far above the pauses and
+    // settling times of a working design, where the port FIFOs hide the
+    // waits for ring 10, and far below the watchdog.
+    // Release 1.2 never closes ring 10's batch, so its ports stop for good.
+    task automatic run_misconfigured();
+      localparam int      RING = 10;
+      localparam realtime PAUSE_LIMIT_NS = 500.0;
+      localparam realtime SETTLE_LIMIT_NS = 1200.0;
+      int      ring_words;
+      int      ring_messages;
+      int      open_messages;
+      int      open_words;
+      int      batches_before;
+      int      first_flushed;
+      int      age_closed;
+      int      age_messages;
+      realtime last_beat;
+      realtime settle_time;
+
+      start_up();
+      set_tick_period(16);
+      set_ring(RING, 0, 0, 0);
+      set_handler(8'hB0, make_entry(RING, 4'hF, 64));
+      for (int r = RING + 1; r <= RING + 4; r++) begin
+        set_ring(r, rng.range(2, 6), 0, 3);
+        set_handler(8'hB0 + r - RING, make_entry(r, 4'hF, 64));
+      end
+      db_ready_percent = 90;
+      rready_percent = 90;
+      core_agent.doorbell_log.delete();
+
+      ring_words = 0;
+      ring_messages = 0;
+      for (int n = 0; n < 70; n++)
+        for (int p = 0; p < NUM_PORTS; p++) begin
+          amq_message message;
+          if (rng.chance(45)) begin
+            message = random_message(p, 8'hB0, 1, 4);
+            ring_words += message.words;
+            ring_messages++;
+          end else begin
+            message = random_message(p, 8'hB1 + rng.range(0, 3), 1, 4);
+          end
+          send(message);
+        end
+
+      ports_watched = 1;
+      fork
+        watch_ports("misconfigured", PAUSE_LIMIT_NS);
+      join_none
+      wait_sent(40000);
+      last_beat = 0.0;
+      for (int p = 0; p < NUM_PORTS; p++)
+        if (port_beat_time[p] > last_beat)
+          last_beat = port_beat_time[p];
+
+      // Settled: every other ring's messages are in batches, every batch has
+      // been read and its head returned, and what ring 10 still holds fits in
+      // its open batch, so nothing more can close it
+      forever begin
+        int others;
+        others = 0;
+        for (int r = RING + 1; r <= RING + 4; r++) begin
+          int words;
+          others += outstanding(r, words);
+        end
+        open_messages = outstanding(RING, open_words);
+        if (others == 0 && open_words <= RING_WORDS && cores_idle())
+          break;
+        if ($realtime - last_beat > SETTLE_LIMIT_NS)
+          break;
+        @(core_tick);
+      end
+      settle_time = last_doorbell_time - last_beat;
+      check($realtime - last_beat <= SETTLE_LIMIT_NS && settle_time <= SETTLE_LIMIT_NS,
+            $sformatf("ring %0d holds %0d messages of %0d words, last doorbell %0.0f ns after the last beat, %0.0f ns allowed",
+                      RING, open_messages, open_words, settle_time, SETTLE_LIMIT_NS));
+      check(reason_count(RING, REASON_FULL) >= 1 && other_reasons(RING, REASON_FULL) == 0,
+            $sformatf("ring %0d closed %0d batches for room and %0d on other reasons", RING,
+                      reason_count(RING, REASON_FULL), other_reasons(RING, REASON_FULL)));
+      ports_watched = 0;
+
+      // The open batch expires as soon as an age limit is written
+      batches_before = scoreboard.ring[RING].batches;
+      first_flushed = core_agent.doorbell_log.size();
+      set_age(RING, 1);
+      drain(20000);
+      age_closed = scoreboard.ring[RING].batches - batches_before;
+      age_messages = 0;
+      for (int i = first_flushed; i < core_agent.doorbell_log.size(); i++)
+        if (core_agent.doorbell_log[i].ring == RING && core_agent.doorbell_log[i].reason == REASON_AGE)
+          age_messages += core_agent.doorbell_log[i].messages;
+      check(age_messages == open_messages && (open_messages == 0 || age_closed >= 1),
+            $sformatf("ring %0d held %0d messages in its open batch, and the age limit closed %0d batches of %0d",
+                      RING, open_messages, age_closed, age_messages));
+
+      // Every batch holds at most the ring's words
+      check(reason_count(RING, REASON_FULL) + age_closed >= (ring_words + RING_WORDS - 1) / RING_WORDS,
+            $sformatf("%0d words to ring %0d in only %0d batches", ring_words, RING,
+                      reason_count(RING, REASON_FULL) + age_closed));
+      check_all_counters();
+      check_heads(RING, RING + 4);
+      $display("misconfigured: ring %0d took %0d messages of %0d words in %0d batches closed for room and %0d on age",
+               RING, ring_messages, ring_words, reason_count(RING, REASON_FULL), age_closed);
+      $display("misconfigured: longest pause of a port with beats to send %0.0f ns", longest_pause);
+      $display("misconfigured: last doorbell %0.0f ns after the last beat", settle_time);
+    endtask
+
+    // ========================================================================
+    // refusals: refusals for room with the doorbell slot full, into an empty
+    // batch, after a closing commit and on a head one cycle old
+    // ========================================================================
+
+    // Two doorbells of ring 5 (count limit 1) fill the output register and
+    // the skid entry while the doorbells are held, so the next ring to close
+    // keeps its slot full
+    task automatic fill_doorbell_outputs();
+      db_hold = 1;
+      send(new_message(3, 8'h62, 1, 16));
+      send(new_message(3, 8'h62, 1, 16));
+      wait_sent(2000);
+      core_cycles(60);
+    endtask
+
+    task automatic release_doorbells(longint count);
+      db_hold = 0;
+      wait_doorbells(count, 2000);
+      core_cycles(100);
+    endtask
+
+    // Doorbell of a ring since the log was cleared, by its place among that
+    // ring's doorbells
+    function automatic doorbell_t ring_doorbell(int ring, int place);
+      int seen;
+      seen = 0;
+      foreach (core_agent.doorbell_log[i])
+        if (core_agent.doorbell_log[i].ring == ring) begin
+          if (seen == place)
+            return core_agent.doorbell_log[i];
+          seen++;
+        end
+      return '{ring: -1, default: 0};
+    endfunction
+
+    task automatic wait_read(int ring, int timeout_cycles);
+      int waited;
+      waited = 0;
+      while (core_agent.ring_batches[ring].size() != 0 && waited < timeout_cycles) begin
+        @(core_tick);
+        waited++;
+      end
+      check(core_agent.ring_batches[ring].size() == 0, $sformatf("ring %0d batches still unread", ring));
+    endtask
+
+    // Handler map reads of the given handlers from now on, and of no other
+    function automatic void watch_handlers(int first, int second = -1);
+      for (int h = 0; h < HANDLERS; h++)
+        hmap_check.watched[h] = (h == first || h == second);
+      hmap_check.watched_reads.delete();
+      hmap_check.watched_read_handlers.delete();
+    endfunction
+
+    // Edges of the watched reads of one handler
+    function automatic void reads_of(int handler, output longint edges [$]);
+      edges.delete();
+      foreach (hmap_check.watched_reads[i])
+        if (hmap_check.watched_read_handlers[i] == handler)
+          edges.push_back(hmap_check.watched_reads[i]);
+    endfunction
+
+    // The open batch of a ring with no limit closes by the age limit written
+    task automatic flush_ring(int ring);
+      set_age(ring, 1);
+      drain(20000);
+      set_age(ring, 0);
+    endtask
+
+    // Ring 4 holds a closed batch in its slot and an open batch with two
+    // words free, below the count limit. A four-word message is refused for
+    // room: the batch turns due with reason ring full and closes by the seal
+    // once the slot empties. Meanwhile two one-word messages that would fit
+    // are refused by the due flag.
+    task automatic refusal_slot_full();
+      doorbell_t doorbell;
+      longint    earlier;
+      int        grants;
+
+      set_ring(4, RING_WORDS / 8 + 1, 0, 0);
+      hold_head[4] = 1;
+      core_agent.doorbell_log.delete();
+      earlier = doorbells_seen;
+      fill_doorbell_outputs();
+      for (int n = 0; n < RING_WORDS / 8 + 1; n++)
+        send(new_message(0, 8'h61, 4, 64));
+      wait_sent(2000);
+      core_cycles(60);
+
+      for (int n = 0; n < RING_WORDS / 8 - 2; n++)
+        send(new_message(0, 8'h61, 4, 64));
+      send(new_message(0, 8'h61, 2, 32));
+      wait_sent(2000);
+      core_cycles(60);
+      send(new_message(1, 8'h61, 4, 64));
+      wait_sent(2000);
+      core_cycles(60);
+
+      watch_handlers(8'h63);
+      send(new_message(2, 8'h63, 1, 16));
+      send(new_message(3, 8'h63, 1, 16));
+      wait_sent(2000);
+      core_cycles(200);
+      grants = hmap_check.watched_reads.size();
+      check(grants > 2, $sformatf("two one-word messages to due ring 4 were granted only %0d times", grants));
+      watch_handlers(-1);
+
+      release_doorbells(earlier + 4);
+      doorbell = ring_doorbell(4, 0);
+      check(doorbell.messages == RING_WORDS / 8 + 1 && doorbell.reason == REASON_COUNT,
+            $sformatf("slot full: first batch %s", doorbell_text(doorbell)));
+      doorbell = ring_doorbell(4, 1);
+      check(doorbell.messages == RING_WORDS / 8 - 1 && doorbell.words == RING_WORDS / 2 - 6 &&
+            doorbell.reason == REASON_FULL,
+            $sformatf("slot full: batch refused for room %s", doorbell_text(doorbell)));
+
+      // The waiting messages commit once the head is back
+      hold_head[4] = 0;
+      core_cycles(200);
+      flush_ring(4);
+      check(other_reasons(4, REASON_FULL) == 1 + reason_count(4, REASON_AGE),
+            $sformatf("slot full: ring 4 doorbells%s", doorbell_list()));
+    endtask
+
+    // Ring 6's second batch turns due on count while the first holds the
+    // slot, and fills the ring. The message refused then keeps reason count.
+    task automatic refusal_due_count();
+      doorbell_t doorbell;
+      longint    earlier;
+
+      set_ring(6, RING_WORDS / 8, 0, 0);
+      hold_head[6] = 1;
+      core_agent.doorbell_log.delete();
+      earlier = doorbells_seen;
+      fill_doorbell_outputs();
+      for (int n = 0; n < RING_WORDS / 4; n++)
+        send(new_message(0, 8'h64, 4, 64));
+      wait_sent(2000);
+      core_cycles(60);
+      send(new_message(1, 8'h64, 4, 64));
+      wait_sent(2000);
+      core_cycles(200);
+
+      release_doorbells(earlier + 4);
+      doorbell = ring_doorbell(6, 1);
+      check(doorbell.messages == RING_WORDS / 8 && doorbell.reason == REASON_COUNT,
+            $sformatf("due on count: second batch %s", doorbell_text(doorbell)));
+      hold_head[6] = 0;
+      core_cycles(200);
+      flush_ring(6);
+      doorbell = ring_doorbell(6, 2);
+      check(doorbell.messages == 1 && doorbell.reason == REASON_AGE,
+            $sformatf("due on count: batch after the refused message %s", doorbell_text(doorbell)));
+    endtask
+
+    // Ring 7 is full of closed batches and its open batch is empty. The
+    // refused message closes nothing, with the slot full or empty.
+    task automatic refusal_empty_batch(bit slot_full);
+      doorbell_t doorbell;
+      longint    earlier;
+      int        batches;
+      string     slot;
+
+      slot = "empty";
+      if (slot_full)
+        slot = "full";
+
+      set_ring(7, RING_WORDS / 4, 0, 0);
+      hold_head[7] = 1;
+      core_agent.doorbell_log.delete();
+      earlier = doorbells_seen;
+      if (slot_full)
+        fill_doorbell_outputs();
+      for (int n = 0; n < RING_WORDS / 4; n++)
+        send(new_message(0, 8'h65, 4, 64));
+      wait_sent(2000);
+      core_cycles(60);
+      send(new_message(1, 8'h65, 4, 64));
+      wait_sent(2000);
+      core_cycles(300);
+      if (slot_full)
+        release_doorbells(earlier + 3);
+      core_cycles(100);
+      batches = 0;
+      foreach (core_agent.doorbell_log[i])
+        batches += (core_agent.doorbell_log[i].ring == 7);
+      check(batches == 1, $sformatf("empty batch, slot %s: ring 7 doorbells%s", slot,
+                                    doorbell_list()));
+
+      hold_head[7] = 0;
+      core_cycles(200);
+      flush_ring(7);
+      doorbell = ring_doorbell(7, 1);
+      check(doorbell.messages == 1 && doorbell.reason == REASON_AGE,
+            $sformatf("empty batch, slot %s: batch after the refused message %s", slot,
+                      doorbell_text(doorbell)));
+    endtask
+
+    // Ring 9 holds a closed batch and an open one that a single commit
+    // brings to the count limit and to a full ring. Every port then sends
+    // one message. The first commit closes the batch, or makes it due while
+    // the slot is full, and the message granted in the next cycle is refused
+    // against the row from the bypass, whose open batch is empty. It closes
+    // nothing. The grants of the handler show whether the two met.
+    task automatic refusal_after_close(bit slot_full);
+      int    adjacent;
+      string outputs;
+      string slot;
+
+      adjacent = 0;
+      outputs = "";
+      slot = "empty";
+      if (slot_full) begin
+        outputs = " 5:1 5:1";
+        slot = "full";
+      end
+
+      set_ring(9, RING_WORDS / 8, 0, 0);
+      for (int round = 0; round < 4; round++) begin
+        longint    earlier;
+        doorbell_t doorbell;
+
+        hold_head[9] = 1;
+        core_agent.doorbell_log.delete();
+        earlier = doorbells_seen;
+        if (slot_full)
+          fill_doorbell_outputs();
+        for (int n = 0; n < 2 * RING_WORDS / 8 - 1; n++)
+          send(new_message(0, 8'h68, 4, 64));
+        wait_sent(2000);
+        core_cycles(60);
+
+        watch_handlers(8'h68);
+        for (int p = 0; p < NUM_PORTS; p++) begin
+          amq_message message;
+          message = new_message(p, 8'h68, 4, 64);
+          message.gap_before = (p == round) ? 1 : 0;
+          send(message);
+        end
+        wait_sent(2000);
+        core_cycles(100);
+        if (hmap_check.watched_reads.size() >= 2 && hmap_check.watched_reads[1] == hmap_check.watched_reads[0] + 1)
+          adjacent++;
+        watch_handlers(-1);
+        if (slot_full)
+          release_doorbells(earlier + 4);
+
+        hold_head[9] = 0;
+        core_cycles(200);
+        flush_ring(9);
+        check(doorbell_list() == $sformatf("%s 9:%0d 9:%0d 9:3", outputs, RING_WORDS / 8, RING_WORDS / 8) &&
+              ring_doorbell(9, 1).reason == REASON_COUNT,
+              $sformatf("refusal after a close, slot %s: doorbells%s, second %s", slot,
+                        doorbell_list(), doorbell_text(ring_doorbell(9, 1))));
+      end
+      check(adjacent >= 1, $sformatf("refusal after a close, slot %s: no refusal in the cycle after the closing commit",
+                                     slot));
+      $display("refusals: slot %s, a refusal met the closing commit in %0d of 4 rounds", slot, adjacent);
+    endtask
+
+    // Ring 8 holds a read batch whose head is held and an open batch with two
+    // words free. A four-word message is sent and the head is returned a
+    // little later each round. The handler map read at the end of I1 gives the
+    // message's grants. A grant at the edge of the head return (I3 beginning
+    // one edge after it) still sees the old head, so the message is refused
+    // and closes the open batch for room although it would now fit. From the
+    // next edge on the message fits and joins the batch.
+    task automatic refusal_stale_head();
+      int  before_return;
+      int  at_return;
+      int  after_return;
+      int  delay;
+      bit  fine;
+
+      before_return = 0;
+      at_return = 0;
+      after_return = 0;
+      core_agent.watched_ring = 8;
+
+      // Steps of four cycles until the grant comes before the head return,
+      // then back and one cycle a step until it has done so twice. A failure
+      // ends the sweep, since every later round would wait out its timeouts.
+      delay = 0;
+      fine = 0;
+      while (delay < 80 && before_return < 2 && errors == 0) begin
+        amq_message message;
+        doorbell_t  doorbell;
+        longint     head_edge;
+        longint     first_grant;
+        bit         refused;
+
+        set_ring(8, RING_WORDS / 8, 0, 0);
+        hold_head[8] = 1;
+        core_agent.doorbell_log.delete();
+        for (int n = 0; n < RING_WORDS / 8; n++)
+          send(new_message(1, 8'h66, 4, 64));
+        wait_batches(8, scoreboard.ring[8].batches + 1, 2000);
+        wait_read(8, 2000);
+
+        set_count_limit(8, 0);
+        for (int n = 0; n < RING_WORDS / 8 - 1; n++)
+          send(new_message(1, 8'h66, 4, 64));
+        send(new_message(1, 8'h66, 2, 32));
+        wait_sent(2000);
+        core_cycles(40);
+
+        watch_handlers(8'h67);
+        core_agent.watched_heads.delete();
+        message = new_message(0, 8'h67, 4, 64);
+        send(message);
+        wait_sent(2000);
+        core_cycles(delay);
+        hold_head[8] = 0;
+        core_cycles(150);
+        flush_ring(8);
+
+        head_edge = (core_agent.watched_heads.size() > 0) ? core_agent.watched_heads[0] : 0;
+        first_grant = (hmap_check.watched_reads.size() > 0) ? hmap_check.watched_reads[0] : 0;
+        refused = hmap_check.watched_reads.size() > 1;
+        doorbell = ring_doorbell(8, 1);
+        if (head_edge == 0 || first_grant == 0) begin
+          fail($sformatf("stale head, delay %0d: %0d head returns and %0d grants seen", delay,
+                         core_agent.watched_heads.size(), hmap_check.watched_reads.size()));
+          delay = 80;
+        end else if (first_grant <= head_edge) begin
+          check(refused && doorbell.messages == RING_WORDS / 8 && doorbell.words == RING_WORDS / 2 - 2 &&
+                doorbell.reason == REASON_FULL && ring_doorbell(8, 2).messages == 1,
+                $sformatf("head returned at edge %0d, first grant at edge %0d: %0d grants, doorbells%s, second %s",
+                          head_edge, first_grant, hmap_check.watched_reads.size(), doorbell_list(),
+                          doorbell_text(doorbell)));
+          if (first_grant == head_edge)
+            at_return++;
+          else
+            before_return++;
+        end else begin
+          check(!refused && doorbell.messages == RING_WORDS / 8 + 1 && doorbell.reason == REASON_AGE &&
+                ring_doorbell(8, 2).ring < 0,
+                $sformatf("head returned at edge %0d, first grant at edge %0d: %0d grants, doorbells%s, second %s",
+                          head_edge, first_grant, hmap_check.watched_reads.size(), doorbell_list(),
+                          doorbell_text(doorbell)));
+          after_return++;
+        end
+
+        if (fine) begin
+          delay++;
+        end else if (first_grant > head_edge) begin
+          delay += 4;
+        end else begin
+          fine = 1;
+          delay = (delay > 3) ? delay - 3 : 0;
+        end
+      end
+      watch_handlers(-1);
+      core_agent.watched_ring = -1;
+      check(at_return >= 1 && before_return >= 1 && after_return >= 1,
+            $sformatf("stale head: %0d first grants before the head return, %0d at it and %0d after it",
+                      before_return, at_return, after_return));
+      $display("refusals: %0d first grants before the head return, %0d at it and %0d after it", before_return,
+               at_return, after_return);
+    endtask
+
+    task automatic run_refusals();
+      start_up();
+      set_tick_period(16);
+      set_ring(5, 1, 0, 0);
+      set_handler(8'h61, make_entry(4, 4'hF, 64));
+      set_handler(8'h62, make_entry(5, 4'hF, 64));
+      set_handler(8'h63, make_entry(4, 4'hF, 64));
+      set_handler(8'h64, make_entry(6, 4'hF, 64));
+      set_handler(8'h65, make_entry(7, 4'hF, 64));
+      set_handler(8'h66, make_entry(8, 4'hF, 64));
+      set_handler(8'h67, make_entry(8, 4'hF, 64));
+      set_handler(8'h68, make_entry(9, 4'hF, 64));
+
+      refusal_slot_full();
+      refusal_due_count();
+      refusal_empty_batch(1);
+      refusal_empty_batch(0);
+      refusal_after_close(0);
+      refusal_after_close(1);
+      refusal_stale_head();
+
+      check_all_counters();
+      check_heads(4, 9);
+    endtask
+
+    // ========================================================================
+    // counterexample: the protocol models' trace of a ring that stops a port
+    // ========================================================================
+
+    // Port 0 fills ring 12, which has neither limit nor age seal, to three
+    // words short of full in one open batch: A1 of one word, then A2 to A8
+    // of four at 64 rings. B (four words, port 1) does not fit. Release 1.2 refuses B at every offer, so
+    // C and the rest of port 1's traffic to ring 13 wait behind it and port 1
+    // stops. With the change B's first refusal closes the batch with reason
+    // ring full, and the doorbell leaves as fast as that of a limit close.
+    task automatic fill_ring_twelve(int gap);
+      amq_message message;
+      send(new_message(0, 8'hE0, 1, 16));
+      for (int n = 0; n < RING_WORDS / 4 - 1; n++)
+        send(new_message(0, 8'hE0, 4, 64));
+      message = new_message(1, 8'hE1, 4, 64);
+      message.gap_before = gap;
+      if (gap >= 0)
+        send(message);
+    endtask
+
+    function automatic void check_ring_twelve(string form, logic [10:0] start);
+      doorbell_t first;
+      doorbell_t flushed;
+      first = ring_doorbell(12, 0);
+      flushed = ring_doorbell(12, 1);
+      check(first.start == start && first.words == RING_WORDS - 3 && first.messages == RING_WORDS / 4 &&
+            first.reason == REASON_FULL &&
+            flushed.messages == 1 && flushed.words == 4 && flushed.reason == REASON_AGE &&
+            ring_doorbell(12, 2).ring < 0,
+            $sformatf("%s: ring 12 doorbells%s, first %s", form, doorbell_list(), doorbell_text(first)));
+    endfunction
+
+    task automatic run_counterexample();
+      longint    edges [$];
+      longint    grant_b;
+      longint    grant_c;
+      longint    doorbell_b;
+      longint    doorbell_c;
+      int        first_c;
+      int        close_b;
+      int        tight;
+      int        gap;
+      logic [10:0] start;
+
+      start_up();
+      set_tick_period(16);
+      set_ring(12, 0, 0, 0);
+      set_ring(13, 1, 0, 0);
+      set_handler(8'hE0, make_entry(12, 4'b0011, 64));
+      set_handler(8'hE1, make_entry(12, 4'b0011, 64));
+      set_handler(8'hE2, make_entry(13, 4'b0011, 64));
+      db_ready_percent = 100;
+
+      // As traced: B after every A has committed, then C and 40 more
+      // one-word messages to ring 13
+      core_agent.doorbell_log.delete();
+      start = scoreboard.ring[12].next_start;
+      fill_ring_twelve(-1);
+      wait_sent(4000);
+      core_cycles(100);
+      check(ring_doorbell(12, 0).ring < 0, $sformatf("counterexample: ring 12 doorbells%s before B", doorbell_list()));
+      watch_handlers(8'hE1, 8'hE2);
+      doorbell_rings.delete();
+      doorbell_edges.delete();
+      ports_watched = 1;
+      fork
+        watch_ports("counterexample", 500.0);
+      join_none
+      send(new_message(1, 8'hE1, 4, 64));
+      for (int n = 0; n < 41; n++)
+        send(new_message(1, 8'hE2, 1, 16));
+      wait_sent(4000);
+      wait_batches(13, 41, 4000);
+      ports_watched = 0;
+      core_cycles(300);
+
+      // B closes the batch at its first grant and C follows B
+      reads_of(8'hE1, edges);
+      grant_b = (edges.size() > 0) ? edges[0] : 0;
+      reads_of(8'hE2, edges);
+      grant_c = (edges.size() > 0) ? edges[0] : 0;
+      close_b = -1;
+      first_c = -1;
+      foreach (doorbell_rings[i]) begin
+        if (doorbell_rings[i] == 12 && close_b < 0)
+          close_b = i;
+        if (doorbell_rings[i] == 13 && first_c < 0)
+          first_c = i;
+      end
+      check(close_b >= 0 && first_c > close_b && grant_c > grant_b,
+            $sformatf("counterexample: ring 12 doorbell %0d and C's doorbell %0d, B granted at edge %0d and C at %0d",
+                      close_b, first_c, grant_b, grant_c));
+      if (close_b >= 0 && first_c >= 0) begin
+        doorbell_b = doorbell_edges[close_b] - grant_b;
+        doorbell_c = doorbell_edges[first_c] - grant_c;
+        check(doorbell_b == doorbell_c,
+              $sformatf("counterexample: doorbell %0d edges after the refusal's grant, %0d after a count close's",
+                        doorbell_b, doorbell_c));
+        $display("counterexample: doorbell %0d edges after the grant of the refusal that closed the batch", doorbell_b);
+      end
+      watch_handlers(-1);
+      flush_ring(12);
+      check_ring_twelve("counterexample", start);
+
+      // Tightest form: B granted in the cycle after the last A, its I3 taking
+      // the row from the bypass. B's three beats end with the A stream's when
+      // the gap before B is three beats shorter than that stream. The gap
+      // moves a port cycle a round from a little earlier, and a failure ends
+      // the sweep.
+      tight = 0;
+      gap = 3 * (RING_WORDS / 4 - 1) - 5;
+      while (gap < 3 * (RING_WORDS / 4 - 1) + 7 && tight == 0 && errors == 0) begin
+        longint reads_a [$];
+        longint reads_b [$];
+        core_agent.doorbell_log.delete();
+        start = scoreboard.ring[12].next_start;
+        watch_handlers(8'hE0, 8'hE1);
+        fill_ring_twelve(gap);
+        wait_sent(4000);
+        core_cycles(300);
+        reads_of(8'hE0, reads_a);
+        reads_of(8'hE1, reads_b);
+        if (reads_a.size() == RING_WORDS / 4 && reads_b.size() > 1 && reads_b[0] == reads_a[RING_WORDS / 4 - 1] + 1)
+          tight++;
+        watch_handlers(-1);
+        flush_ring(12);
+        check_ring_twelve($sformatf("counterexample, gap %0d", gap), start);
+        gap++;
+      end
+      check(tight == 1, "counterexample: B never met the last A in the next cycle");
+      $display("counterexample: B refused in the cycle after the last A at a gap of %0d port cycles", gap - 1);
+
+      check_all_counters();
+      check_heads(12, 13);
     endtask
 
   endclass
--- a/tb/arras_amq_tb.sv
+++ b/tb/arras_amq_tb.sv
@@ -381,6 +381,9 @@
       "seals":     runs.run_seals();
       "resets":    runs.run_resets();
       "reset_min": runs.run_reset_min();
+      "misconfigured": runs.run_misconfigured();
+      "refusals":  runs.run_refusals();
+      "counterexample": runs.run_counterexample();
       default:     fail($sformatf("unknown run %s", test_name));
     endcase
     runs.finish_run(test_name);
--- a/tb/xcheck/arras_amq_xcheck_tb.sv
+++ b/tb/xcheck/arras_amq_xcheck_tb.sv
@@ -524,7 +524,7 @@
     int                   start;
     int                   address;
 
-    ring_read_expect(0, 16'h0000, 32'h414D_5101);
+    ring_read_expect(0, 16'h0000, 32'h414D_5102);
     ring_read_expect(1 + port, 16'h0000, 32'h414D_5001);
 
     entry = '0;
