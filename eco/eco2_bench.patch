The full_buffer case of late_quiet allows truncation of its second trigger, and a new filled_window load keeps the case's intent under the corrected release of ECO 2.
diff -ruN a/tb/eoc_tb.sv b/tb/eoc_tb.sv
--- a/tb/eoc_tb.sv	2026-12-21 14:00:05.299799003 +0000
+++ b/tb/eoc_tb.sv	2026-12-21 15:05:07.118687996 +0000
@@ -1697,6 +1697,8 @@
   // half that must still end its trigger soon after the window end plus
   // SETTLE, and a scan at the full write rate with the reset settings.
   task automatic run_late_quiet();
+    int filled_index;
+    int filled_release;
     startup();
     configure(40, 8, 56, 60);
     for (int d = 0; d < 16; d++) begin
@@ -1740,6 +1742,9 @@
     stop_all();
     full_buffer();
     finish_run();
+    filled_window(filled_index, filled_release);
+    finish_run();
+    check_filled_window(filled_index, filled_release);
     expect_true("exact_set", hits[directed_ids[0]].state == HIT_SENT,
                 "the hit requested 50 crossings after its stamp is missing");
     expect_true("hit_window", hits[directed_ids[1]].state != HIT_SENT,
@@ -1748,10 +1753,13 @@
 
   // With LATENCY 150 an open trigger keeps every word from 152 crossings
   // before it, and a buffer holds 173 crossings at the full write rate, so a
-  // busy buffer fills before the first trigger reaches its age limit (its
-  // scan needs about 107 crossings). Hits then wait in the matrix, and the
-  // second trigger's window, which lies in that time, must hold every hit
-  // taken on time. SETTLE 99 keeps the settings legal.
+  // busy buffer can fill before the first trigger reaches its age limit (its
+  // scan needs about 107 crossings). SETTLE 99 keeps the settings legal.
+  // The second trigger may end truncated. With the release following the
+  // first scan, the buffer keeps writing and the second scan finds about
+  // 290 words, read at about 0.8 a cycle because the four partitions share
+  // the frame builder, and the last wait moves its end later still. An
+  // untruncated partition must still send every timely in-window hit.
   task automatic full_buffer();
     longint limit;
     int first_crossing;
@@ -1771,10 +1779,92 @@
     wait_crossing(first_crossing + 80);
     stop_all();
     wait_crossing(first_crossing + 175);
+    truncation_allowed = 1;
+    send_trigger();
+    truncation_allowed = 0;
+    wait_crossings(20);
+  endtask
+
+  // The same settings and window as full_buffer, with the fill made by two
+  // open triggers, the second of which holds the release at the first one's
+  // window start. Four saturated columns of one merge per partition write a
+  // word every cycle, so the buffer fills about 20 crossings after the pair
+  // at 8.474 ns and 6 at 7.142 ns, and it stays full until both reach their
+  // age limit. The other four columns take hits only in the third trigger's
+  // window. Those hits wait in the staging buffers and the matrix through
+  // the fill, and the last wait, 83 or 84 crossings after the pair, moves
+  // the third trigger's end to 7 or 8 crossings after its push. Its scan
+  // then reads about 90 to 110 words a partition at 0.79 to 0.94 words a
+  // cycle. The last end word comes 44 crossings after the push at 8.474 ns
+  // and 40 at 7.142 ns, 36 and 40 crossings before the age limit. A scan
+  // that started at the moved end and read 110 words at 0.79 a cycle would
+  // end about 57 crossings after the push at 8.474 ns, still 23 before it.
+  task automatic filled_window(output int index, output int release_crossing);
+    longint limit;
+    int first_crossing;
+    limit = cycle + 20000;
+    while (unresolved_triggers() > 0 && cycle < limit)
+      wait_cycles(32);
+    for (int p = 0; p < 4; p++)
+      for (int d = 0; d < 4; d++)
+        saturate[p][8 * (p % 2) + d] = 1;
+    wait_crossings(160);
+
+    // pair that holds the release
+    first_crossing = crossing;
+    truncation_allowed = 1;
+    send_trigger();
+    send_trigger();
+    truncation_allowed = 0;
+    release_crossing = first_crossing + age_limit + 1;
+
+    // hits in the window
+    wait_crossing(first_crossing + 25);
+    for (int p = 0; p < 4; p++)
+      for (int d = 4; d < 8; d++)
+        hit_rate[p][8 * (p % 2) + d] = 1300;
+    wait_crossing(first_crossing + 33);
+    stop_all();
+
+    wait_crossing(first_crossing + 175);
+    index = triggers.size();
     send_trigger();
     wait_crossings(20);
   endtask
 
+  // The trigger must end untruncated with every timely hit, and at least
+  // half of its hits must have been captured after the fill ended.
+  task automatic check_filled_window(int index, int release_crossing);
+    for (int p = 0; p < 4; p++) begin
+      int sent;
+      int total;
+      int waited;
+      window_hits(index, p, sent, total);
+      waited = 0;
+      for (int s = window_start(index); s <= window_end(index); s++) begin
+        longint key;
+        int ids[$];
+        key = stamp_key(triggers[index].epoch, s);
+        if (!hits_by_stamp.exists(key))
+          continue;
+        ids = hits_by_stamp[key];
+        foreach (ids[j])
+          if (hits[ids[j]].partition == p && must_send(index, ids[j])
+              && hits[ids[j]].capture_abs >= release_crossing)
+            waited++;
+      end
+      $display("filled window partition %0d: %0d of %0d in-window hits sent, %0d captured after the fill, truncated %0d",
+               p, sent, total, waited, triggers[index].truncated_ends[p]);
+      expect_true("filled_window", triggers[index].state == TRIGGER_FRAMED && !triggers[index].free
+                                   && !triggers[index].truncated_ends[p] && sent == total,
+                  $sformatf("partition %0d sent %0d of %0d in-window hits, truncated %0d",
+                            p, sent, total, triggers[index].truncated_ends[p]));
+      expect_true("scenario", total >= 12 && 2 * waited >= total,
+                  $sformatf("partition %0d: %0d in-window hits, %0d captured after the fill, expected at least 12 and half",
+                            p, total, waited));
+    end
+  endtask
+
   // Configuration packets, abandoned ones among them, refused triggers and
   // a trigger sent with a clear.
   task automatic run_commands();
