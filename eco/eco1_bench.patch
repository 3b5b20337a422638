diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,8 +76,8 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=fifo_depth +seed=2",
-      "+test=reorder +seed=3",
+      "+test=fifo_reorder +seed=2",
+      "+test=saturated +seed=3",
       "+test=handover +seed=4",
       "+test=reset_bx +seed=5",
       "+test=reset_ro +seed=6",
diff -ruN a/designs/eoc_partition.json b/designs/eoc_partition.json
--- a/designs/eoc_partition.json
+++ b/designs/eoc_partition.json
@@ -61,8 +61,8 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=fifo_depth +seed=2",
-      "+test=reorder +seed=3",
+      "+test=fifo_reorder +seed=2",
+      "+test=saturated +seed=3",
       "+test=handover +seed=4",
       "+test=reset_bx +seed=5",
       "+test=reset_ro +seed=6",
diff -ruN a/tb/eoc_matrix_model.sv b/tb/eoc_matrix_model.sv
--- a/tb/eoc_matrix_model.sv
+++ b/tb/eoc_matrix_model.sv
@@ -18,11 +18,15 @@
   localparam int HOLD = 2;
   localparam int REQUEST = 3;
   localparam int GRANTED = 4;
+  localparam int LINGER = 5;
 
   // A masked column stops its clock once its staging buffer has drained,
   // which takes well under this many cycles after its last acknowledge.
   localparam int STOP_SLACK = 32;
 
+  // An unmask reaches the arbiter within this many cycles of the packet.
+  localparam int UNMASK_SLACK = 16;
+
   // Loop bounds are variables, so that the region loops stay loops when
   // the simulator compiles them.
   int column_count = 16;
@@ -37,9 +41,15 @@
   bit tied [256];
   bit exempt [256];
   bit unseen [256];
+  bit recorded [256];
+  bit withdrawn [256];
+  longint kept_rise [256];
   int previous_high [16];
   int column_highs [16];
+  bit column_holding [16];
   longint unmask_seen [16];
+  longint unmask_sample [16];
+  longint running_until [16];
   longint quiet_from [16];
   longint sample_index;
   int seen_ro_epoch;
@@ -61,11 +71,17 @@
       tied[r] = 0;
       exempt[r] = 0;
       unseen[r] = 0;
+      recorded[r] = 0;
+      withdrawn[r] = 0;
+      kept_rise[r] = -1;
     end
     for (int d = 0; d < column_count; d++) begin
       previous_high[d] = -1;
       column_highs[d] = 0;
+      column_holding[d] = 0;
       unmask_seen[d] = -1;
+      unmask_sample[d] = -1000;
+      running_until[d] = 0;
       quiet_from[d] = 0;
     end
     sample_index = 0;
@@ -87,6 +103,7 @@
       sample_acknowledges();
       handle_unmask();
       track_stopped_columns();
+      withdraw_requests();
       make_hits();
     end else begin
       request_drive <= '0;
@@ -106,11 +123,14 @@
       int unsigned noise;
       noise = random32();
       word = {1'b0, noise[17:0]};
+      column_holding[d] = 0;
       for (int r = 0; r < region_count; r++) begin
         int i;
         i = 16 * d + r;
-        if (state[i] == REQUEST || state[i] == GRANTED)
+        if (state[i] == REQUEST || state[i] == GRANTED || state[i] == LINGER)
           requests[i] = 1'b1;
+        if (state[i] == GRANTED || state[i] == LINGER)
+          column_holding[d] = 1;
         if (state[i] == GRANTED) begin
           int id;
           id = hit_id[i];
@@ -182,9 +202,21 @@
               if (high_samples[i] < 3)
                 note_lost(hit_id[i]);
               state[i] = COOL;
+              if (linger[partition][d] > 0) begin
+                state[i] = LINGER;
+                hold_count[i] = linger[partition][d];
+              end
               hit_id[i] = -1;
             end
           end
+          LINGER: begin
+            if (ack && !cut)
+              fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledged again before its request fell",
+                                          partition, d, r));
+            hold_count[i]--;
+            if (hold_count[i] <= 0)
+              state[i] = COOL;
+          end
           REQUEST: begin
             if (ack) begin
               granted(i, d, r);
@@ -193,7 +225,10 @@
             end
           end
           default: begin
-            if (ack && !cut)
+            if (ack && !cut && withdrawn[i])
+              fail("masking", $sformatf("partition %0d column %0d region %0d acknowledged after its request fell while masked",
+                                        partition, d, r));
+            else if (ack && !cut)
               fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledged without a request",
                                           partition, d, r));
           end
@@ -236,26 +271,55 @@
       if (in_order)
         pass("fcfs");
     end
-    // Requests raised after a masked column stopped its clock are first seen
-    // together when it restarts, so their discards go in region order.
-    if (exempt[i] && unseen[i]) begin
+    // A column that was masked sends no hit before its discarded grants.
+    if (!exempt[i]) begin
+      for (int q = 0; q < region_count; q++) begin
+        int k;
+        k = 16 * d + q;
+        if (state[k] == REQUEST && exempt[k] && !tied[k])
+          fail("masking", $sformatf("partition %0d column %0d granted region %0d for a hit while region %0d still waits for its discarded grant",
+                                    partition, d, r, q));
+      end
+    end
+
+    // Discarded grants go first to the regions recorded before the clock
+    // stopped, in arrival order, and then to those raised while it was
+    // stopped, in region order. A request raised while the clock may or may
+    // not have been running is left out of the order.
+    if (exempt[i] && (recorded[i] || unseen[i])) begin
       bit in_order;
       in_order = 1;
-      for (int q = 0; q < r; q++) begin
+      for (int q = 0; q < region_count; q++) begin
         int k;
+        bit first;
         k = 16 * d + q;
-        if (state[k] == REQUEST && exempt[k] && unseen[k]) begin
+        if (q == r || state[k] != REQUEST || !exempt[k])
+          continue;
+        if (recorded[k])
+          first = !recorded[i] || raise_index[k] < raise_index[i]
+                  || (raise_index[k] == raise_index[i] && q < r);
+        else
+          first = unseen[k] && unseen[i] && q < r;
+        if (first) begin
+          string this_rise;
+          string other_rise;
+          this_rise = recorded[i] ? "recorded" : "raised while stopped";
+          other_rise = recorded[k] ? "recorded" : "raised while stopped";
           in_order = 0;
-          fail("masking", $sformatf("partition %0d column %0d discarded region %0d before region %0d, though both asked while its clock was stopped",
-                                    partition, d, r, q));
+          fail("masking", $sformatf("partition %0d column %0d discarded region %0d (%s at sample %0d) before region %0d (%s at sample %0d)",
+                                    partition, d, r, this_rise, raise_index[i], q, other_rise, raise_index[k]));
         end
       end
       if (in_order)
         pass("masking");
     end
+    if (exempt[i])
+      discarded_grants.push_back(256 * partition + i);
     tied[i] = 0;
     exempt[i] = 0;
     unseen[i] = 0;
+    recorded[i] = 0;
+    withdrawn[i] = 0;
   endtask
 
   task automatic captured(int i, int d);
@@ -273,24 +337,58 @@
     for (int d = 0; d < column_count; d++) begin
       if (unmask_cycle[partition][d] >= 0 && unmask_cycle[partition][d] != unmask_seen[d]) begin
         unmask_seen[d] = unmask_cycle[partition][d];
+        unmask_sample[d] = sample_index;
         for (int r = 0; r < region_count; r++) begin
           int i;
           i = 16 * d + r;
           if (state[i] == REQUEST) begin
             note_discard(hit_id[i]);
             exempt[i] = 1;
+            recorded[i] = raise_index[i] <= running_until[d];
             unseen[i] = raise_index[i] > quiet_from[d];
           end
+          kept_rise[i] = -1;
         end
       end
     end
   endtask
 
-  // the earliest sample from which a masked column's clock has stopped
+  // The column clock surely runs while an acknowledged region's request is
+  // high, and while the arbiter has the column unmasked. It has surely
+  // stopped from quiet_from on.
   task automatic track_stopped_columns();
-    for (int d = 0; d < column_count; d++)
-      if (!column_masked_strict(partition, d, cycle) || column_highs[d] != 0)
+    for (int d = 0; d < column_count; d++) begin
+      if (column_holding[d]
+          || (!column_masked(partition, d) && sample_index > unmask_sample[d] + UNMASK_SLACK))
+        running_until[d] = sample_index;
+      if (!column_masked_strict(partition, d, cycle) || column_highs[d] != 0 || column_holding[d])
         quiet_from[d] = sample_index + STOP_SLACK;
+    end
+  endtask
+
+  // Waiting requests that the stimulus lowers before their grant. A
+  // recorded request that falls while its column's clock has surely stopped
+  // stays recorded in the arbiter, which never sees it low.
+  task automatic withdraw_requests();
+    for (int k = 0; k < withdrawals.size(); k++) begin
+      int i;
+      if (withdrawals[k] / 256 != partition)
+        continue;
+      i = withdrawals[k] % 256;
+      if (state[i] == REQUEST) begin
+        if (sample_index >= quiet_from[i / 16] && raise_index[i] <= running_until[i / 16])
+          kept_rise[i] = raise_index[i];
+        note_lost(hit_id[i]);
+        hit_id[i] = -1;
+        state[i] = COOL;
+        withdrawn[i] = 1;
+      end else begin
+        fail("scenario", $sformatf("partition %0d column %0d region %0d has no waiting request to lower",
+                                   partition, i / 16, i % 16));
+      end
+      withdrawals.delete(k);
+      k--;
+    end
   endtask
 
   task automatic start_hit(int i, int pixel, int charge, int delay, bit empty, bit must);
@@ -305,12 +403,20 @@
       state[i] = HOLD;
       hold_count[i] = delay;
     end else begin
-      state[i] = REQUEST;
-      raise_index[i] = sample_index + 1;
+      raise_request(i);
     end
     tied[i] = 0;
     exempt[i] = 0;
     unseen[i] = 0;
+    recorded[i] = 0;
+    withdrawn[i] = 0;
+  endtask
+
+  // A request that rises again before the restart takes its kept place.
+  task automatic raise_request(int i);
+    state[i] = REQUEST;
+    raise_index[i] = (kept_rise[i] >= 0) ? kept_rise[i] : sample_index + 1;
+    kept_rise[i] = -1;
   endtask
 
   task automatic make_hits();
@@ -318,10 +424,8 @@
     for (int i = 0; i < cell_count; i++)
       if (state[i] == HOLD) begin
         hold_count[i]--;
-        if (hold_count[i] <= 0) begin
-          state[i] = REQUEST;
-          raise_index[i] = sample_index + 1;
-        end
+        if (hold_count[i] <= 0)
+          raise_request(i);
       end
 
     // directed hits, each waiting for its region to be free
diff -ruN a/tb/eoc_stimulus.sv b/tb/eoc_stimulus.sv
--- a/tb/eoc_stimulus.sv
+++ b/tb/eoc_stimulus.sv
@@ -31,6 +31,15 @@
   bit freeze [4][16];
   bit matrix_active = 0;
 
+  // Samples for which a region keeps its request high after its acknowledge
+  // falls, in every grant of the column.
+  int linger [4][16];
+
+  // Regions whose waiting request falls, and discarded grants in the order
+  // they came, each as 256 * partition + 16 * column + region.
+  int withdrawals[$];
+  int discarded_grants[$];
+
   typedef struct {
     int partition;
     int column;
@@ -60,6 +69,7 @@
         noise_rate[p][d] = 0;
         saturate[p][d] = 0;
         freeze[p][d] = 0;
+        linger[p][d] = 0;
         captures_column[p][d] = 0;
       end
     end
@@ -98,6 +108,10 @@
     directed.push_back(entry);
   endfunction
 
+  function automatic void withdraw(int p, int d, int r);
+    withdrawals.push_back(256 * p + 16 * d + r);
+  endfunction
+
   function automatic int directed_waiting(int p);
     int count;
     count = 0;
diff -ruN a/tb/eoc_tb.sv b/tb/eoc_tb.sv
--- a/tb/eoc_tb.sv
+++ b/tb/eoc_tb.sv
@@ -638,8 +638,8 @@
     $display("run %s, clk_ro period %0.3f ns", test_name, period_ro);
     case (test_name)
       "workload": run_workload();
-      "fifo_depth": run_fifo_depth();
-      "reorder": run_reorder();
+      "fifo_reorder": run_fifo_reorder();
+      "saturated": run_saturated();
       "handover": run_handover();
       "reset_bx": run_reset_bx();
       "reset_ro": run_reset_ro();
@@ -675,9 +675,8 @@
     configure(20, 8, 56, 107);
     background(8);
 
-    // A trigger over a saturated merge reads about (WINDOW + SETTLE) * 2.95
-    // words per buffer, which can reach the age limit.
-    truncation_allowed = 1;
+    // The trigger below is the first of the run, so it finds no other open
+    // trigger and must end untruncated with all its hits, saturated or not.
     for (int d = 0; d < 16; d++) begin
       saturate[0][d] = 1;
       saturate[1][d] = (d % 8) < 4;
@@ -714,7 +713,6 @@
     end
     stop_all();
     background(8);
-    truncation_allowed = 0;
     wait_crossings(120);
 
     write_register(5, 40);
@@ -734,6 +732,7 @@
       end
     join
     finish_run();
+    check_spaced_triggers(0, "workload");
 
     column_sum = 0;
     column_min = 1000000;
@@ -757,11 +756,180 @@
     $display("FIGURE link_words_per_1000_cycles %0d", $rtoi(workload_link_figure + 0.5));
   endtask
 
+  // Every double column of one partition saturated at the reset settings,
+  // one partition after another, and one trigger at a time. The matcher
+  // notes write pointers at coarse crossing steps, so the triggers fall on
+  // several phases of the count modulo 16. At phases 5 and 13 a scan starts
+  // 7 crossings before its window's first write and the next note lies 7
+  // crossings past its end moment, so a scan that read on to that note
+  // would outlast the age limit. Each partition's first trigger has phase
+  // 13 and finds the buffers written at the full rate through its scan.
+  localparam int FIRST_PHASE = 13;
+  int saturated_phases [7] = '{8, 3, 7, 11, 15, 0, 5};
+
+  // Above AGE_LIMIT, so that each trigger finds no other open trigger. With
+  // the rounding to a phase, the gaps are 100 to 113 crossings.
+  localparam int SATURATED_SPACING = 100;
+
+  // Gaps from a saturated trigger to the next that put the next window's
+  // end moment about where the scan before it ends. The buffers must keep
+  // releasing behind that scan: held at its window start, they fill about
+  // 60 crossings in and stop the merges, and the next window's timely hits
+  // are then written after its end moment and missed.
+  int following_gaps [2] = '{115, 125};
+
+  // A newly saturated partition's first window starts 50 crossings after
+  // its load, when its buffers have long written one word per cycle.
+  localparam int LOAD_LEAD = 150;
+
+  // Hits in every double column that is not saturated, about 0.35 words per
+  // crossing and merge. Each latency buffer writes well over its 512 words
+  // in the run and goes on writing for hundreds of crossings after its
+  // partition's first saturated trigger, so it must keep releasing the words
+  // that no trigger can select.
+  localparam int BACKGROUND_RATE = 60;
+
+  task automatic run_saturated();
+    int first;
+    int next;
+    int loaded[$];
+    startup();
+    first = triggers.size();
+    background(BACKGROUND_RATE);
+
+    // Partition 0 first. Its first window starts about 100 crossings after
+    // the load. The next two triggers follow at the gaps above, and the
+    // last comes exactly AGE_LIMIT after the one before.
+    saturate_only(0);
+    next = crossing;
+    phased_trigger(next, 200, FIRST_PHASE);
+    loaded = '{0};
+    foreach (following_gaps[k]) begin
+      next += following_gaps[k];
+      wait_crossing(next);
+      send_trigger();
+      loaded.push_back(0);
+    end
+    next += age_limit;
+    wait_crossing(next);
+    send_trigger();
+    loaded.push_back(0);
+
+    // The other partitions in turn, and partition 0 again for the other
+    // phases. Each load starts with the previous partition's last trigger,
+    // whose scan reads only words written before.
+    for (int p = 1; p < 4; p++) begin
+      saturate_only(p);
+      phased_trigger(next, LOAD_LEAD, FIRST_PHASE);
+      loaded.push_back(p);
+    end
+    saturate_only(0);
+    foreach (saturated_phases[k]) begin
+      phased_trigger(next, (k == 0) ? LOAD_LEAD : SATURATED_SPACING, saturated_phases[k]);
+      loaded.push_back(0);
+    end
+    finish_run();
+
+    // a window at the full write rate holds about 2 * 8 * 2.95 hits
+    foreach (loaded[k]) begin
+      int sent;
+      int total;
+      window_hits(first + k, loaded[k], sent, total);
+      expect_true("scenario", total >= 40,
+                  $sformatf("trigger at crossing %0d found %0d timely hits of partition %0d in its window, expected about 47 at the full write rate",
+                            triggers[first + k].abs_crossing & 255, total, loaded[k]));
+    end
+    check_spaced_triggers(first, "saturated");
+  endtask
+
+  function automatic void saturate_only(int p);
+    for (int q = 0; q < 4; q++)
+      for (int d = 0; d < 16; d++)
+        saturate[q][d] = (q == p);
+  endfunction
+
+  // a trigger at least spacing crossings after next, at the given phase
+  task automatic phased_trigger(inout int next, input int spacing, input int phase);
+    next += spacing;
+    while ((next & 15) != phase)
+      next++;
+    wait_crossing(next);
+    send_trigger();
+  endtask
+
+  // In-window hits of partition p that trigger index must send (delivered in
+  // time and owned by no older trigger), and how many its frame carried.
+  function automatic void window_hits(int index, int p, output int sent, output int total);
+    int serial;
+    serial = -1;
+    foreach (checked_frames[k])
+      if (checked_frames[k].index == index)
+        serial = checked_frames[k].serial;
+    sent = 0;
+    total = 0;
+    for (int s = window_start(index); s <= window_end(index); s++) begin
+      longint key;
+      int ids[$];
+      key = stamp_key(triggers[index].epoch, s);
+      if (!hits_by_stamp.exists(key))
+        continue;
+      ids = hits_by_stamp[key];
+      foreach (ids[j]) begin
+        if (hits[ids[j]].partition != p || !must_send(index, ids[j]))
+          continue;
+        total++;
+        if (hits[ids[j]].state == HIT_SENT && hits[ids[j]].frame == serial)
+          sent++;
+      end
+    end
+  endfunction
+
+  // A trigger accepted AGE_LIMIT or more crossings after the previous
+  // accepted trigger finds no open trigger in any partition, so at any hit
+  // rate it must end untruncated and send every in-window hit. Closer
+  // triggers are left to the frame checks.
+  task automatic check_spaced_triggers(int first, string label);
+    int previous;
+    previous = -1;
+    for (int i = 0; i < triggers.size(); i++) begin
+      bit spaced;
+      if (triggers[i].state != TRIGGER_FRAMED && triggers[i].state != TRIGGER_UNSEEN)
+        continue;
+      spaced = previous < 0
+               || (triggers[previous].ro_epoch == triggers[i].ro_epoch
+                   && triggers[previous].epoch == triggers[i].epoch
+                   && triggers[i].abs_crossing - triggers[previous].abs_crossing >= triggers[i].age_limit);
+      if (i >= first && spaced && triggers[i].state == TRIGGER_FRAMED && !triggers[i].free) begin
+        for (int p = 0; p < 4; p++) begin
+          int sent;
+          int total;
+          string text;
+          window_hits(i, p, sent, total);
+          text = $sformatf("%s partition %0d, trigger at crossing %0d (%0d modulo 16): %0d of %0d in-window hits sent, truncated %0d",
+                           label, p, triggers[i].abs_crossing & 255, triggers[i].abs_crossing & 15, sent, total,
+                           triggers[i].truncated_ends[p]);
+          if (total > 0 || triggers[i].truncated_ends[p])
+            $display("%s", text);
+          expect_true("spaced_trigger", sent == total && !triggers[i].truncated_ends[p], text);
+        end
+      end
+      previous = i;
+    end
+  endtask
+
+  // Both scenarios in one run, each ended as a run of its own would be.
+  task automatic run_fifo_reorder();
+    startup();
+    fifo_depth();
+    finish_run();
+    reorder();
+    finish_run();
+  endtask
+
   // More in-window hits per partition than a frame-builder FIFO holds,
   // and a second window overlapping the first.
-  task automatic run_fifo_depth();
+  task automatic fifo_depth();
     int base;
-    startup();
     background(4);
     wait_crossings(5);
     base = crossing;
@@ -779,13 +947,13 @@
     wait_crossings(2);
     send_trigger();
     wait_crossings(20);
-    finish_run();
   endtask
 
   // Three regions of column 0 hit at stamp 40, column 1 at 41, window
   // [40, 40]: the stamp order in the buffer is 40, 40, 41, 40.
-  task automatic run_reorder();
-    startup();
+  task automatic reorder();
+    int first_hit;
+    first_hit = hits.size();
     write_register(5, 1);
     send_clear();
     wait_crossing(41);
@@ -811,7 +979,7 @@
       string order;
       int ids[$];
       order = "";
-      foreach (hits[i])
+      for (int i = first_hit; i < hits.size(); i++)
         if (hits[i].partition == p && hits[i].state != HIT_WAITING)
           ids.push_back(i);
       ids.sort() with (hits[item].capture_cycle);
@@ -819,7 +987,6 @@
         order = {order, $sformatf(" %0d", hits[ids[k]].stamp)};
       $display("partition %0d stamps in capture order:%s", p, order);
     end
-    finish_run();
   endtask
 
   // Back-to-back handovers: all 16 regions of a column hit at once, every
@@ -1196,6 +1363,7 @@
       begin
         mask_patterns();
         mask_during_grants();
+        mask_recorded_order();
         planning_done = 1;
       end
     join
@@ -1297,6 +1465,153 @@
     wait_crossings(30);
   endtask
 
+  // Requests in the order of their rise, in every double column: before the
+  // mask lands, between the mask and the clock stop, and with the clock
+  // stopped.
+  int rise_before [6] = '{9, 4, 12, 1, 7, 14};
+  int rise_masked [4] = '{13, 3, 10, 0};
+  int rise_stopped [3] = '{15, 11, 2};
+
+  // A region of rise_masked whose request falls and rises again while the
+  // clock is stopped.
+  localparam int RAISED_AGAIN = 3;
+
+  // Samples that a granted region keeps its request high after the
+  // acknowledge falls, so that the masked column's clock keeps running.
+  localparam int LINGER_SAMPLES = 60;
+
+  // The order that the arbiter records while a masked column's clock still
+  // runs, one partition at a time. The mask lands while the column grants
+  // the requests of rise_before, and the regions granted last keep their
+  // requests high for LINGER_SAMPLES. Meanwhile rise_masked is recorded
+  // behind the rest of rise_before. Well after the last of those requests
+  // has fallen, with the clock surely stopped, rise_stopped rises. Region 5
+  // lowers its request while the clock runs, region 6 while it is stopped,
+  // and region 8 rises and falls while it is stopped: none is granted.
+  // RAISED_AGAIN falls and rises again while the clock is stopped, which the
+  // stopped arbiter never sees, so it keeps its recorded place.
+  task automatic mask_recorded_order();
+    for (int p = 0; p < 4; p++) begin
+      longint limit;
+      for (int d = 0; d < 16; d++) begin
+        freeze[p][d] = 1;
+        linger[p][d] = LINGER_SAMPLES;
+      end
+      limit = cycle + 2000;
+      while ((pending_requests[p] > 0 || directed_waiting(p) > 0) && cycle < limit)
+        wait_cycles(8);
+      expect_true("scenario", pending_requests[p] == 0,
+                  $sformatf("partition %0d still has %0d requests before the mask", p, pending_requests[p]));
+      discarded_grants.delete();
+
+      // one request a cycle from about 12 cycles before the mask
+      queue_packet(p, 16'hffff);
+      while (symbol_queue.size() > 4)
+        @(negedge clk_bx);
+      #(0.2);
+      for (int d = 0; d < 16; d++)
+        foreach (rise_before[k])
+          hit(p, d, rise_before[k], k, (d + 3 * k) % 64, k);
+      plan_trigger_for_now();
+      drain_symbols();
+
+      // masked and still running
+      wait_crossings(3);
+      for (int d = 0; d < 16; d++) begin
+        foreach (rise_masked[k])
+          hit(p, d, rise_masked[k], 4 + k, (2 * d + k) % 64, 3 * k);
+        hit(p, d, 5, 8, 40, 1);
+        hit(p, d, 6, 9, 41, 2);
+      end
+      plan_trigger_for_now();
+      wait_cycles(16);
+      for (int d = 0; d < 16; d++) begin
+        withdraw(p, d, 5);
+        linger[p][d] = 0;
+      end
+
+      // stopped
+      wait_crossings(36);
+      for (int d = 0; d < 16; d++) begin
+        foreach (rise_stopped[k])
+          hit(p, d, rise_stopped[k], 10 + k, (d + 5 * k) % 64, 3 * k);
+        hit(p, d, 8, 13, 42, 1);
+      end
+      plan_trigger_for_now();
+      wait_cycles(16);
+      for (int d = 0; d < 16; d++) begin
+        withdraw(p, d, 6);
+        withdraw(p, d, 8);
+        withdraw(p, d, RAISED_AGAIN);
+      end
+      wait_cycles(8);
+      for (int d = 0; d < 16; d++)
+        hit(p, d, RAISED_AGAIN, 14, (3 * d + 1) % 64);
+      wait_crossings(2);
+      clear_mask(p);
+      wait_crossings(25);
+      check_discard_order(p);
+    end
+  endtask
+
+  // Discarded grants of each column of partition p against the order above:
+  // the regions of rise_before that the mask kept waiting, then rise_masked
+  // with RAISED_AGAIN in its place, then rise_stopped by region index.
+  task automatic check_discard_order(int p);
+    int matching;
+    string example;
+    matching = 0;
+    example = "";
+    for (int d = 0; d < 16; d++) begin
+      int seen[$];
+      int expected[$];
+      int stopped[$];
+      int before_count;
+      bit same;
+      string seen_text;
+      string expected_text;
+      foreach (discarded_grants[k])
+        if (discarded_grants[k] / 16 == 16 * p + d)
+          seen.push_back(discarded_grants[k] % 16);
+      before_count = 0;
+      foreach (seen[k])
+        foreach (rise_before[j])
+          if (seen[k] == rise_before[j])
+            before_count++;
+      for (int j = $size(rise_before) - before_count; j < $size(rise_before); j++)
+        expected.push_back(rise_before[j]);
+      foreach (rise_masked[j])
+        expected.push_back(rise_masked[j]);
+      foreach (rise_stopped[j])
+        stopped.push_back(rise_stopped[j]);
+      stopped.sort();
+      foreach (stopped[j])
+        expected.push_back(stopped[j]);
+      seen_text = "";
+      expected_text = "";
+      foreach (seen[k])
+        seen_text = {seen_text, $sformatf(" %0d", seen[k])};
+      foreach (expected[k])
+        expected_text = {expected_text, $sformatf(" %0d", expected[k])};
+      same = seen.size() == expected.size();
+      foreach (seen[k])
+        if (same && seen[k] != expected[k])
+          same = 0;
+      if (same)
+        matching++;
+      expect_true("masking", same,
+                  $sformatf("partition %0d column %0d discarded grants to regions%s, expected%s",
+                            p, d, seen_text, expected_text));
+      expect_true("scenario", before_count > 0 && before_count < $size(rise_before),
+                  $sformatf("partition %0d column %0d: %0d of %0d early requests waited through the mask, expected some but not all",
+                            p, d, before_count, $size(rise_before)));
+      if (d == 0)
+        example = seen_text;
+    end
+    $display("partition %0d masked during grants: %0d of 16 columns discarded in the recorded order (column 0:%s)",
+             p, matching, example);
+  endtask
+
   int old_hits [4] = '{70, 129, 64, 256};
   int old_hits_lost [4] = '{70, 129, 64, 255};
 
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -14,8 +14,8 @@
 bench="tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v model/eoc_model.sv tb/eoc_stimulus.sv
        tb/eoc_matrix_model.sv tb/eoc_tb.sv"
 runs="+test=workload
-+test=fifo_depth +seed=2
-+test=reorder +seed=3
++test=fifo_reorder +seed=2
++test=saturated +seed=3
 +test=handover +seed=4
 +test=reset_bx +seed=5
 +test=reset_ro +seed=6
