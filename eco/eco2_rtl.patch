Matcher: the end moment of a trigger follows the last wait of either merge on a full buffer, one wait age for both buffers; the count of crossings left stops at zero and a moved end stops the scan by the time rule alone; the release follows a lone scan at every legal LATENCY; the overlap with the last ended window is taken when a head starts, from the ended head's own age; a latency buffer holds at most 511 words
diff -ruN a/rtl/eoc_latency_buffer.sv d/rtl/eoc_latency_buffer.sv
--- a/rtl/eoc_latency_buffer.sv	2026-12-21 19:20:46.565860575 +0000
+++ d/rtl/eoc_latency_buffer.sv	2026-12-21 19:20:46.941944640 +0000
@@ -20,6 +20,7 @@
   input  logic        write_valid,
   input  logic [31:0] write_word,
   output logic        write_ready,
+  output logic        write_full,
   output logic        stale_drop,
 
   // to and from the trigger matcher
@@ -37,6 +38,7 @@
   logic [9:0]  write_pointer_q;
   logic [9:0]  release_pointer_q;
   logic        ready_q;
+  logic        full_q;
   logic        timed_q;
   logic        after_clear_q;
   logic        emptying_q;
@@ -61,13 +63,16 @@
   assign stale = after_clear_q & ({1'b0, write_word[13:6]} > {1'b0, bx_now} + 9'd2);
   assign keep = write & !stale;
 
-  // Ready is registered and stays one word short of full, so the SRAM write address never meets a live word.
+  // Ready is registered, so it drops two words short of full and the buffer holds at most 511 words. The SRAM write
+  // address then never meets a live word, and a mark never lies 512 words past the release pointer, where the
+  // release would take it for one behind.
   assign occupancy = write_pointer_q - release_pointer_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer_q <= '0;
       ready_q <= 1'b0;
+      full_q <= 1'b0;
       timed_q <= 1'b0;
       stale_drop_q <= 1'b0;
     end else begin
@@ -75,7 +80,8 @@
         write_pointer_q <= write_pointer_q + 1'b1;
       end
       timed_q <= timed_q | bx_strobe;
-      ready_q <= timed_q && (occupancy < 10'd511);
+      ready_q <= timed_q && (occupancy < 10'd510);
+      full_q <= occupancy >= 10'd510;
       stale_drop_q <= write & stale;
     end
   end
@@ -157,6 +163,7 @@
   end
 
   assign write_ready = ready_q;
+  assign write_full = full_q;
   assign stale_drop = stale_drop_q;
   assign write_pointer = write_pointer_q;
   assign release_pointer = release_pointer_q;
diff -ruN a/rtl/eoc_partition.sv d/rtl/eoc_partition.sv
--- a/rtl/eoc_partition.sv	2026-12-21 13:22:35.563436126 +0000
+++ d/rtl/eoc_partition.sv	2026-12-21 19:20:46.942669022 +0000
@@ -84,6 +84,7 @@
   logic [1:0]          merged_valid;
   logic [1:0][31:0]    merged_word;
   logic [1:0]          buffer_ready;
+  logic [1:0]          buffer_full;
   logic [1:0]          stale_drop;
   logic [1:0][9:0]     write_pointer;
   logic [1:0][9:0]     release_pointer;
@@ -259,6 +260,7 @@
       .write_valid      (merged_valid[h]),
       .write_word       (merged_word[h]),
       .write_ready      (buffer_ready[h]),
+      .write_full       (buffer_full[h]),
       .stale_drop       (stale_drop[h]),
       .release_crossing (release_crossing),
       .release_enable   (release_enable),
@@ -283,6 +285,7 @@
     .bx_trigger       (bx_trigger_q),
     .bx_clear         (bx_clear_q),
     .grant_count      (grant_count_q),
+    .write_waiting    (merged_valid & buffer_full),
     .write_pointer    (write_pointer),
     .release_pointer  (release_pointer),
     .read_word        (read_word),
diff -ruN a/rtl/eoc_trigger_matcher.sv d/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv	2026-12-21 19:20:46.566900481 +0000
+++ d/rtl/eoc_trigger_matcher.sv	2026-12-21 20:56:04.427965564 +0000
@@ -4,7 +4,9 @@
 // written, in-window words queue for the hit port, and the scan ends at the first word stamped past the window end
 // plus the settling time, or at the first word written after that crossing. A word that finds its output queue full
 // is read again later. Once both buffers have finished, the end word follows with the lost and empty grant counts
-// since the previous one.
+// since the previous one. The crossing of the last wait of either merge on a full buffer is kept, and a wait after
+// the window's end moves the end moment of both buffers to the wait plus the settling time, so hits that waited are
+// still read.
 module eoc_trigger_matcher
   import eoc_pkg::*;
 (
@@ -26,6 +28,9 @@
   // empty and discarded grants of all columns in this cycle
   input  logic [4:0]       grant_count,
 
+  // merges waiting on a full latency buffer
+  input  logic [1:0]       write_waiting,
+
   // latency buffers
   input  logic [1:0][9:0]  write_pointer,
   input  logic [1:0][9:0]  release_pointer,
@@ -61,7 +66,7 @@
 
   // Low bits of the write crossing that the scan counts with, and the width of its count of crossings left
   localparam int WRITTEN_BITS = 4;
-  localparam int LEFT_BITS = 7;
+  localparam int LEFT_BITS = 8;
 
   // In-window words waiting for the hit port, per buffer, a power of two. At the full write rate both buffers find
   // their windows at the same time and share the port, and each word that finds its queue full is read again.
@@ -91,6 +96,7 @@
   logic [7:0]                     head_start_q;
   logic [7:0]                     head_finish_q;
   logic                           passed_q;
+  logic                           moved_q;
   logic                           too_old_q;
   logic                           head_stopped_q;
   logic                           truncated_q;
@@ -124,6 +130,12 @@
   logic                           recorded_q;
   logic                           start_known_q;
 
+  // last wait on a full buffer
+  logic                           counting_q;
+  logic [7:0]                     wait_count_q;
+  logic                           wait_valid_q;
+  logic [BUFFERS-1:0]             caught_up_q;
+
   // write crossings of the scanned words
   logic                           written_known_q;
   logic [WRITTEN_BITS-1:0]        check_written_q [BUFFERS];
@@ -158,6 +170,18 @@
   logic [LEFT_BITS-1:0]           checked_left_q;
   logic [7:0]                     checked_crossing;
   logic [LEFT_BITS-1:0]           checked_offset;
+  logic [LEFT_BITS-1:0]           scan_left [BUFFERS];
+  logic                           wait_now;
+  logic [7:0]                     wait_age;
+  logic                           moved;
+  logic                           passed;
+  logic [BUFFERS-1:0]             near_end;
+  logic [9:0]                     previous_gap;
+  logic [8:0]                     head_age_q;
+  logic                           scan_opened_q;
+  logic [8:0]                     previous_span_q;
+  logic [7:0]                     overlap_q;
+  logic [BUFFERS-1:0]             in_overlap;
   logic [7:0]                     now_offset;
   logic                           checked_ahead;
   logic [7:0]                     finish_distance;
@@ -172,7 +196,7 @@
   logic [7:0]                     first_write;
   logic [7:0]                     start_crossing;
   logic [7:0]                     scan_first_write;
-  logic [7:0]                     scan_crossing;
+  logic [7:0]                     scan_crossing_q;
   logic [7:0]                     start_age;
   logic                           start_lookup;
   logic [6:STEP_BITS]             lookup_index;
@@ -280,22 +304,36 @@
   assign head_retired = head_expired | (state_q == FINISH);
   assign alone = count_q == (QUEUE_BITS + 1)'(1);
   assign scanning_alone = alone && written_known_q && ((state_q == SCAN) || (state_q == FINISH)) && !head_flushed;
-  assign checked_crossing = head_finish_q - {1'b0, checked_left_q};
+  assign checked_crossing = head_finish_q - checked_left_q;
 
   // Both points are counted from the scan's start note, so that a head held long for credit cannot wrap the
   // comparison.
-  assign checked_offset = scan_span[LEFT_BITS-1:0] - checked_left_q;
-  assign now_offset = bx_now - latency - STAMP_MARGIN - scan_crossing;
-  assign checked_ahead = {1'b0, checked_offset} > now_offset;
+  assign checked_offset = scan_span - checked_left_q;
+  assign now_offset = bx_now - latency - STAMP_MARGIN - scan_crossing_q;
+  assign checked_ahead = checked_offset > now_offset;
+
+  // The buffer that lags counts, one cycle late, which only holds the release back. A buffer whose scan is done,
+  // or that had checked every word written by the last cycle, holds nothing back, so an idle buffer does not hold
+  // the release at the scan's start. In the first cycle of a scan the check pointer still holds the start note.
+  always_comb begin
+    for (int b = 0; b < BUFFERS; b++) begin
+      scan_left[b] = (scan_done_q[b] || caught_up_q[b]) ? '0 : written_left_q[b];
+    end
+  end
 
-  // The buffer that lags counts, one cycle late, which only holds the release back.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       checked_left_q <= '0;
-    end else if (start_done) begin
-      checked_left_q <= scan_span[LEFT_BITS-1:0];
+      caught_up_q <= '0;
     end else begin
-      checked_left_q <= (written_left_q[0] > written_left_q[1]) ? written_left_q[0] : written_left_q[1];
+      if (start_done) begin
+        checked_left_q <= scan_span;
+      end else begin
+        checked_left_q <= (scan_left[0] > scan_left[1]) ? scan_left[0] : scan_left[1];
+      end
+      for (int b = 0; b < BUFFERS; b++) begin
+        caught_up_q[b] <= !start_done && (check_pointer_q[b] == write_pointer[b]);
+      end
     end
   end
 
@@ -328,6 +366,7 @@
       head_start_q <= '0;
       head_finish_q <= '0;
       passed_q <= 1'b0;
+      moved_q <= 1'b0;
       too_old_q <= 1'b0;
       head_stopped_q <= 1'b0;
     end else begin
@@ -336,13 +375,55 @@
         head_start_q <= head_crossing - latency;
         head_finish_q <= head_crossing - latency + window_settle_q;
       end
-      passed_q <= !finish_distance[7];
+      passed_q <= passed;
+      moved_q <= moved;
       // Every comparison with bx_now stays inside 128 crossings, whatever the settings.
       too_old_q <= finish_distance[7:2] == 6'b011111;
       head_stopped_q <= head_flushed | head_expired;
     end
   end
 
+  // last wait on a full buffer
+  // Waits count from the first crossing after a reset or clear, so a merge held while the buffer is not yet ready
+  // leaves no crossing of the old count. The wait's age counts the crossings since it, and in a strobe cycle
+  // bx_now has moved and the count not yet. A wait expires at an age of 240, older than any live window start.
+  assign wait_now = counting_q && (|write_waiting);
+  assign wait_age = wait_count_q + {7'd0, bx_strobe};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      counting_q <= 1'b0;
+      wait_count_q <= '0;
+      wait_valid_q <= 1'b0;
+    end else if (clear) begin
+      counting_q <= 1'b0;
+      wait_valid_q <= 1'b0;
+    end else begin
+      if (bx_strobe) begin
+        counting_q <= 1'b1;
+      end
+      if (wait_now) begin
+        wait_count_q <= '0;
+        wait_valid_q <= 1'b1;
+      end else begin
+        if (bx_strobe && (wait_count_q[7:4] != 4'hF)) begin
+          wait_count_q <= wait_count_q + 8'd1;
+        end
+        if (wait_age[7:4] == 4'hF) begin
+          wait_valid_q <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // A wait past the window's last crossing moves the end moment to the wait plus the settling time. The head's
+  // age and the wait's trail bx_now by the same strobe, so the wait lies past the window when the head is at least
+  // WINDOW crossings older than the wait, and nothing here reads bx_now. The head's age holds from the cycle the
+  // scan starts, so that cycle takes the moved end and the passed moment as they stand, and the registered ones
+  // from the next cycle on.
+  assign moved = wait_valid_q && (({2'b0, wait_count_q} + {2'b0, window}) <= {1'b0, head_age_q});
+  assign passed = moved ? (wait_age > settle) : !finish_distance[7];
+
   // head control
   assign start_done = (state_q == START) && (start_count_q == START_CYCLES);
   assign abort = head_stopped_q | too_old_q;
@@ -427,9 +508,22 @@
   assign start_crossing = {first_write[7:STEP_BITS], {STEP_BITS{1'b0}}};
 
   // The same crossing from the head's registered window start, for the counts set when the scan starts
+  // Without a held note the scan starts at the release pointer, which sits on the buffers' own note of the first
+  // crossing in that group of 16, so the count starts from there.
   assign scan_first_write = head_start_q - STAMP_MARGIN;
-  assign scan_crossing = {scan_first_write[7:STEP_BITS], {STEP_BITS{1'b0}}};
-  assign scan_span = head_finish_q - scan_crossing;
+
+  // The crossing is registered, which keeps the window start's arithmetic off the release path. START's second
+  // cycle holds the head's window start and the start note, so it is right from the scan's start on.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_crossing_q <= '0;
+    end else begin
+      scan_crossing_q <= start_known_q ? {scan_first_write[7:STEP_BITS], {STEP_BITS{1'b0}}}
+                                       : {scan_first_write[7:4], 4'd0};
+    end
+  end
+
+  assign scan_span = head_finish_q - scan_crossing_q;
   assign start_age = bx_now - start_crossing;
   assign start_lookup = (state_q == START) && (start_count_q == 2'd0);
   assign lookup_index = start_lookup ? start_crossing[6:STEP_BITS] : record_crossing[6:STEP_BITS];
@@ -458,13 +552,14 @@
   // written. Otherwise the pointers are taken live in the first cycle after the moment. Words written later are
   // stamped later or are late, so they belong to later triggers, and a merge that writes every cycle cannot hold
   // the scan open.
+  // A later wait moves the end moment past bx_now again, and the end pointer then follows the write pointer.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       end_known_q <= 1'b0;
     end else if (start_done) begin
-      end_known_q <= passed_q;
+      end_known_q <= passed;
     end else if (state_q == SCAN) begin
-      end_known_q <= end_known_q | passed_q;
+      end_known_q <= passed_q;
     end
   end
 
@@ -472,7 +567,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         end_pointer_q[b] <= '0;
-      end else if (start_done && recorded_q) begin
+      end else if (start_done && recorded_q && !moved) begin
         end_pointer_q[b] <= recorded_pointer_q[b];
       end else if (start_done || !end_known_q) begin
         end_pointer_q[b] <= write_pointer[b];
@@ -489,7 +584,7 @@
     if (!rst_n) begin
       written_known_q <= 1'b0;
     end else if (start_done) begin
-      written_known_q <= |start_noted && !scan_span[7];
+      written_known_q <= |start_noted || !start_known_q;
     end
   end
 
@@ -509,12 +604,19 @@
       stop_lag[b] = stop_pointer_q[b] - release_pointer[b];
       after_stop[b] = !stop_distance[b][9];
       in_previous[b] = previous_valid_q && (previous_offset_q[b] < window);
+      in_overlap[b] = window_offset_q[b] < overlap_q;
       in_window[b] = window_offset_q[b] < window;
-      beyond[b] = !window_offset_q[b][7] && (window_offset_q[b] >= window_settle_q);
+      // The count runs to the window's end plus the settling time. Once the end has moved, no word is late by the
+      // count, and the time rule ends the scan. A word stamped past the end is written at most 2 crossings before
+      // the end moment, and only such a word stops the scan by its stamp: a word that waited long behind a full
+      // buffer can carry a stamp that wraps past the window.
       written_step[b] = check_written_q[b] - last_written_q[b];
-      late[b] = checking[b] && written_known_q && (LEFT_BITS'(written_step[b]) >= written_left_q[b]);
+      late[b] = checking[b] && written_known_q && !moved_q && (LEFT_BITS'(written_step[b]) >= written_left_q[b]);
+      near_end[b] = written_known_q ? (LEFT_BITS'(written_step[b]) + LEFT_BITS'(STAMP_MARGIN) >= written_left_q[b])
+                                    : !wait_valid_q;
+      beyond[b] = !window_offset_q[b][7] && (window_offset_q[b] >= window_settle_q) && !moved_q && near_end[b];
       outgoing_free[b] = !outgoing_full[b] || taken[b];
-      found[b] = checking[b] && !late[b] && !in_previous[b] && in_window[b];
+      found[b] = checking[b] && !late[b] && !in_overlap[b] && in_window[b];
       send[b] = found[b] && outgoing_free[b];
       rewind[b] = found[b] && !outgoing_free[b];
       stop[b] = late[b] || (checking[b] && !in_previous[b] && !in_window[b] && beyond[b]);
@@ -541,8 +643,8 @@
       end else if (start_done) begin
         read_pointer_q[b] <= scan_start[b];
         check_pointer_q[b] <= scan_start[b];
-        last_written_q[b] <= scan_crossing[WRITTEN_BITS-1:0];
-        written_left_q[b] <= scan_span[LEFT_BITS-1:0];
+        last_written_q[b] <= scan_crossing_q[WRITTEN_BITS-1:0];
+        written_left_q[b] <= scan_span;
         scan_done_q[b] <= 1'b0;
         hold_q[b] <= 1'b0;
       end else begin
@@ -554,7 +656,8 @@
         if (consume[b]) begin
           check_pointer_q[b] <= check_pointer_q[b] + 1'b1;
           last_written_q[b] <= check_written_q[b];
-          written_left_q[b] <= written_left_q[b] - LEFT_BITS'(written_step[b]);
+          written_left_q[b] <= (LEFT_BITS'(written_step[b]) >= written_left_q[b]) ? '0
+                               : written_left_q[b] - LEFT_BITS'(written_step[b]);
         end else if ((state_q == START) && (start_count_q == 2'd1)) begin
           check_pointer_q[b] <= recorded_pointer_q[b];
         end
@@ -581,7 +684,7 @@
         check_written_q[b] <= read_word[b][26 +: WRITTEN_BITS];
         window_offset_q[b] <= read_word[b][13:6] - head_start_q;
         previous_offset_q[b] <= read_word[b][13:6] - previous_start_q;
-        lost_q[b] <= checking[b] & !late[b] & in_previous[b] & after_stop[b];
+        lost_q[b] <= checking[b] & !late[b] & (in_previous[b] | in_overlap[b]) & after_stop[b];
       end
     end
 
@@ -648,6 +751,53 @@
     end
   end
 
+  // The overlap with the last ended window is taken when the head starts, as an offset from the head's own
+  // window start, and it does not age while the head is open. The span from the last ended window's start is
+  // the ended head's age, and like it saturates at 511. In a strobe cycle bx_now has moved and the span not yet.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_span_q <= 9'h1FF;
+    end else if (clear) begin
+      previous_span_q <= 9'h1FF;
+    end else if (pop && !head_flushed) begin
+      previous_span_q <= (head_age_q == 9'h1FF) ? 9'h1FF : head_age_q + {8'd0, bx_strobe};
+    end else if (bx_strobe && (previous_span_q != 9'h1FF)) begin
+      previous_span_q <= previous_span_q + 9'd1;
+    end
+  end
+
+  // The head's age is taken in the second cycle of START, once head_start_q holds the head's window start, and
+  // then counts crossings up to 511, so that a head held long at its end word still leaves an exact span. Like
+  // the span it trails bx_now by a strobe cycle, so from the next cycle on the span less the age is the gap from
+  // the last ended window's start to the head's, whether or not a strobe came between.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_age_q <= '0;
+      scan_opened_q <= 1'b0;
+    end else begin
+      if ((state_q == START) && (start_count_q == 2'd1)) begin
+        head_age_q <= {1'b0, bx_now - head_start_q};
+      end else if (bx_strobe && (head_age_q != 9'h1FF)) begin
+        head_age_q <= head_age_q + 9'd1;
+      end
+      scan_opened_q <= start_done;
+    end
+  end
+
+  assign previous_gap = {1'b0, previous_span_q} - {1'b0, head_age_q};
+
+  // The gap is taken when the scan starts and the overlap from it in the scan's first cycle, three cycles before
+  // the first word is checked, which splits a long path. A gap of 255 or more cannot overlap.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overlap_q <= '0;
+    end else if (start_done) begin
+      overlap_q <= ((previous_span_q != 9'h1FF) && !previous_gap[9] && !previous_gap[8]) ? previous_gap[7:0] : 8'hFF;
+    end else if (scan_opened_q) begin
+      overlap_q <= (overlap_q < window) ? window - overlap_q : '0;
+    end
+  end
+
   // output choice
   assign credit_available = credit_q != 4'd0;
   assign end_offer = (state_q == FINISH) && !(|outgoing_valid);
