Scan-cost measurement on a copy of the bench: a saturated partition at the reset settings, read from the matcher's own signals
diff -ruN a/tb/eoc_tb.sv b/tb/eoc_tb.sv
--- a/tb/eoc_tb.sv
+++ b/tb/eoc_tb.sv
@@ -624,6 +624,56 @@
     $finish;
   endtask
 
+
+  // Scan cost of a saturated partition at the reset settings, one trigger
+  // every 96 crossings over 16 phases of the trigger crossing. This run reads
+  // the matcher's own signals, so it is a measurement and not part of the
+  // testbench.
+  task automatic run_probe();
+    int phase;
+    startup();
+    truncation_allowed = 1;
+    for (int d = 0; d < 16; d++)
+      saturate[0][d] = (test_name == "scan_one") ? (d < 8) : 1;
+    wait_crossings(260);
+    for (int i = 0; i < 16; i++) begin
+      phase = (i * 5) % 16;
+      while ((crossing % 16) != phase)
+        wait_crossings(1);
+      send_trigger();
+      wait_crossings(95);
+    end
+    stop_all();
+    wait_crossings(300);
+  endtask
+
+  // partition 0's matcher
+  int probe_reads [2];
+  int probe_rewinds [2];
+  int probe_hits;
+  longint probe_push_cycle;
+  longint probe_finish_cycle;
+  int probe_crossing;
+  always @(posedge dut.u_partition_0.u_matcher.clk) begin
+    if (dut.u_partition_0.u_matcher.push) begin
+      probe_push_cycle = cycle;
+      probe_crossing = dut.u_partition_0.u_matcher.bx_now;
+      probe_reads[0] = 0; probe_reads[1] = 0; probe_rewinds[0] = 0; probe_rewinds[1] = 0; probe_hits = 0;
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (dut.u_partition_0.u_matcher.read_enable[b] && dut.u_partition_0.u_matcher.state_q == 2) probe_reads[b]++;
+      if (dut.u_partition_0.u_matcher.rewind[b]) probe_rewinds[b]++;
+    end
+    if (dut.u_partition_0.u_matcher.state_q == 2 && dut.u_partition_0.u_matcher.state_q != 3 && (&dut.u_partition_0.u_matcher.scan_done_q || dut.u_partition_0.u_matcher.abort))
+      probe_finish_cycle = cycle;
+    if (dut.u_partition_0.u_matcher.hit_valid && !dut.u_partition_0.u_matcher.hit_last) probe_hits++;
+    if (dut.u_partition_0.u_matcher.hit_valid && dut.u_partition_0.u_matcher.hit_last)
+      $display("SCAN %s trigger %0d phase %0d: scan %0d cycles (%0.1f crossings), reads %0d %0d, rewinds %0d %0d, hits %0d, truncated %0d",
+               test_name, probe_crossing, probe_crossing % 16, probe_finish_cycle - probe_push_cycle,
+               (probe_finish_cycle - probe_push_cycle) / 2.95, probe_reads[0], probe_reads[1],
+               probe_rewinds[0], probe_rewinds[1], probe_hits, dut.u_partition_0.u_matcher.hit_payload_q[25]);
+  end
+
   // ------------------------------------------------------------------
   // runs
 
@@ -649,6 +699,7 @@
       "clear": run_clear();
       "late_quiet": run_late_quiet();
       "commands": run_commands();
+      "scan_both", "scan_one": run_probe();
       default: fail("bench", $sformatf("unknown test %s", test_name));
     endcase
     end_run();
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -13,18 +13,8 @@
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 bench="tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v model/eoc_model.sv tb/eoc_stimulus.sv
        tb/eoc_matrix_model.sv tb/eoc_tb.sv"
-runs="+test=workload
-+test=fifo_depth +seed=2
-+test=reorder +seed=3
-+test=handover +seed=4
-+test=reset_bx +seed=5
-+test=reset_ro +seed=6
-+test=reset_link +seed=7
-+test=backlog +seed=8
-+test=mask +seed=9
-+test=clear +seed=10
-+test=late_quiet +seed=11
-+test=commands +seed=12"
+runs="+test=scan_both +seed=3
++test=scan_one +seed=3"
 
 rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
 period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
