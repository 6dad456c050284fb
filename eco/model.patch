--- a/model/amq_ref_pkg.sv
+++ b/model/amq_ref_pkg.sv
@@ -35,12 +35,13 @@
   localparam int COUNTER_MAX     = 32'h0000_FFFF;
 
   // Close reasons
+  localparam int REASON_FULL     = 0;
   localparam int REASON_COUNT    = 1;
   localparam int REASON_BYTES    = 2;
   localparam int REASON_AGE      = 3;
 
   // Top registers (node 0)
-  localparam int TOP_ID_VALUE    = 32'h414D_5101;
+  localparam int TOP_ID_VALUE    = 32'h414D_5102;
   localparam int REG_ID          = 16'h0000;
   localparam int REG_CONTROL     = 16'h0004;
   localparam int REG_STATUS      = 16'h0008;
@@ -323,6 +324,10 @@
     int          age_limit;
     int          batches;
 
+    // Every head value with the time from which it holds
+    realtime     head_times [$];
+    logic [10:0] head_values [$];
+
     function new(int ring);
       index = ring;
       count_limit = 0;
@@ -338,6 +343,24 @@
       closed_end = '0;
       next_sequence = '0;
       batches = 0;
+      head_times.delete();
+      head_values.delete();
+      head_times.push_back(0.0);
+      head_values.push_back('0);
+    endfunction
+
+    function void set_head(logic [10:0] new_head, realtime now);
+      head = new_head;
+      head_times.push_back(now);
+      head_values.push_back(new_head);
+    endfunction
+
+    // Head in force at a time since the last core reset
+    function logic [10:0] head_at(realtime when);
+      for (int i = head_times.size() - 1; i > 0; i--)
+        if (head_times[i] <= when)
+          return head_values[i];
+      return head_values[0];
     endfunction
 
     function int words_in_use();
@@ -365,8 +388,6 @@
       if (words_in_use() + doorbell.words > RING_WORDS)
         return $sformatf("batch of %0d words overfills the ring (%0d words held)", doorbell.words,
                          words_in_use());
-      if (doorbell.reason < REASON_COUNT || doorbell.reason > REASON_AGE)
-        return $sformatf("close reason %0d", doorbell.reason);
       if (count_limit != 0 && doorbell.messages > count_limit)
         return $sformatf("%0d messages over the count limit %0d", doorbell.messages, count_limit);
       if (doorbell.reason == REASON_COUNT && (count_limit == 0 || doorbell.messages != count_limit))
@@ -375,17 +396,35 @@
         return $sformatf("reason bytes with %0d bytes, byte limit %0d", doorbell.bytes, byte_limit);
       if (doorbell.reason == REASON_BYTES && count_limit != 0 && doorbell.messages >= count_limit)
         return $sformatf("reason bytes although the count limit %0d was reached too", count_limit);
-      if (doorbell.reason == REASON_AGE) begin
-        if (age_limit == 0)
-          return "reason age on a ring without an age limit";
+      if (doorbell.reason == REASON_AGE && age_limit == 0)
+        return "reason age on a ring without an age limit";
+
+      // A batch that reached a limit was closed or made due with that reason
+      if (doorbell.reason == REASON_AGE || doorbell.reason == REASON_FULL) begin
         if (count_limit != 0 && doorbell.messages >= count_limit)
-          return $sformatf("reason age with %0d messages at count limit %0d", doorbell.messages, count_limit);
+          return $sformatf("reason %0d with %0d messages at count limit %0d", doorbell.reason, doorbell.messages,
+                           count_limit);
         if (byte_limit != 0 && doorbell.bytes >= byte_limit)
-          return $sformatf("reason age with %0d bytes at byte limit %0d", doorbell.bytes, byte_limit);
+          return $sformatf("reason %0d with %0d bytes at byte limit %0d", doorbell.reason, doorbell.bytes,
+                           byte_limit);
       end
       return "";
     endfunction
 
+    // Ring full: a message offered after the batch's last commit did not fit
+    // beside it. The space check may have used any head from the one given
+    // (in force before that commit) on, and the oldest leaves the least room.
+    function string check_room_close(doorbell_t doorbell, logic [10:0] oldest_head, int waiting_words);
+      int free_words;
+      if (waiting_words == 0)
+        return "reason ring full, but no message for the ring was waiting";
+      free_words = RING_WORDS - int'(11'(doorbell.start + doorbell.words - oldest_head));
+      if (free_words >= waiting_words)
+        return $sformatf("reason ring full, but %0d words were free behind head %0d for a waiting message of %0d words",
+                         free_words, oldest_head, waiting_words);
+      return "";
+    endfunction
+
     // Byte rule once the batch's messages are known: the last message closed it
     function string check_last_message(doorbell_t doorbell, int last_bytes);
       if (byte_limit != 0 && doorbell.bytes - last_bytes >= byte_limit)
