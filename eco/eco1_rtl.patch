diff -ruN a/rtl/eoc_latency_buffer.sv b/rtl/eoc_latency_buffer.sv
--- a/rtl/eoc_latency_buffer.sv
+++ b/rtl/eoc_latency_buffer.sv
@@ -2,6 +2,8 @@
 // Hits are written into one 512 x 32 SRAM in arrival order and read back by the trigger matcher. At the first
 // crossing of every group of 16 the write pointer is noted in a table indexed by crossing, and the release pointer
 // jumps to the note of the crossing that the matcher names, so expired words leave without being read.
+// Bits 31:26 of a stored word, which are constant in a hit word, hold bx_now[5:0] of its write instead, so after a
+// reset no word is taken before the first crossing has arrived.
 // For 128 crossings after a clear, a word stamped above bx_now + 2 is written but not kept, and counted.
 module eoc_latency_buffer
   import eoc_pkg::*;
@@ -35,6 +37,7 @@
   logic [9:0]  write_pointer_q;
   logic [9:0]  release_pointer_q;
   logic        ready_q;
+  logic        timed_q;
   logic        after_clear_q;
   logic        emptying_q;
   logic        stale_drop_q;
@@ -51,6 +54,7 @@
   logic        clear;
   logic        mark;
   logic [31:0] sram_read_data;
+  logic [31:0] stored_word;
 
   // write side
   assign write = write_valid & ready_q;
@@ -64,12 +68,14 @@
     if (!rst_n) begin
       write_pointer_q <= '0;
       ready_q <= 1'b0;
+      timed_q <= 1'b0;
       stale_drop_q <= 1'b0;
     end else begin
       if (keep) begin
         write_pointer_q <= write_pointer_q + 1'b1;
       end
-      ready_q <= occupancy < 10'd511;
+      timed_q <= timed_q | bx_strobe;
+      ready_q <= timed_q && (occupancy < 10'd511);
       stale_drop_q <= write & stale;
     end
   end
@@ -128,11 +134,13 @@
   end
 
   // memory
+  assign stored_word = {bx_now[5:0], write_word[25:0]};
+
   eoc_sram_2p_512x32 u_sram (
     .write_clk     (clk),
     .write_enable  (write),
     .write_address (write_pointer_q[8:0]),
-    .write_data    (write_word),
+    .write_data    (stored_word),
     .read_clk      (clk),
     .read_enable   (read_enable),
     .read_address  (read_address),
diff -ruN a/rtl/eoc_pkg.sv b/rtl/eoc_pkg.sv
--- a/rtl/eoc_pkg.sv
+++ b/rtl/eoc_pkg.sv
@@ -39,6 +39,6 @@
   localparam logic [7:0] RESET_LATENCY = 8'd100;
   localparam logic [7:0] RESET_WINDOW = 8'd8;
   localparam logic [7:0] RESET_SETTLE = 8'd56;
-  localparam logic [7:0] RESET_AGE_LIMIT = 8'd80;
+  localparam logic [7:0] RESET_AGE_LIMIT = 8'd87;
 
 endpackage
diff -ruN a/rtl/eoc_trigger_matcher.sv b/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv
+++ b/rtl/eoc_trigger_matcher.sv
@@ -1,9 +1,10 @@
 // Trigger matcher of one partition.
 // Accepted triggers wait in a queue, and the oldest is matched in both latency buffers at once. Each buffer is read
-// ahead from its release pointer through a three-stage pipeline, in-window words go out, and the scan ends at the
-// first word stamped past the window end plus the settling time, or once it has read every word written by the time
-// that crossing has passed. A word that finds its output slot taken is read again later. Once both buffers have
-// finished, the end word follows with the lost and empty grant counts since the previous one.
+// ahead through a three-stage pipeline from the write pointer noted just before the window's first word could be
+// written, in-window words queue for the hit port, and the scan ends at the first word stamped past the window end
+// plus the settling time, or at the first word written after that crossing. A word that finds its output queue full
+// is read again later. Once both buffers have finished, the end word follows with the lost and empty grant counts
+// since the previous one.
 module eoc_trigger_matcher
   import eoc_pkg::*;
 (
@@ -49,18 +50,24 @@
   // Crossings between a stamp and the bx_now at which its word can be written
   localparam logic [7:0] STAMP_MARGIN = 8'd2;
 
-  // Oldest release point that a trigger within its age limit can need, as LATENCY + AGE_LIMIT <= 230
-  localparam logic [7:0] OLDEST_NEEDED = 8'd232;
-
   // cycles in START while the release pointer settles on the new head
   localparam logic [1:0] START_CYCLES = 2'd2;
 
-  // Write pointers are noted every 8 crossings over the last 128. A scan at the full write rate reads up to one
-  // step more than it needs, and a step of 16 makes it outlast the age limit at the reset settings.
+  // Write pointers are noted every 8 crossings over the last 128. A scan starts at the note before its window's
+  // first write, so at the full write rate it reads up to one step more than it needs.
   localparam int RECORD_STEP = 8;
   localparam int STEP_BITS = $clog2(RECORD_STEP);
   localparam int RECORDS = 128 / RECORD_STEP;
 
+  // Low bits of the write crossing that the scan counts with, and the width of its count of crossings left
+  localparam int WRITTEN_BITS = 4;
+  localparam int LEFT_BITS = 7;
+
+  // In-window words waiting for the hit port, per buffer, a power of two. At the full write rate both buffers find
+  // their windows at the same time and share the port, and each word that finds its queue full is read again.
+  localparam int OUTGOING_DEPTH = 2;
+  localparam int OUTGOING_BITS = $clog2(OUTGOING_DEPTH);
+
   typedef enum logic [1:0] {
     IDLE,
     START,
@@ -115,10 +122,19 @@
   logic [9:0]                     record_q [BUFFERS][RECORDS];
   logic [9:0]                     recorded_pointer_q [BUFFERS];
   logic                           recorded_q;
+  logic                           start_known_q;
 
-  // output
-  logic [BUFFERS-1:0]             outgoing_valid_q;
-  logic [PAYLOAD_BITS-1:0]        outgoing_word_q [BUFFERS];
+  // write crossings of the scanned words
+  logic                           written_known_q;
+  logic [WRITTEN_BITS-1:0]        check_written_q [BUFFERS];
+  logic [WRITTEN_BITS-1:0]        last_written_q [BUFFERS];
+  logic [LEFT_BITS-1:0]           written_left_q [BUFFERS];
+
+  // output queues
+  logic [PAYLOAD_BITS-1:0]        outgoing_word_q [BUFFERS][OUTGOING_DEPTH];
+  logic [OUTGOING_BITS-1:0]       outgoing_head_q [BUFFERS];
+  logic [OUTGOING_BITS-1:0]       outgoing_tail_q [BUFFERS];
+  logic [OUTGOING_BITS:0]         outgoing_count_q [BUFFERS];
   logic                           prefer_second_q;
   logic [3:0]                     credit_q;
   logic [7:0]                     lost_count_q;
@@ -137,6 +153,13 @@
   logic                           start_done;
   logic                           abort;
   logic                           head_retired;
+  logic                           alone;
+  logic                           scanning_alone;
+  logic [LEFT_BITS-1:0]           checked_left_q;
+  logic [7:0]                     checked_crossing;
+  logic [LEFT_BITS-1:0]           checked_offset;
+  logic [7:0]                     now_offset;
+  logic                           checked_ahead;
   logic [7:0]                     finish_distance;
   logic [7:0]                     previous_age;
   logic [BUFFERS-1:0]             scanning;
@@ -146,6 +169,21 @@
   logic                           record_now;
   logic [7:0]                     record_crossing;
   logic [7:0]                     record_age;
+  logic [7:0]                     first_write;
+  logic [7:0]                     start_crossing;
+  logic [7:0]                     scan_first_write;
+  logic [7:0]                     scan_crossing;
+  logic [7:0]                     start_age;
+  logic                           start_lookup;
+  logic [6:STEP_BITS]             lookup_index;
+  logic [9:0]                     start_lead [BUFFERS];
+  logic [BUFFERS-1:0]             start_noted;
+  logic [9:0]                     scan_start [BUFFERS];
+  logic [WRITTEN_BITS-1:0]        written_step [BUFFERS];
+  logic [7:0]                     scan_span;
+  logic [BUFFERS-1:0]             late;
+  logic [BUFFERS-1:0]             outgoing_valid;
+  logic [BUFFERS-1:0]             outgoing_full;
   logic [BUFFERS-1:0]             issue;
   logic [BUFFERS-1:0]             checking;
   logic [BUFFERS-1:0]             in_previous;
@@ -233,30 +271,54 @@
 
   // release point
   // The oldest crossing still needed is the head's window start, or with no trigger waiting the window start of
-  // a trigger in this crossing. A head that reads no more words hands over to the oldest start any later trigger
-  // can have, because its own start may be more than 256 crossings old while it waits for credit. Flushed heads
-  // hold the release pointer, as their stamps belong to the old count.
+  // a trigger in this crossing. Flushed heads hold the release pointer, as their stamps belong to the old count. A
+  // head that is alone in the queue and counts the write crossings of its words lets the buffers release up to the
+  // crossing of the last word that both buffers have checked, so that a long scan at the full write rate does not
+  // fill them and hold back the next window's hits. Any other head that reads no more words holds the release
+  // pointer until it ends: its own start may be more than 256 crossings old while it waits for credit, and an older
+  // note could lie more than 512 words behind the release pointer, where the buffer would take it for one ahead.
   assign head_retired = head_expired | (state_q == FINISH);
+  assign alone = count_q == (QUEUE_BITS + 1)'(1);
+  assign scanning_alone = alone && written_known_q && ((state_q == SCAN) || (state_q == FINISH)) && !head_flushed;
+  assign checked_crossing = head_finish_q - {1'b0, checked_left_q};
+
+  // Both points are counted from the scan's start note, so that a head held long for credit cannot wrap the
+  // comparison.
+  assign checked_offset = scan_span[LEFT_BITS-1:0] - checked_left_q;
+  assign now_offset = bx_now - latency - STAMP_MARGIN - scan_crossing;
+  assign checked_ahead = {1'b0, checked_offset} > now_offset;
+
+  // The buffer that lags counts, one cycle late, which only holds the release back.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      checked_left_q <= '0;
+    end else if (start_done) begin
+      checked_left_q <= scan_span[LEFT_BITS-1:0];
+    end else begin
+      checked_left_q <= (written_left_q[0] > written_left_q[1]) ? written_left_q[0] : written_left_q[1];
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_crossing_q <= '0;
       release_enable_q <= 1'b0;
     end else begin
-      if (queue_empty) begin
+      if (queue_empty || (scanning_alone && checked_ahead)) begin
         release_crossing_q <= bx_now - latency - STAMP_MARGIN;
-      end else if (head_retired) begin
-        release_crossing_q <= bx_now - OLDEST_NEEDED;
+      end else if (scanning_alone) begin
+        release_crossing_q <= checked_crossing;
       end else begin
         release_crossing_q <= head_crossing - latency - STAMP_MARGIN;
       end
-      release_enable_q <= queue_empty | !head_flushed;
+      release_enable_q <= queue_empty | scanning_alone | (!head_flushed && !head_retired);
     end
   end
 
   assign release_crossing = release_crossing_q;
   assign release_enable = release_enable_q;
 
+
   // head window
   assign finish_distance = bx_now - head_finish_q;
 
@@ -358,12 +420,34 @@
     end
   end
 
+  // The scan starts at the last note taken before its window's first word could be written, if that note is still
+  // held and lies past the release pointer, which moves in steps of 16 crossings. The start note is looked up in
+  // the first cycle of START and held in the check pointer, and the end note from then on.
+  assign first_write = head_crossing - latency - STAMP_MARGIN;
+  assign start_crossing = {first_write[7:STEP_BITS], {STEP_BITS{1'b0}}};
+
+  // The same crossing from the head's registered window start, for the counts set when the scan starts
+  assign scan_first_write = head_start_q - STAMP_MARGIN;
+  assign scan_crossing = {scan_first_write[7:STEP_BITS], {STEP_BITS{1'b0}}};
+  assign scan_span = head_finish_q - scan_crossing;
+  assign start_age = bx_now - start_crossing;
+  assign start_lookup = (state_q == START) && (start_count_q == 2'd0);
+  assign lookup_index = start_lookup ? start_crossing[6:STEP_BITS] : record_crossing[6:STEP_BITS];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_known_q <= 1'b0;
+    end else if (start_lookup) begin
+      start_known_q <= !start_age[7] && (start_age != 8'd0);
+    end
+  end
+
   for (genvar b = 0; b < BUFFERS; b++) begin : g_recorded
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         recorded_pointer_q[b] <= '0;
       end else begin
-        recorded_pointer_q[b] <= record_q[b][record_crossing[6:STEP_BITS]];
+        recorded_pointer_q[b] <= record_q[b][lookup_index];
       end
     end
   end
@@ -396,16 +480,30 @@
     end
   end
 
+  // The record entry lies up to one step past the end moment. Each stored word carries the low bits of its write
+  // crossing, and from a start note on the write crossings of the words read only grow, so each buffer counts down
+  // the crossings left to the end moment and stops at the first word written at or after it. After a pause of 16
+  // crossings or more between two writes the count runs long, and the scan then reads on to the record entry, as
+  // it does when the end moment lies 128 crossings or more past the start note.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      written_known_q <= 1'b0;
+    end else if (start_done) begin
+      written_known_q <= |start_noted && !scan_span[7];
+    end
+  end
+
   // scan
-  // A word is classified against the last ended window first, then against the head's window, and words past the
-  // head's window and its settling time stop the scan without being consumed.
+  // A word written after the end moment stops the scan without being consumed. Other words are classified against
+  // the last ended window first, then against the head's window, and words past the head's window and its settling
+  // time stop the scan without being consumed as well.
   always_comb begin
     for (int b = 0; b < BUFFERS; b++) begin
       scanning[b] = (state_q == SCAN) && !scan_done_q[b];
       read_limit[b] = end_known_q ? end_pointer_q[b] : write_pointer[b];
       read_gap[b] = read_pointer_q[b] - read_limit[b];
       end_gap[b] = check_pointer_q[b] - end_pointer_q[b];
-      issue[b] = scanning[b] && !(hold_q[b] && outgoing_valid_q[b]) && read_gap[b][9];
+      issue[b] = scanning[b] && !(hold_q[b] && outgoing_full[b]) && read_gap[b][9];
       checking[b] = check_valid_q[b] && scanning[b] && !abort;
       stop_distance[b] = check_pointer_q[b] - stop_pointer_q[b];
       stop_lag[b] = stop_pointer_q[b] - release_pointer[b];
@@ -413,16 +511,21 @@
       in_previous[b] = previous_valid_q && (previous_offset_q[b] < window);
       in_window[b] = window_offset_q[b] < window;
       beyond[b] = !window_offset_q[b][7] && (window_offset_q[b] >= window_settle_q);
-      outgoing_free[b] = !outgoing_valid_q[b] || taken[b];
-      found[b] = checking[b] && !in_previous[b] && in_window[b];
+      written_step[b] = check_written_q[b] - last_written_q[b];
+      late[b] = checking[b] && written_known_q && (LEFT_BITS'(written_step[b]) >= written_left_q[b]);
+      outgoing_free[b] = !outgoing_full[b] || taken[b];
+      found[b] = checking[b] && !late[b] && !in_previous[b] && in_window[b];
       send[b] = found[b] && outgoing_free[b];
       rewind[b] = found[b] && !outgoing_free[b];
-      stop[b] = checking[b] && !in_previous[b] && !in_window[b] && beyond[b];
+      stop[b] = late[b] || (checking[b] && !in_previous[b] && !in_window[b] && beyond[b]);
       consume[b] = checking[b] && !rewind[b] && !stop[b];
       flush[b] = rewind[b] || stop[b] || abort || (state_q != SCAN);
       drained[b] = scanning[b] && end_known_q && !end_gap[b][9];
       read_enable[b] = issue[b];
       read_address[b] = read_pointer_q[b][8:0];
+      start_lead[b] = check_pointer_q[b] - release_pointer[b];
+      start_noted[b] = start_known_q && !start_lead[b][9];
+      scan_start[b] = start_noted[b] ? check_pointer_q[b] : release_pointer[b];
     end
   end
 
@@ -431,11 +534,15 @@
       if (!rst_n) begin
         read_pointer_q[b] <= '0;
         check_pointer_q[b] <= '0;
+        last_written_q[b] <= '0;
+        written_left_q[b] <= '0;
         scan_done_q[b] <= 1'b0;
         hold_q[b] <= 1'b0;
       end else if (start_done) begin
-        read_pointer_q[b] <= release_pointer[b];
-        check_pointer_q[b] <= release_pointer[b];
+        read_pointer_q[b] <= scan_start[b];
+        check_pointer_q[b] <= scan_start[b];
+        last_written_q[b] <= scan_crossing[WRITTEN_BITS-1:0];
+        written_left_q[b] <= scan_span[LEFT_BITS-1:0];
         scan_done_q[b] <= 1'b0;
         hold_q[b] <= 1'b0;
       end else begin
@@ -446,9 +553,13 @@
         end
         if (consume[b]) begin
           check_pointer_q[b] <= check_pointer_q[b] + 1'b1;
+          last_written_q[b] <= check_written_q[b];
+          written_left_q[b] <= written_left_q[b] - LEFT_BITS'(written_step[b]);
+        end else if ((state_q == START) && (start_count_q == 2'd1)) begin
+          check_pointer_q[b] <= recorded_pointer_q[b];
         end
         scan_done_q[b] <= scan_done_q[b] | stop[b] | drained[b];
-        hold_q[b] <= (rewind[b] & !credit_available) | (hold_q[b] & outgoing_valid_q[b]);
+        hold_q[b] <= (rewind[b] & !credit_available) | (hold_q[b] & outgoing_full[b]);
       end
     end
 
@@ -458,6 +569,7 @@
         load_valid_q[b] <= 1'b0;
         check_valid_q[b] <= 1'b0;
         check_word_q[b] <= '0;
+        check_written_q[b] <= '0;
         window_offset_q[b] <= '0;
         previous_offset_q[b] <= '0;
         lost_q[b] <= 1'b0;
@@ -466,9 +578,10 @@
         load_valid_q[b] <= fetch_valid_q[b] & !flush[b];
         check_valid_q[b] <= load_valid_q[b] & !flush[b];
         check_word_q[b] <= read_word[b][PAYLOAD_BITS-1:0];
+        check_written_q[b] <= read_word[b][26 +: WRITTEN_BITS];
         window_offset_q[b] <= read_word[b][13:6] - head_start_q;
         previous_offset_q[b] <= read_word[b][13:6] - previous_start_q;
-        lost_q[b] <= checking[b] & in_previous[b] & after_stop[b];
+        lost_q[b] <= checking[b] & !late[b] & in_previous[b] & after_stop[b];
       end
     end
 
@@ -485,15 +598,34 @@
       end
     end
 
+    // output queue
+    assign outgoing_valid[b] = outgoing_count_q[b] != '0;
+    assign outgoing_full[b] = outgoing_count_q[b] == (OUTGOING_BITS + 1)'(OUTGOING_DEPTH);
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        outgoing_valid_q[b] <= 1'b0;
-        outgoing_word_q[b] <= '0;
-      end else if (send[b]) begin
-        outgoing_valid_q[b] <= 1'b1;
-        outgoing_word_q[b] <= check_word_q[b];
-      end else if (taken[b]) begin
-        outgoing_valid_q[b] <= 1'b0;
+        outgoing_head_q[b] <= '0;
+        outgoing_tail_q[b] <= '0;
+        outgoing_count_q[b] <= '0;
+      end else begin
+        if (send[b]) begin
+          outgoing_tail_q[b] <= outgoing_tail_q[b] + 1'b1;
+        end
+        if (taken[b]) begin
+          outgoing_head_q[b] <= outgoing_head_q[b] + 1'b1;
+        end
+        outgoing_count_q[b] <= outgoing_count_q[b] + {{OUTGOING_BITS{1'b0}}, send[b]}
+                               - {{OUTGOING_BITS{1'b0}}, taken[b]};
+      end
+    end
+
+    for (genvar e = 0; e < OUTGOING_DEPTH; e++) begin : g_outgoing
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          outgoing_word_q[b][e] <= '0;
+        end else if (send[b] && (outgoing_tail_q[b] == OUTGOING_BITS'(e))) begin
+          outgoing_word_q[b][e] <= check_word_q[b];
+        end
       end
     end
   end
@@ -518,15 +650,16 @@
 
   // output choice
   assign credit_available = credit_q != 4'd0;
-  assign end_offer = (state_q == FINISH) && !(|outgoing_valid_q);
-  assign pick[0] = outgoing_valid_q[0] && (!outgoing_valid_q[1] || !prefer_second_q);
-  assign pick[1] = outgoing_valid_q[1] && (!outgoing_valid_q[0] || prefer_second_q);
+  assign end_offer = (state_q == FINISH) && !(|outgoing_valid);
+  assign pick[0] = outgoing_valid[0] && (!outgoing_valid[1] || !prefer_second_q);
+  assign pick[1] = outgoing_valid[1] && (!outgoing_valid[0] || prefer_second_q);
   assign taken = pick & {BUFFERS{credit_available}};
   assign end_sent = end_offer & credit_available;
   assign send_word = (|taken) | end_sent;
 
   assign end_payload = {truncated_q, head_flushed, head_crossing, lost_count_q, grant_total_q};
-  assign chosen_payload = end_offer ? end_payload : (pick[1] ? outgoing_word_q[1] : outgoing_word_q[0]);
+  assign chosen_payload = end_offer ? end_payload
+                          : (pick[1] ? outgoing_word_q[1][outgoing_head_q[1]] : outgoing_word_q[0][outgoing_head_q[0]]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
