diff -ruN a/rtl/eoc_trigger_matcher.sv b/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv
+++ b/rtl/eoc_trigger_matcher.sv
@@ -79,7 +79,8 @@
   localparam int OUTGOING_BITS = $clog2(OUTGOING_DEPTH);
 
   // Crossings before the recorded window's start whose stamps are kept as ended. A head that is not short starts
-  // at most 15 crossings before any ended window that it could share a crossing with.
+  // at most 15 crossings before any ended window that did not expire, when a word was written between the two
+  // start notes. Older words that an ended scan passed are refused in the scan.
   localparam int EARLIER = 16;
 
   typedef enum logic [1:0] {
@@ -93,6 +94,8 @@
   logic [8:0]                     queue_crossing_q [TRIGGER_QUEUE_DEPTH];
   logic [TRIGGER_QUEUE_DEPTH-1:0] queue_expired_q;
   logic [TRIGGER_QUEUE_DEPTH-1:0] queue_flushed_q;
+  logic [TRIGGER_QUEUE_DEPTH-1:0] queue_half_q;
+  logic [TRIGGER_QUEUE_DEPTH-1:0] queue_lapped_q;
   logic [QUEUE_BITS-1:0]          head_q;
   logic [QUEUE_BITS-1:0]          tail_q;
   logic [QUEUE_BITS:0]            count_q;
@@ -177,6 +180,9 @@
   logic [7:0]                     head_crossing;
   logic                           head_expired;
   logic                           head_flushed;
+  logic [8:0]                     head_wait;
+  logic [8:0]                     head_age_now;
+  logic                           head_age_full;
   logic                           start_done;
   logic                           abort;
   logic                           head_retired;
@@ -226,6 +232,8 @@
   logic [7:0]                     scan_first_write;
   logic [7:0]                     scan_crossing_q;
   logic [7:0]                     start_age;
+  logic [8:0]                     first_write_epoch;
+  logic [8:0]                     start_age_epoch;
   logic                           start_lookup;
   logic [6:STEP_BITS]             lookup_index;
   logic [9:0]                     start_lead [BUFFERS];
@@ -247,6 +255,7 @@
   logic [BUFFERS-1:0]             after_reach;
   logic [BUFFERS-1:0]             in_older;
   logic [BUFFERS-1:0]             in_earlier;
+  logic [BUFFERS-1:0]             unknown_old;
   logic [9:0]                     reach_distance [BUFFERS];
   logic [9:0]                     reach_lag [BUFFERS];
   logic [9:0]                     floor_lead [BUFFERS];
@@ -282,7 +291,9 @@
   assign head_expired = queue_expired_q[head_q];
   assign head_flushed = queue_flushed_q[head_q];
 
-  // The age limit is checked once per crossing by equality, since bx_now steps by one between clears.
+  // The age limit is checked once per crossing by equality, since bx_now steps by one between clears. An entry
+  // also notes when it has waited 256 and then 512 crossings, so that the head's age can saturate however long
+  // the link held it in the queue.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       strobe_q <= 1'b0;
@@ -301,11 +312,21 @@
         queue_crossing_q[e] <= '0;
         queue_expired_q[e] <= 1'b0;
         queue_flushed_q[e] <= 1'b0;
+        queue_half_q[e] <= 1'b0;
+        queue_lapped_q[e] <= 1'b0;
       end else if (push && (tail_q == QUEUE_BITS'(e))) begin
         queue_crossing_q[e] <= {bx_epoch, bx_now};
         queue_expired_q[e] <= age_limit == 8'd0;
         queue_flushed_q[e] <= 1'b0;
+        queue_half_q[e] <= 1'b0;
+        queue_lapped_q[e] <= 1'b0;
       end else begin
+        if (queue_crossing_q[e] == {!bx_epoch, bx_now}) begin
+          queue_half_q[e] <= 1'b1;
+        end
+        if (queue_half_q[e] && (queue_crossing_q[e] == {bx_epoch, bx_now})) begin
+          queue_lapped_q[e] <= 1'b1;
+        end
         if (strobe_q && !queue_flushed_q[e] && (queue_crossing_q[e][7:0] == expire_crossing_q)) begin
           queue_expired_q[e] <= 1'b1;
         end
@@ -502,8 +523,13 @@
           if (abort) begin
             truncated_q <= !head_flushed;
             state_q <= FINISH;
-          end else if (&scan_done_q) begin
-            state_q <= FINISH;
+          end else begin
+            if (|unknown_old) begin
+              truncated_q <= 1'b1;
+            end
+            if (&scan_done_q) begin
+              state_q <= FINISH;
+            end
           end
         end
         default: begin
@@ -572,6 +598,12 @@
 
   assign scan_span = head_finish_q - scan_crossing_q;
   assign start_age = bx_now - start_crossing;
+
+  // A head that expired in the queue may start 256 or more crossings after its note, which the 8-bit age would
+  // take for a recent one, and the floor would then move to a later word. The note counts as held only for a
+  // head that has waited less than 128 crossings, for which the 9-bit age is exact.
+  assign first_write_epoch = queue_crossing_q[head_q] - {1'b0, latency} - {1'b0, STAMP_MARGIN};
+  assign start_age_epoch = {bx_epoch, bx_now} - {first_write_epoch[8:STEP_BITS], {STEP_BITS{1'b0}}};
   assign start_lookup = (state_q == START) && (start_count_q == 2'd0);
   assign lookup_index = start_lookup ? start_crossing[6:STEP_BITS] : record_crossing[6:STEP_BITS];
 
@@ -579,7 +611,8 @@
     if (!rst_n) begin
       start_known_q <= 1'b0;
     end else if (start_lookup) begin
-      start_known_q <= !start_age[7] && (start_age != 8'd0);
+      start_known_q <= (start_age_epoch[8:7] == 2'b00) && (start_age != 8'd0) && (head_wait[8:7] == 2'b00)
+                       && !queue_half_q[head_q];
     end
   end
 
@@ -659,6 +692,11 @@
       in_overlap[b] = overlapping_q && (previous_offset_q[b] < {1'b0, previous_window_q});
       in_older[b] = previous_offset_q[b] < {1'b0, older_share_q};
       in_earlier[b] = earlier_active_q && (previous_offset_q[b][8:4] == 5'b11111) && earlier_q[~previous_offset_q[b][3:0]];
+      // A word that an ended scan has already passed and whose stamp lies further before the recorded window than
+      // the marks reach may belong to an older ended window, which the matcher no longer tells apart. It is not
+      // sent, and the head's end word says truncated.
+      unknown_old[b] = checking[b] && !late[b] && in_window[b] && floor_lead[b][9] && previous_valid_q
+                       && previous_offset_q[b][8] && (previous_offset_q[b][8:4] != 5'b11111);
       in_window[b] = window_offset_q[b] < {1'b0, window};
       // The count runs to the window's end plus the settling time. Once the end has moved, no word is late by the
       // count, and the time rule ends the scan. A word stamped past the end is written at most 2 crossings before
@@ -670,7 +708,7 @@
       beyond[b] = (window_offset_q[b][8:7] == 2'b00) && (window_offset_q[b][7:0] >= window_settle_q) && !moved_q
                   && near_end[b];
       outgoing_free[b] = !outgoing_full[b] || taken[b];
-      found[b] = checking[b] && !late[b] && !in_overlap[b] && !in_earlier[b] && in_window[b];
+      found[b] = checking[b] && !late[b] && !in_overlap[b] && !in_earlier[b] && !unknown_old[b] && in_window[b];
       send[b] = found[b] && outgoing_free[b];
       rewind[b] = found[b] && !outgoing_free[b];
       stop[b] = late[b] || (checking[b] && !in_previous[b] && !in_window[b] && beyond[b]);
@@ -820,9 +858,9 @@
   // last ended window
   // The record is the ended window that ends latest. A head whose window ends before the recorded one leaves the
   // record as it is, wherever it starts, so neither a lowered WINDOW nor a raised LATENCY can hide an older window
-  // that still covers later triggers. Its reach only moves forward. The record is dropped long before its start
-  // could alias with a stamp 256 crossings later. The gap and the head's window end are signed offsets from the
-  // recorded window's start.
+  // that still covers later triggers. Its reach only moves forward. The record is dropped once its start is 224
+  // crossings old, and at once when the ended head's age was 256 or more, which the 8-bit age would not show. The
+  // gap and the head's window end are signed offsets from the recorded window's start.
   assign record_valid = previous_valid_q && (previous_span_q != 9'h1FF);
   assign ends_before = (previous_gap[9] && gap_end[9]) || (gap_end < {2'b00, previous_window_q});
   assign record_head = !(record_valid && ends_before);
@@ -841,7 +879,7 @@
       previous_start_q <= head_start_q;
       previous_window_q <= window;
       older_share_q <= overlapping_q ? overlap_q : '0;
-    end else if (previous_age[7:5] == 3'b111) begin
+    end else if ((previous_age[7:5] == 3'b111) || previous_span_q[8]) begin
       previous_valid_q <= 1'b0;
     end
   end
@@ -907,13 +945,21 @@
   // then counts crossings up to 511, so that a head held long at its end word still leaves an exact span. Like
   // the span it trails bx_now by a strobe cycle, so from the next cycle on the span less the age is the gap from
   // the last ended window's start to the head's, whether or not a strobe came between.
+  // A head that expired in the queue can start any time after its trigger, since the link may hold the queue for
+  // as long as it stays in reset. The 9-bit age is then known to have wrapped when the head has waited 512
+  // crossings, or when its wait plus LATENCY comes out smaller than the wait, and it saturates instead.
+  assign head_wait = {bx_epoch, bx_now} - queue_crossing_q[head_q];
+  assign head_age_now = {bx_epoch, bx_now} - head_start_q;
+  assign head_age_full = queue_lapped_q[head_q] || (queue_half_q[head_q] && !head_wait[8])
+                         || (head_age_now < head_wait);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head_age_q <= '0;
       scan_opened_q <= 1'b0;
     end else begin
       if ((state_q == START) && (start_count_q == 2'd1)) begin
-        head_age_q <= {1'b0, bx_now - head_start_q[7:0]};
+        head_age_q <= head_age_full ? 9'h1FF : head_age_now;
       end else if (bx_strobe && (head_age_q != 9'h1FF)) begin
         head_age_q <= head_age_q + 9'd1;
       end
