--- a/model/murphi/ring_protocol.m
+++ b/model/murphi/ring_protocol.m
@@ -15,6 +15,12 @@
   -- false lets messages join a batch that is waiting to close
   DUE_REFUSES   : true;
 
+  -- false keeps the open batch on a refusal for room, as release 1.2 does
+  ROOM_CLOSE    : true;
+
+  -- ring 1 without limits or age seal
+  NO_LIMIT_RING : false;
+
 -- ============================================================================
 -- Types
 -- ============================================================================
@@ -27,7 +33,7 @@
   length_t     : 1..MAX_WORDS;
   batch_t      : 1..RING_WORDS;
   owner_t      : enum { FREE, WRITTEN, CLOSED, WITH_CORE };
-  reason_t     : enum { BY_COUNT, BY_BYTES, BY_AGE };
+  reason_t     : enum { BY_ROOM, BY_COUNT, BY_BYTES, BY_AGE };
 
   message_t : record
     ring  : ring_t;
@@ -119,7 +125,12 @@
 -- byte limit counted in whole words
 function byte_limit(r : ring_t) : offset_t;
 begin
-  if r = 0 then return 0; else return 3; end;
+  if r = 0 | NO_LIMIT_RING then return 0; else return 3; end;
+end;
+
+function age_seal(r : ring_t) : boolean;
+begin
+  return r = 0 | !NO_LIMIT_RING;
 end;
 
 function expected_owner(r : ring_t; i : index_t) : owner_t;
@@ -234,6 +245,19 @@
     end;
     if ring[r].tail + message.words > RING_WORDS then
       cover "refused for space" true;
+
+      -- The refusal closes the open batch as a reached limit would, so a
+      -- ring without limits or age seal still announces its words.
+      if ROOM_CLOSE & !due[r] & ring[r].msgs > 0 then
+        if slot_full[r] then
+          cover "refused for space, batch marked due" true;
+          due[r] := true;
+          due_reason[r] := BY_ROOM;
+        else
+          cover "refused for space, batch closed" true;
+          close_batch(r, BY_ROOM);
+        end;
+      end;
       return;
     end;
 
@@ -284,10 +308,11 @@
 -- ============================================================================
 
 -- A seal may arrive at any time, so late seals and seals granted before a
--- closing commit are all covered.
+-- closing commit are all covered. A ring without age seal is sealed only
+-- while its batch is due.
 ruleset r : ring_t do
   rule "age seal"
-    true
+    age_seal(r) | due[r]
   ==>
   begin
     if ring[r].msgs = 0 then
@@ -463,9 +488,12 @@
     due[r] -> ring[r].msgs > 0
   end;
 
-liveness "every committed message is doorbelled and consumed"
+-- A ring without limits or age seal keeps its last messages in the open
+-- batch until a refusal closes it, so only its closed words must drain.
+liveness "every port drains and every closed batch is consumed"
   forall p : port_t do !port[p].full end
   & !doorbell.valid & !consume.valid
   & forall r : ring_t do
-      ring[r].tail = 0 & !slot_full[r]
+      !slot_full[r]
+      & (ring[r].tail = 0 | (!age_seal(r) & ring[r].start = 0))
     end;
--- a/model/murphi/update_pipeline.m
+++ b/model/murphi/update_pipeline.m
@@ -15,12 +15,19 @@
   -- one-word messages to ring 0 only
   ONE_RING       : false;
 
+  -- no two-word messages to ring 0
+  RING0_ONE_WORD : false;
+
+  -- ring 1 without limits or age seal
+  NO_LIMIT_RING  : false;
+
   -- specified rules, each false only to show its counterexample
   SEAL_PRIORITY         : true;
   GRANT_AFTER_VERDICT   : true;
   SLOT_FLAG_AT_I3       : true;
   EMPTY_SEAL_IGNORED    : true;
   DOORBELL_AFTER_WRITE  : true;
+  ROOM_CLOSE            : true;
 
 -- ============================================================================
 -- Types
@@ -34,7 +41,7 @@
   length_t   : 1..MAX_WORDS;
   entry_t    : 0..1;
   wait_t     : 0..WAIT_BOUND+1;
-  reason_t   : enum { BY_COUNT, BY_BYTES, BY_AGE };
+  reason_t   : enum { BY_ROOM, BY_COUNT, BY_BYTES, BY_AGE };
   kind_t     : enum { MESSAGE, SEAL, HMAP };
 
   message_t : record
@@ -112,6 +119,8 @@
   announced     : array [ring_t] of offset_t;
   timer_current : array [ring_t] of boolean;
   batch_aged    : array [ring_t] of boolean;
+  stale_seal    : array [ring_t] of boolean;
+  stale_aged    : array [ring_t] of boolean;
 
 -- ============================================================================
 -- Ring settings
@@ -125,7 +134,12 @@
 -- byte limit counted in whole words
 function byte_limit(r : ring_t) : offset_t;
 begin
-  if r = 0 then return 0; else return 2; end;
+  if r = 0 | NO_LIMIT_RING then return 0; else return 2; end;
+end;
+
+function age_seal(r : ring_t) : boolean;
+begin
+  return r = 0 | !NO_LIMIT_RING;
 end;
 
 -- ============================================================================
@@ -229,6 +243,8 @@
     announced[r]     := 0;
     timer_current[r] := false;
     batch_aged[r]    := false;
+    stale_seal[r]    := false;
+    stale_aged[r]    := false;
   end;
   seal_next      := 0;
   doorbell_next  := 0;
@@ -245,6 +261,7 @@
 ruleset p : port_t; r : ring_t; w : length_t do
   rule "message assembled"
     port[p].count < 2 & (!ONE_RING | (r = 0 & w = 1))
+    & !(RING0_ONE_WORD & r = 0 & w = 2)
   ==>
   begin
     port[p].entry[port[p].count].ring   := r;
@@ -256,7 +273,7 @@
 
 ruleset r : ring_t do
   rule "age limit passes"
-    open[r] & !expired[r]
+    open[r] & !expired[r] & age_seal(r)
   ==>
   begin
     expired[r] := true;
@@ -478,7 +495,29 @@
           cover "refused message ahead of a younger one to its ring"
             e = 0 & port[p].count = 2 & port[p].entry[1].ring = r;
           port[p].entry[e].flight := false;
-          clear_op(new4);
+
+          -- A refusal for room acts on the open batch as a reached limit
+          -- does. One that closes the batch stays a ring op, so that the
+          -- next op takes its row from the bypass.
+          if ROOM_CLOSE & seen.msgs > 0 then
+            reached := true;
+            reason  := BY_ROOM;
+          end;
+          if reached & full_now[r] then
+            cover "refusal for room finds the slot full" true;
+            due[r] := true;
+            due_reason[r] := reason;
+          end;
+          cover "refusal for room closes the batch" reached & !full_now[r];
+          if !reached | full_now[r] then
+            clear_op(new4);
+          end;
+
+          -- The refused message waits for closed words to return or for a
+          -- seal of its batch. On a ring without limits or age seal only
+          -- the refusal itself can close the batch.
+          assert seen.start > 0 | reached | age_seal(r)
+            "message refused with nothing to free its ring";
         else
           if e = 1 then
             assert port[p].entry[0].ring != r "message committed ahead of an older one";
@@ -519,6 +558,7 @@
           if !due[r] then
             due[r] := true;
             due_reason[r] := BY_AGE;
+            stale_aged[r] := stale_seal[r];
           end;
         else
           reached := true;
@@ -526,14 +566,27 @@
             reason := due_reason[r];
           else
             reason := BY_AGE;
+            stale_aged[r] := stale_seal[r];
           end;
         end;
+        cover "seal granted for a closed batch takes the next one"
+          stale_seal[r] & seen.msgs > 0;
+        stale_seal[r] := false;
       end;
 
       -- batch close
       if reached & !full_now[r] then
         if reason = BY_AGE then
-          assert batch_aged[r] "batch closed for age before its age limit passed";
+          assert batch_aged[r] | stale_aged[r] "batch closed for age before its age limit passed";
+        end;
+
+        -- A seal op granted for this batch is still ahead of I3 and will
+        -- find the next one.
+        if s3.kind = MESSAGE
+           & ((op0.valid & op0.kind = SEAL & op0.ring = r)
+              | (s1.valid & s1.kind = SEAL & s1.ring = r)
+              | (s2.valid & s2.kind = SEAL & s2.ring = r)) then
+          stale_seal[r] := true;
         end;
         new4.close       := true;
         new4.desc.start  := next.start;
@@ -550,6 +603,7 @@
         end;
         timer_current[r] := false;
         batch_aged[r]    := false;
+        stale_aged[r]    := false;
       end;
 
       ring_state[r] := next;
