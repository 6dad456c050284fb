--- a/rtl/top/amq_seal_timers.sv
+++ b/rtl/top/amq_seal_timers.sv
@@ -36,6 +36,8 @@
   logic [15:0]                deadline_new;
   logic [NUM_RINGS-1:0]       batch_open;
   logic [NUM_RINGS-1:0]       deadline_clock;
+  logic [NUM_RINGS-1:0]       reached;
+  logic [NUM_RINGS-1:0]       deadline_passed;
   logic [NUM_RINGS-1:0]       expired;
 
   // ==========================================================================
@@ -90,8 +92,27 @@
       deadline <= deadline_new;
     end
 
-    assign expired[ring] = batch_open[ring] && age_limit[ring] != 16'd0
-                        && signed'(time_base - deadline) >= 16'sd0;
+    // The compare reads the deadline as reached for 32,768 ticks only, so
+    // the flag below holds it from then until the batch closes.
+    assign reached[ring] = batch_open[ring] && signed'(time_base - deadline) >= 16'sd0;
+
+    // The flag alone, one cycle after the compare, so that the compare over
+    // the time base stays off the seal request's path
+    assign expired[ring] = deadline_passed[ring] && age_limit[ring] != 16'd0;
+  end
+
+  // Set once an open batch reaches its deadline, whatever the doorbell slot
+  // and the present age limit do, and cleared when a batch opens or closes
+  always_ff @(posedge clk) begin
+    for (int ring = 0; ring < NUM_RINGS; ring++) begin
+      if (!rst_n) begin
+        deadline_passed[ring] <= 1'b0;
+      end else if ((open_set || open_clear) && update_ring == 6'(ring)) begin
+        deadline_passed[ring] <= 1'b0;
+      end else if (reached[ring]) begin
+        deadline_passed[ring] <= 1'b1;
+      end
+    end
   end
 
   // Batch due: limit reached, or age expired, while the doorbell slot was full
--- a/rtl/top/amq_word_rx.sv
+++ b/rtl/top/amq_word_rx.sv
@@ -75,7 +75,11 @@
   assign write_index = input_first ? 2'd0 : word_index;
   assign complete    = write_word && input_last;
 
-  assign input_valid_next = port_rst_n && (accept || (input_valid && !store));
+  // A word that waits through the port's reset is dropped, unless it is a
+  // last word, which completes its message. A word taken at the reset's
+  // first edge, while the registered ready is still high, is judged a cycle
+  // later, so that no word interface input feeds more than this register.
+  assign input_valid_next = accept || (input_valid && !store && (port_rst_n || input_last));
   assign input_first_next = accept ? word_first : input_first;
 
   always_ff @(posedge clk) begin
@@ -140,9 +144,10 @@
     assign buffer_desc[buffer] = desc;
   end
 
-  // Partial message dropped on port reset or on a new first word
+  // Partial message dropped on a new first word, and on the port's reset
+  // once no word can cross and no last word waits to complete it
   always_ff @(posedge clk) begin
-    if (!rst_n || !port_rst_n) begin
+    if (!rst_n || (!port_rst_n && !word_ready && !(input_valid && input_last))) begin
       filling    <= 1'b0;
       word_index <= 2'd0;
     end else if (write_word) begin
