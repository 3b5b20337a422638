diff -ruN a/rtl/eoc_latency_buffer.sv b/rtl/eoc_latency_buffer.sv
--- a/rtl/eoc_latency_buffer.sv
+++ b/rtl/eoc_latency_buffer.sv
@@ -65,6 +65,7 @@
   logic [9:0]  lookup_distance;
   logic [9:0]  lookup_floor_lead;
   logic [9:0]  lookup_lead;
+  logic [9:0]  floor_lead;
   logic        lookup_ahead;
   logic        clear;
   logic        mark;
@@ -143,12 +144,15 @@
   // while that mark is near, which a raise of LATENCY needs. The lookup read in the emptying cycle holds a mark of
   // the old count and is dropped.
   // The restore stops at the floor, the furthest word that the matcher's scans have reached, because earlier
-  // triggers may have sent the words before it. A head whose mark lies behind the floor is reported short. The
-  // floor lies at most 508 words behind the write pointer, so its difference from a near mark tells which one is
-  // ahead.
+  // triggers may have sent the words before it, and never moves the release pointer forward: where the floor lies
+  // ahead of the release pointer, the pointer stays, since later triggers may still need those words. A head whose
+  // mark lies behind the floor is reported short, and the matcher starts its scan at the floor. The floor lies at
+  // most 508 words behind the write pointer, so its difference from a near mark, or from the release pointer,
+  // tells which one is ahead.
   assign lookup_distance = write_pointer_q - mark_q[release_crossing[7:4]];
   assign lookup_floor_lead = mark_q[release_crossing[7:4]] - release_floor;
   assign lookup_lead = lookup_q - release_pointer_q;
+  assign floor_lead = release_floor - release_pointer_q;
   assign lookup_ahead = lookup_near_q && !lookup_lead[9];
   assign release_short = lookup_enable_q && lookup_restore_q && lookup_lead[9] && (!lookup_near_q || lookup_below_q);
 
@@ -170,7 +174,7 @@
         release_pointer_q <= write_pointer_q;
       end else if (lookup_enable_q && lookup_ahead) begin
         release_pointer_q <= lookup_q;
-      end else if (lookup_enable_q && lookup_restore_q && lookup_near_q) begin
+      end else if (lookup_enable_q && lookup_restore_q && lookup_near_q && !(lookup_below_q && !floor_lead[9])) begin
         release_pointer_q <= lookup_below_q ? release_floor : lookup_q;
       end
     end
diff -ruN a/rtl/eoc_trigger_matcher.sv b/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv
+++ b/rtl/eoc_trigger_matcher.sv
@@ -216,6 +216,8 @@
   logic                           start_lookup;
   logic [6:STEP_BITS]             lookup_index;
   logic [9:0]                     start_lead [BUFFERS];
+  logic [9:0]                     start_floor_lead [BUFFERS];
+  logic [9:0]                     start_base [BUFFERS];
   logic [BUFFERS-1:0]             start_noted;
   logic [9:0]                     scan_start [BUFFERS];
   logic [WRITTEN_BITS-1:0]        written_step [BUFFERS];
@@ -532,7 +534,9 @@
 
   // The scan starts at the last note taken before its window's first word could be written, if that note is still
   // held and lies past the release pointer, which moves in steps of 16 crossings. The start note is looked up in
-  // the first cycle of START and held in the check pointer, and the end note from then on.
+  // the first cycle of START and held in the check pointer, and the end note from then on. For a head that the
+  // buffer reports short, the floor takes the release pointer's place where it lies ahead of it, since the
+  // restore leaves the release pointer behind the floor.
   assign first_write = head_crossing - latency - STAMP_MARGIN;
   assign start_crossing = {first_write[7:STEP_BITS], {STEP_BITS{1'b0}}};
 
@@ -660,9 +664,11 @@
       drained[b] = scanning[b] && end_known_q && !end_gap[b][9];
       read_enable[b] = issue[b];
       read_address[b] = read_pointer_q[b][8:0];
-      start_lead[b] = check_pointer_q[b] - release_pointer[b];
+      start_floor_lead[b] = floor_pointer_q[b] - release_pointer[b];
+      start_base[b] = (release_short[b] && !start_floor_lead[b][9]) ? floor_pointer_q[b] : release_pointer[b];
+      start_lead[b] = check_pointer_q[b] - start_base[b];
       start_noted[b] = start_known_q && !start_lead[b][9];
-      scan_start[b] = start_noted[b] ? check_pointer_q[b] : release_pointer[b];
+      scan_start[b] = start_noted[b] ? check_pointer_q[b] : start_base[b];
     end
   end
 
