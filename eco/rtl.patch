--- a/rtl/amq_pkg.sv
+++ b/rtl/amq_pkg.sv
@@ -55,6 +55,7 @@
   localparam int DB_BYTES_LSB      = 35;
   localparam int DB_SEQ_LSB        = 47;
   localparam int DB_REASON_LSB     = 51;
+  localparam logic [1:0] REASON_FULL  = 2'd0;  // ECO 1: ring full
   localparam logic [1:0] REASON_COUNT = 2'd1;
   localparam logic [1:0] REASON_BYTES = 2'd2;
   localparam logic [1:0] REASON_AGE   = 2'd3;
@@ -72,7 +73,7 @@
   localparam logic [3:0] NODE_TOP  = 4'd0;
 
   // Top registers
-  localparam logic [31:0] TOP_ID       = 32'h414D_5101;
+  localparam logic [31:0] TOP_ID       = 32'h414D_5102;  // ECO 1 revision
   localparam logic [15:0] REG_ID       = 16'h0000;
   localparam logic [15:0] REG_CONTROL  = 16'h0004;
   localparam logic [15:0] REG_STATUS   = 16'h0008;
--- a/rtl/top/amq_ring_update.sv
+++ b/rtl/top/amq_ring_update.sv
@@ -52,6 +52,9 @@
   logic                     commit_due;
   logic                     seal_close;
   logic                     seal_due;
+  logic                     room_refused;
+  logic                     room_close;
+  logic                     room_due;
 
   // ==========================================================================
   // Fields
@@ -86,12 +89,22 @@
   assign seal_close   = seal && has_messages && !slot_full;
   assign seal_due     = seal && has_messages && slot_full;
 
-  assign close      = commit_close || seal_close;
+  // ECO 1: a message refused for room, to a ring whose due flag is clear and
+  // whose open batch holds a message, closes that batch, or marks it due if
+  // the doorbell slot is full, as a reached limit does. The message itself
+  // stays refused.
+  assign room_refused = store && !fits && !batch_due && has_messages;
+  assign room_close   = room_refused && !slot_full;
+  assign room_due     = room_refused && slot_full;
+
+  assign close      = commit_close || seal_close || room_close;
   assign batch_open = commit && !has_messages && !close;
 
   always_comb begin
     if (seal) begin
       close_reason = batch_due ? due_reason : REASON_AGE;
+    end else if (!commit) begin
+      close_reason = REASON_FULL;
     end else if (count_hit) begin
       close_reason = REASON_COUNT;
     end else begin
@@ -100,8 +113,8 @@
   end
 
   // A due batch keeps its first reason
-  assign due_set        = (commit_due || seal_due) && !batch_due;
-  assign due_set_reason = seal ? REASON_AGE : (count_hit ? REASON_COUNT : REASON_BYTES);
+  assign due_set        = (commit_due || seal_due || room_due) && !batch_due;
+  assign due_set_reason = seal ? REASON_AGE : (!commit ? REASON_FULL : (count_hit ? REASON_COUNT : REASON_BYTES));
   assign due_clear      = seal_close;
 
   // ==========================================================================
