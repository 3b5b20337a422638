diff -ruN a/rtl/eoc_trigger_matcher.sv b/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv
+++ b/rtl/eoc_trigger_matcher.sv
@@ -78,6 +78,10 @@
   localparam int OUTGOING_DEPTH = 2;
   localparam int OUTGOING_BITS = $clog2(OUTGOING_DEPTH);
 
+  // Crossings before the recorded window's start whose stamps are kept as ended. A head that is not short starts
+  // at most 15 crossings before any ended window that it could share a crossing with.
+  localparam int EARLIER = 16;
+
   typedef enum logic [1:0] {
     IDLE,
     START,
@@ -114,6 +118,8 @@
   logic [8:0]                     previous_start_q;
   logic [7:0]                     previous_window_q;
   logic [7:0]                     older_share_q;
+  logic [EARLIER-1:0]             earlier_q;
+  logic                           earlier_active_q;
   logic [9:0]                     stop_pointer_q [BUFFERS];
   logic [9:0]                     reach_pointer_q [BUFFERS];
   logic [9:0]                     floor_pointer_q [BUFFERS];
@@ -192,8 +198,15 @@
   logic [7:0]                     overlap_q;
   logic                           overlapping_q;
   logic                           gap_inside;
-  logic                           inside_previous;
+  logic                           record_valid;
+  logic                           ends_before;
   logic                           record_head;
+  logic [EARLIER-1:0]             head_cover;
+  logic [EARLIER-1:0]             record_cover;
+  logic [EARLIER-1:0]             earlier_moved;
+  logic [9:0]                     record_lead;
+  logic [3*EARLIER-1:0]           earlier_wide;
+  logic [5:0]                     earlier_shift;
   logic [9:0]                     gap_end;
   logic                           emptying_q;
   logic [BUFFERS-1:0]             in_overlap;
@@ -233,6 +246,7 @@
   logic [BUFFERS-1:0]             after_stop;
   logic [BUFFERS-1:0]             after_reach;
   logic [BUFFERS-1:0]             in_older;
+  logic [BUFFERS-1:0]             in_earlier;
   logic [9:0]                     reach_distance [BUFFERS];
   logic [9:0]                     reach_lag [BUFFERS];
   logic [9:0]                     floor_lead [BUFFERS];
@@ -644,6 +658,7 @@
       in_previous[b] = previous_valid_q && (previous_offset_q[b] < {1'b0, previous_window_q});
       in_overlap[b] = overlapping_q && (previous_offset_q[b] < {1'b0, previous_window_q});
       in_older[b] = previous_offset_q[b] < {1'b0, older_share_q};
+      in_earlier[b] = earlier_active_q && (previous_offset_q[b][8:4] == 5'b11111) && earlier_q[~previous_offset_q[b][3:0]];
       in_window[b] = window_offset_q[b] < {1'b0, window};
       // The count runs to the window's end plus the settling time. Once the end has moved, no word is late by the
       // count, and the time rule ends the scan. A word stamped past the end is written at most 2 crossings before
@@ -655,7 +670,7 @@
       beyond[b] = (window_offset_q[b][8:7] == 2'b00) && (window_offset_q[b][7:0] >= window_settle_q) && !moved_q
                   && near_end[b];
       outgoing_free[b] = !outgoing_full[b] || taken[b];
-      found[b] = checking[b] && !late[b] && !in_overlap[b] && in_window[b];
+      found[b] = checking[b] && !late[b] && !in_overlap[b] && !in_earlier[b] && in_window[b];
       send[b] = found[b] && outgoing_free[b];
       rewind[b] = found[b] && !outgoing_free[b];
       stop[b] = late[b] || (checking[b] && !in_previous[b] && !in_window[b] && beyond[b]);
@@ -803,11 +818,14 @@
   end
 
   // last ended window
-  // A head whose window starts inside the recorded window and ends before it leaves the record as it is, so a
-  // lowered WINDOW cannot hide an older window that still covers later triggers. Its reach only moves forward.
-  // The record is dropped long before its start could alias with a stamp 256 crossings later.
-  assign inside_previous = overlapping_q && (overlap_q <= previous_window_q) && (window < overlap_q);
-  assign record_head = !inside_previous;
+  // The record is the ended window that ends latest. A head whose window ends before the recorded one leaves the
+  // record as it is, wherever it starts, so neither a lowered WINDOW nor a raised LATENCY can hide an older window
+  // that still covers later triggers. Its reach only moves forward. The record is dropped long before its start
+  // could alias with a stamp 256 crossings later. The gap and the head's window end are signed offsets from the
+  // recorded window's start.
+  assign record_valid = previous_valid_q && (previous_span_q != 9'h1FF);
+  assign ends_before = (previous_gap[9] && gap_end[9]) || (gap_end < {2'b00, previous_window_q});
+  assign record_head = !(record_valid && ends_before);
   assign previous_age = bx_now - previous_start_q[7:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -828,6 +846,48 @@
     end
   end
 
+  // ended crossings before the record
+  // Bit i stands for the stamp i + 1 crossings before the recorded window's start. A head that keeps the record
+  // adds its own window's share of those crossings, and a head that takes the record over keeps those of the old
+  // record and of its bits that lie before its own start.
+  assign record_lead = previous_gap - {2'b00, previous_window_q};
+  assign earlier_wide = {{EARLIER{1'b0}}, earlier_q, {EARLIER{1'b0}}};
+  assign earlier_shift = 6'(EARLIER) - previous_gap[5:0];
+
+  always_comb begin
+    for (int i = 0; i < EARLIER; i++) begin
+      head_cover[i] = ($signed(gap_end) >= -i) && ($signed(previous_gap) <= -1 - i);
+      record_cover[i] = ($signed(previous_gap) >= i + 1) && ($signed(record_lead) <= i);
+    end
+    if (($signed(previous_gap) >= 1 - EARLIER) && ($signed(previous_gap) <= EARLIER - 1)) begin
+      earlier_moved = earlier_wide[earlier_shift +: EARLIER];
+    end else begin
+      earlier_moved = '0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      earlier_q <= '0;
+      earlier_active_q <= 1'b0;
+    end else begin
+      if (clear) begin
+        earlier_q <= '0;
+      end else if (pop && !head_flushed) begin
+        if (!record_head) begin
+          earlier_q <= earlier_q | head_cover;
+        end else if (record_valid) begin
+          earlier_q <= record_cover | earlier_moved;
+        end else begin
+          earlier_q <= '0;
+        end
+      end
+      if (start_done) begin
+        earlier_active_q <= record_valid && previous_gap[9];
+      end
+    end
+  end
+
   // Whether the head overlaps the last ended window is decided when the head starts, and it does not age while
   // the head is open. The span from the last ended window's start is the ended head's age, and like it saturates
   // at 511. In a strobe cycle bx_now has moved and the span not yet.
