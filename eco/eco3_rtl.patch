diff -ruN a/rtl/eoc_command_decoder.sv b/rtl/eoc_command_decoder.sv
--- a/rtl/eoc_command_decoder.sv
+++ b/rtl/eoc_command_decoder.sv
@@ -1,8 +1,9 @@
 // Command decoder. cmd[3] is the trigger bit of every crossing and cmd[2:0]
 // carries one symbol. A configuration packet is a start symbol and exactly
 // 12 data symbols (address, then data, high bits first). A completed packet
-// is held with a toggle for eoc_config, and that held word is reset with
-// either domain, so no write is made up across a reset.
+// is held with a toggle for eoc_config. The held word is cleared only with
+// the configuration side, by a clk_ro reset, and a clk_bx reset leaves it
+// and its toggle as they are, so no write is made up across a reset.
 module eoc_command_decoder
   import eoc_pkg::*;
 (
@@ -30,8 +31,9 @@
   assign start_symbol = cmd[2:0] == CMD_START;
   assign last_symbol = in_packet && data_symbol && symbol_count == 4'd11;
 
-  // packet state
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Packet state. The reset is synchronous because the held word, which a
+  // clk_bx reset does not clear, samples these registers.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_packet <= 1'b0;
       symbol_count <= 4'd0;
diff -ruN a/rtl/eoc_config.sv b/rtl/eoc_config.sv
--- a/rtl/eoc_config.sv
+++ b/rtl/eoc_config.sv
@@ -1,12 +1,11 @@
 // Configuration registers, written from clk_bx through a held word and a
-// toggle. The toggle synchronizer is reset with either domain, the registers
-// by the clk_ro reset alone, so a reset of clk_bx keeps the settings.
+// toggle. A clk_bx reset clears neither the registers nor the toggle's
+// synchronizer.
 module eoc_config
   import eoc_pkg::*;
 (
   input  logic                        clk,
   input  logic                        rst_n,
-  input  logic                        rst_crossing_n,
   input  logic [7:0]                  write_address,
   input  logic [15:0]                 write_data,
   input  logic                        write_toggle,
@@ -23,13 +22,13 @@
 
   eoc_sync u_toggle_sync (
     .clk      (clk),
-    .rst_n    (rst_crossing_n),
+    .rst_n    (rst_n),
     .data_in  (write_toggle),
     .data_out (toggle_synced)
   );
 
-  always_ff @(posedge clk or negedge rst_crossing_n) begin
-    if (!rst_crossing_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       toggle_seen <= 1'b0;
     end else begin
       toggle_seen <= toggle_synced;
diff -ruN a/rtl/eoc_crossing_counter.sv b/rtl/eoc_crossing_counter.sv
--- a/rtl/eoc_crossing_counter.sv
+++ b/rtl/eoc_crossing_counter.sv
@@ -12,9 +12,11 @@
 
   assign count_next = clear ? 8'd0 : count + 8'd1;
 
-  // The first crossing after reset is flagged like a clear, so that the
-  // clk_ro side restarts on it.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The reset is synchronous because the crossing FIFO's write side, which
+  // no clk_bx reset clears, samples these registers. The first crossing
+  // after reset is flagged like a clear, so that the clk_ro side restarts on
+  // it.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       count <= 8'd0;
       count_cleared <= 1'b1;
diff -ruN a/rtl/eoc_crossing_sync.sv b/rtl/eoc_crossing_sync.sv
--- a/rtl/eoc_crossing_sync.sv
+++ b/rtl/eoc_crossing_sync.sv
@@ -1,11 +1,13 @@
 // Crossing FIFO from clk_bx to clk_ro. The counter writes one entry per
 // crossing (count, trigger bit, clear flag) and the clk_ro side takes them
 // one at a time through Gray pointers, presenting each for one cycle on the
-// strobe. The count is loaded from the entry, so clk_ro time always agrees
-// with the stamps, also after a reset of either side.
+// strobe. Only a clk_ro reset clears the FIFO. While clk_bx is in reset the
+// write side just stops, so the clk_ro side keeps its last count and never
+// sees the write pointer jump.
 module eoc_crossing_sync (
   input  logic       write_clk,
   input  logic       write_rst_n,
+  input  logic       write_enable,
   input  logic [7:0] write_count,
   input  logic       write_trigger,
   input  logic       write_clear,
@@ -41,7 +43,7 @@
       entry <= '0;
       write_binary <= 4'd0;
       write_gray <= 4'd0;
-    end else if (!full) begin
+    end else if (write_enable && !full) begin
       entry[write_binary[2:0]] <= {write_count, write_trigger, write_clear};
       write_binary <= write_binary_next;
       write_gray <= write_binary_next ^ (write_binary_next >> 1);
diff -ruN a/rtl/eoc_latency_buffer.sv b/rtl/eoc_latency_buffer.sv
--- a/rtl/eoc_latency_buffer.sv
+++ b/rtl/eoc_latency_buffer.sv
@@ -2,8 +2,9 @@
 // Hits are written into one 512 x 32 SRAM in arrival order and read back by the trigger matcher. At the first
 // crossing of every group of 16 the write pointer is noted in a table indexed by crossing, and the release pointer
 // jumps to the note of the crossing that the matcher names, so expired words leave without being read.
-// Bits 31:26 of a stored word, which are constant in a hit word, hold bx_now[5:0] of its write instead, so after a
-// reset no word is taken before the first crossing has arrived.
+// Bits 31:26 of a stored word, which are constant in a hit word, hold the stamp's ninth bit in bit 30 and the low
+// bits of bx_now at its write in the others, so after a reset no word is taken before the first crossing has
+// arrived. A word more than 240 crossings old at its write is not kept, since no trigger can select it.
 // For 128 crossings after a clear, a word stamped above bx_now + 2 is written but not kept, and counted.
 module eoc_latency_buffer
   import eoc_pkg::*;
@@ -14,6 +15,7 @@
   // crossings
   input  logic        bx_strobe,
   input  logic [7:0]  bx_now,
+  input  logic        bx_epoch,
   input  logic        bx_clear,
 
   // from the merge
@@ -26,6 +28,9 @@
   // to and from the trigger matcher
   input  logic [7:0]  release_crossing,
   input  logic        release_enable,
+  input  logic        release_restore,
+  input  logic [9:0]  release_floor,
+  output logic        release_short,
   output logic [9:0]  write_pointer,
   output logic [9:0]  release_pointer,
   input  logic        read_enable,
@@ -46,13 +51,21 @@
   logic [9:0]  mark_q [MARKS];
   logic [9:0]  lookup_q;
   logic        lookup_enable_q;
+  logic        lookup_restore_q;
+  logic        lookup_near_q;
+  logic        lookup_below_q;
   logic [31:0] read_word_q;
 
   logic        write;
   logic        stale;
   logic        keep;
+  logic [8:0]  write_age;
+  logic        expired;
   logic [9:0]  occupancy;
+  logic [9:0]  lookup_distance;
+  logic [9:0]  lookup_floor_lead;
   logic [9:0]  lookup_lead;
+  logic        lookup_ahead;
   logic        clear;
   logic        mark;
   logic [31:0] sram_read_data;
@@ -61,11 +74,13 @@
   // write side
   assign write = write_valid & ready_q;
   assign stale = after_clear_q & ({1'b0, write_word[13:6]} > {1'b0, bx_now} + 9'd2);
-  assign keep = write & !stale;
+  // Stamps run up to 2 crossings ahead of bx_now, so the top of the age range is taken as negative.
+  assign write_age = {bx_epoch, bx_now} - {write_word[26], write_word[13:6]};
+  assign expired = (write_age > 9'd240) && (write_age < 9'd500);
+  assign keep = write & !stale & !expired;
 
   // Ready is registered, so it drops two words short of full and the buffer holds at most 511 words. The SRAM write
-  // address then never meets a live word, and a mark never lies 512 words past the release pointer, where the
-  // release would take it for one behind.
+  // address then never meets a live word.
   assign occupancy = write_pointer_q - release_pointer_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -121,26 +136,48 @@
   end
 
   // release
+  // A mark is noted as near when it lies less than 507 words behind the write pointer. That distance is exact for
+  // every mark of the last 256 crossings (at most 896 words back), and a near mark and the release pointer are
+  // close enough that their own difference tells which one is ahead. A far mark is not taken, which at most keeps
+  // the release a few words back until a later lookup. A new head may take the release back to its window's mark
+  // while that mark is near, which a raise of LATENCY needs. The lookup read in the emptying cycle holds a mark of
+  // the old count and is dropped.
+  // The restore stops at the floor, the furthest word that the matcher's scans have reached, because earlier
+  // triggers may have sent the words before it. A head whose mark lies behind the floor is reported short. The
+  // floor lies at most 508 words behind the write pointer, so its difference from a near mark tells which one is
+  // ahead.
+  assign lookup_distance = write_pointer_q - mark_q[release_crossing[7:4]];
+  assign lookup_floor_lead = mark_q[release_crossing[7:4]] - release_floor;
   assign lookup_lead = lookup_q - release_pointer_q;
+  assign lookup_ahead = lookup_near_q && !lookup_lead[9];
+  assign release_short = lookup_enable_q && lookup_restore_q && lookup_lead[9] && (!lookup_near_q || lookup_below_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lookup_q <= '0;
       lookup_enable_q <= 1'b0;
+      lookup_restore_q <= 1'b0;
+      lookup_near_q <= 1'b0;
+      lookup_below_q <= 1'b0;
       release_pointer_q <= '0;
     end else begin
       lookup_q <= mark_q[release_crossing[7:4]];
-      lookup_enable_q <= release_enable;
+      lookup_enable_q <= release_enable && !emptying_q;
+      lookup_restore_q <= release_restore;
+      lookup_near_q <= lookup_distance < 10'd507;
+      lookup_below_q <= lookup_floor_lead[9];
       if (emptying_q) begin
         release_pointer_q <= write_pointer_q;
-      end else if (lookup_enable_q && !lookup_lead[9]) begin
+      end else if (lookup_enable_q && lookup_ahead) begin
         release_pointer_q <= lookup_q;
+      end else if (lookup_enable_q && lookup_restore_q && lookup_near_q) begin
+        release_pointer_q <= lookup_below_q ? release_floor : lookup_q;
       end
     end
   end
 
   // memory
-  assign stored_word = {bx_now[5:0], write_word[25:0]};
+  assign stored_word = {bx_now[5], write_word[26], bx_now[3:0], write_word[25:0]};
 
   eoc_sram_2p_512x32 u_sram (
     .write_clk     (clk),
diff -ruN a/rtl/eoc_packer.sv b/rtl/eoc_packer.sv
--- a/rtl/eoc_packer.sv
+++ b/rtl/eoc_packer.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]          capture_region,
   input  logic                capture_discard,
   input  logic [BUS_BITS-1:0] bus,
+  input  logic [8:0]          stamp_reference,
   input  logic                pop,
   output logic                staged_valid,
   output logic [31:0]         staged_word,
@@ -22,8 +23,8 @@
   output logic                discarded
 );
 
-  // region, pixel, timestamp and charge; the constant fields are added at the output
-  localparam int ENTRY_BITS = 22;
+  // stamp epoch, region, pixel, timestamp and charge; the constant fields are added at the output
+  localparam int ENTRY_BITS = 23;
 
   logic                  captured_q;
   logic [3:0]            captured_region_q;
@@ -34,6 +35,7 @@
   logic                  discarded_q;
 
   logic [7:0]            timestamp;
+  logic                  stamp_epoch;
   logic [ENTRY_BITS-1:0] hit;
   logic                  write;
   logic                  popping;
@@ -68,7 +70,10 @@
     end
   end
 
-  assign hit = {captured_region_q, bus[3:0], timestamp, bus[17:12]};
+  // The stamp's ninth bit follows from its age at capture, which is exact for a hit that waited less than 256
+  // crossings in the matrix. It keeps the stamp exact while the word waits in staging and in the buffer.
+  assign stamp_epoch = stamp_reference[8] ^ (timestamp > stamp_reference[7:0]);
+  assign hit = {stamp_epoch, captured_region_q, bus[3:0], timestamp, bus[17:12]};
   assign write = captured_q & !captured_discard_q & bus[18];
 
   // grant counters
@@ -135,6 +140,6 @@
   assign staging_empty = !entry_valid_q[0] & !in_flight & !empty_grant_q & !discarded_q;
 
   assign staged_valid = entry_valid_q[0];
-  assign staged_word = {TYPE_HIT, 2'b00, column, entry_q[0]};
+  assign staged_word = {TYPE_HIT, 1'b0, entry_q[0][22], column, entry_q[0][21:0]};
 
 endmodule
diff -ruN a/rtl/eoc_partition.sv b/rtl/eoc_partition.sv
--- a/rtl/eoc_partition.sv
+++ b/rtl/eoc_partition.sv
@@ -52,6 +52,9 @@
 
   logic                bx_strobe_q;
   logic [7:0]          bx_now_q;
+  logic                bx_epoch_q;
+  logic                timed_q;
+  logic [8:0]          stamp_reference;
   logic                bx_trigger_q;
   logic                bx_clear_q;
   logic                hit_credit_q;
@@ -93,6 +96,9 @@
   logic [1:0][8:0]     read_address;
   logic [7:0]          release_crossing;
   logic                release_enable;
+  logic                release_restore;
+  logic [1:0]          release_short;
+  logic [1:0][9:0]     release_floor;
 
   // reset retiming
   // In test mode the port reset bypasses this register, so a scan shift never passes through it.
@@ -139,6 +145,7 @@
     if (!ro_reset_n) begin
       bx_strobe_q <= 1'b0;
       bx_now_q <= '0;
+      bx_epoch_q <= 1'b0;
       bx_trigger_q <= 1'b0;
       bx_clear_q <= 1'b0;
       hit_credit_q <= 1'b0;
@@ -149,6 +156,7 @@
     end else begin
       bx_strobe_q <= bx_strobe;
       bx_now_q <= bx_now;
+      bx_epoch_q <= bx_epoch_q ^ (bx_now_q[7] & !bx_now[7]);
       bx_trigger_q <= bx_trigger;
       bx_clear_q <= bx_clear;
       hit_credit_q <= hit_credit;
@@ -159,6 +167,19 @@
     end
   end
 
+  // Stamps are taken as at most 2 crossings ahead of bx_now, as the latency buffers assume after a clear.
+  assign stamp_reference = {bx_epoch_q, bx_now_q} + 9'd2;
+
+  // After a reset the columns grant nothing until the first crossing has arrived, because a hit's age is known
+  // only from then on.
+  always_ff @(posedge clk_ro or negedge ro_reset_n) begin
+    if (!ro_reset_n) begin
+      timed_q <= 1'b0;
+    end else if (bx_strobe_q) begin
+      timed_q <= 1'b1;
+    end
+  end
+
   // double columns
   for (genvar d = 0; d < COLUMNS; d++) begin : g_column
     always_ff @(posedge clk_ro or negedge ro_reset_n) begin
@@ -193,7 +214,7 @@
       .rst_n           (ro_reset_n),
       .mask            (mask_q[d]),
       .req             (req_q[REGIONS*d +: REGIONS]),
-      .staging_room    (staging_room[d]),
+      .staging_room    (staging_room[d] & timed_q),
       .staging_empty   (staging_empty[d]),
       .ack_next        (ack_next[REGIONS*d +: REGIONS]),
       .capture_next    (capture_next[d]),
@@ -210,6 +231,7 @@
       .capture_region  (capture_region[d]),
       .capture_discard (capture_discard[d]),
       .bus             (bus_q[d]),
+      .stamp_reference (stamp_reference),
       .pop             (pop[d]),
       .staged_valid    (staged_valid[d]),
       .staged_word     (staged_word[32*d +: 32]),
@@ -256,6 +278,7 @@
       .rst_n            (ro_reset_n),
       .bx_strobe        (bx_strobe_q),
       .bx_now           (bx_now_q),
+      .bx_epoch         (bx_epoch_q),
       .bx_clear         (bx_clear_q),
       .write_valid      (merged_valid[h]),
       .write_word       (merged_word[h]),
@@ -264,6 +287,9 @@
       .stale_drop       (stale_drop[h]),
       .release_crossing (release_crossing),
       .release_enable   (release_enable),
+      .release_restore  (release_restore),
+      .release_floor    (release_floor[h]),
+      .release_short    (release_short[h]),
       .write_pointer    (write_pointer[h]),
       .release_pointer  (release_pointer[h]),
       .read_enable      (read_enable[h]),
@@ -282,6 +308,7 @@
     .age_limit        (age_limit_q),
     .bx_strobe        (bx_strobe_q),
     .bx_now           (bx_now_q),
+    .bx_epoch         (bx_epoch_q),
     .bx_trigger       (bx_trigger_q),
     .bx_clear         (bx_clear_q),
     .grant_count      (grant_count_q),
@@ -294,6 +321,9 @@
     .read_address     (read_address),
     .release_crossing (release_crossing),
     .release_enable   (release_enable),
+    .release_restore  (release_restore),
+    .release_floor    (release_floor),
+    .release_short    (release_short),
     .hit_valid        (hit_valid),
     .hit_word         (hit_word),
     .hit_last         (hit_last),
diff -ruN a/rtl/eoc_reset_sync.sv b/rtl/eoc_reset_sync.sv
--- a/rtl/eoc_reset_sync.sv
+++ b/rtl/eoc_reset_sync.sv
@@ -1,5 +1,8 @@
-// Asynchronous assertion, synchronized release
-module eoc_reset_sync (
+// Reset synchronizer: synchronized release, assertion at once or on the clock
+module eoc_reset_sync #(
+  parameter bit CLOCKED = 1'b0,
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -8,18 +11,58 @@
 
   logic stage_1;
   logic stage_2;
+  logic stage_last;
 
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       stage_1 <= 1'b0;
-      stage_2 <= 1'b0;
     end else begin
       stage_1 <= 1'b1;
+    end
+  end
+
+  // With CLOCKED set only the first stage is cleared by the input, so the
+  // output is asserted on a clock edge too and logic of this clock can
+  // sample the registers that it resets.
+  if (CLOCKED) begin : g_clocked
+    always_ff @(posedge clk) begin
       stage_2 <= stage_1;
     end
+  end else begin : g_cleared
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        stage_2 <= 1'b0;
+      end else begin
+        stage_2 <= stage_1;
+      end
+    end
+  end
+
+  // A clocked second stage can catch the assertion between levels, so a
+  // third one is needed where the output drives asynchronous clears.
+  if (STAGES == 3) begin : g_third
+    logic stage_3;
+
+    if (CLOCKED) begin : g_clocked
+      always_ff @(posedge clk) begin
+        stage_3 <= stage_2;
+      end
+    end else begin : g_cleared
+      always_ff @(posedge clk or negedge rst_in_n) begin
+        if (!rst_in_n) begin
+          stage_3 <= 1'b0;
+        end else begin
+          stage_3 <= stage_2;
+        end
+      end
+    end
+
+    assign stage_last = stage_3;
+  end else begin : g_second
+    assign stage_last = stage_2;
   end
 
   // In test the pad reset goes straight through, so scan controls it
-  assign rst_out_n = test_mode ? rst_in_n : stage_2;
+  assign rst_out_n = test_mode ? rst_in_n : stage_last;
 
 endmodule
diff -ruN a/rtl/eoc_top.sv b/rtl/eoc_top.sv
--- a/rtl/eoc_top.sv
+++ b/rtl/eoc_top.sv
@@ -1,8 +1,9 @@
 // Grayling-EOC top level. The four partitions read the matrix, and the top
 // counts crossings, decodes commands, carries time, triggers and settings to
 // clk_ro, builds one frame per accepted trigger and sends the frames through
-// the derandomizer to the link. Each structure that joins two clock domains
-// is reset with either of them.
+// the derandomizer to the link. The derandomizer is reset with either of its
+// clock domains, while a clk_bx reset only stops the writes into the crossing
+// FIFO and the configuration word.
 module eoc_top
   import eoc_pkg::*;
 (
@@ -74,6 +75,7 @@
 
   // domain resets
   logic rst_bx_sync_n;
+  logic rst_bx_clocked_n;
   logic rst_ro_sync_n;
   logic rst_link_sync_n;
 
@@ -84,6 +86,22 @@
     .rst_out_n (rst_bx_sync_n)
   );
 
+  // The top's clk_bx logic feeds the crossing FIFO and the configuration
+  // word, which a clk_bx reset does not clear, so it takes its reset on the
+  // clock. A single clocked stage lets the reset stop the next crossing, as
+  // the asynchronous one did. That stage can catch the assertion between
+  // levels, so its users take it only through their data inputs, never as a
+  // clear.
+  eoc_reset_sync #(
+    .CLOCKED (1'b1),
+    .STAGES  (2)
+  ) u_reset_bx_clocked (
+    .clk       (clk_bx_root),
+    .rst_in_n  (rst_bx_n),
+    .test_mode (test_mode),
+    .rst_out_n (rst_bx_clocked_n)
+  );
+
   eoc_reset_sync u_reset_ro (
     .clk       (clk_ro_root),
     .rst_in_n  (rst_ro_n),
@@ -98,13 +116,13 @@
     .rst_out_n (rst_link_sync_n)
   );
 
-  // Crossing resets. Each side of a crossing is held while either domain's
-  // pad reset is low. The far domain's reset is synchronized into the near
-  // clock and joined with the near domain's own synchronized reset, so a
-  // reset of one domain alone releases the crossing in exactly the cycle
-  // that releases that domain's own logic.
+  // Crossing resets. The crossing FIFO's write side and the held
+  // configuration word are cleared with clk_ro only, together with their
+  // readers. Each side of the derandomizer is cleared by its own domain at
+  // once and by the other domain on its own clock, so that the frame builder
+  // and the link, which stay out of reset, never sample a register that is
+  // cleared between their edges.
   logic rst_ro_in_bx_n;
-  logic rst_bx_in_ro_n;
   logic rst_link_in_ro_n;
   logic rst_ro_in_link_n;
 
@@ -115,47 +133,34 @@
     .rst_out_n (rst_ro_in_bx_n)
   );
 
-  eoc_reset_sync u_reset_bx_in_ro (
-    .clk       (clk_ro_root),
-    .rst_in_n  (rst_bx_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_bx_in_ro_n)
-  );
-
-  eoc_reset_sync u_reset_link_in_ro (
+  eoc_reset_sync #(
+    .CLOCKED (1'b1),
+    .STAGES  (3)
+  ) u_reset_link_in_ro (
     .clk       (clk_ro_root),
     .rst_in_n  (rst_link_n),
     .test_mode (test_mode),
     .rst_out_n (rst_link_in_ro_n)
   );
 
-  eoc_reset_sync u_reset_ro_in_link (
+  eoc_reset_sync #(
+    .CLOCKED (1'b1),
+    .STAGES  (3)
+  ) u_reset_ro_in_link (
     .clk       (clk_link_root),
     .rst_in_n  (rst_ro_n),
     .test_mode (test_mode),
     .rst_out_n (rst_ro_in_link_n)
   );
 
-  logic rst_crossing_bx_n;
-  logic rst_crossing_ro_joined_n;
-  logic rst_derandomizer_ro_joined_n;
-  logic rst_derandomizer_link_n;
-
-  assign rst_crossing_bx_n = rst_bx_sync_n && rst_ro_in_bx_n;
-  assign rst_crossing_ro_joined_n = rst_ro_sync_n && rst_bx_in_ro_n;
-  assign rst_derandomizer_ro_joined_n = rst_ro_sync_n && rst_link_in_ro_n;
-  assign rst_derandomizer_link_n = rst_link_sync_n && rst_ro_in_link_n;
-
   // Extra clk_ro reset stage. Each partition registers its clk_ro reset once
   // more, and the top's own clk_ro logic takes the same stage so that all of
   // clk_ro leaves reset in one cycle. In test mode the stage is bypassed to
   // keep scan shift from passing through it.
   logic rst_ro_stage_n;
-  logic rst_crossing_ro_stage_n;
-  logic rst_derandomizer_ro_stage_n;
   logic rst_ro_local_n;
-  logic rst_crossing_ro_n;
   logic rst_derandomizer_ro_n;
+  logic rst_derandomizer_link_n;
 
   always_ff @(posedge clk_ro_root or negedge rst_ro_sync_n) begin
     if (!rst_ro_sync_n) begin
@@ -165,25 +170,9 @@
     end
   end
 
-  always_ff @(posedge clk_ro_root or negedge rst_crossing_ro_joined_n) begin
-    if (!rst_crossing_ro_joined_n) begin
-      rst_crossing_ro_stage_n <= 1'b0;
-    end else begin
-      rst_crossing_ro_stage_n <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk_ro_root or negedge rst_derandomizer_ro_joined_n) begin
-    if (!rst_derandomizer_ro_joined_n) begin
-      rst_derandomizer_ro_stage_n <= 1'b0;
-    end else begin
-      rst_derandomizer_ro_stage_n <= 1'b1;
-    end
-  end
-
   assign rst_ro_local_n = test_mode ? rst_ro_sync_n : rst_ro_stage_n;
-  assign rst_crossing_ro_n = test_mode ? rst_crossing_ro_joined_n : rst_crossing_ro_stage_n;
-  assign rst_derandomizer_ro_n = test_mode ? rst_derandomizer_ro_joined_n : rst_derandomizer_ro_stage_n;
+  assign rst_derandomizer_ro_n = rst_ro_local_n && rst_link_in_ro_n;
+  assign rst_derandomizer_link_n = rst_link_sync_n && rst_ro_in_link_n;
 
   // commands and crossing counter
   logic        command_trigger;
@@ -197,8 +186,8 @@
 
   eoc_command_decoder u_command_decoder (
     .clk            (clk_bx_root),
-    .rst_n          (rst_bx_sync_n),
-    .rst_crossing_n (rst_crossing_bx_n),
+    .rst_n          (rst_bx_clocked_n),
+    .rst_crossing_n (rst_ro_in_bx_n),
     .cmd            (cmd),
     .trigger        (command_trigger),
     .clear          (command_clear),
@@ -209,7 +198,7 @@
 
   eoc_crossing_counter u_crossing_counter (
     .clk           (clk_bx_root),
-    .rst_n         (rst_bx_sync_n),
+    .rst_n         (rst_bx_clocked_n),
     .clear         (command_clear),
     .count         (crossing_count),
     .count_cleared (crossing_cleared),
@@ -224,12 +213,13 @@
 
   eoc_crossing_sync u_crossing_sync (
     .write_clk     (clk_bx_root),
-    .write_rst_n   (rst_crossing_bx_n),
+    .write_rst_n   (rst_ro_in_bx_n),
+    .write_enable  (rst_bx_clocked_n),
     .write_count   (crossing_count),
     .write_trigger (command_trigger),
     .write_clear   (crossing_cleared),
     .read_clk      (clk_ro_root),
-    .read_rst_n    (rst_crossing_ro_n),
+    .read_rst_n    (rst_ro_local_n),
     .strobe        (crossing_strobe),
     .now           (crossing_now),
     .trigger       (crossing_trigger),
@@ -244,17 +234,16 @@
   logic [7:0]                  cfg_age_limit;
 
   eoc_config u_config (
-    .clk            (clk_ro_root),
-    .rst_n          (rst_ro_local_n),
-    .rst_crossing_n (rst_crossing_ro_n),
-    .write_address  (config_address),
-    .write_data     (config_data),
-    .write_toggle   (config_toggle),
-    .mask           (cfg_mask),
-    .latency        (cfg_latency),
-    .window         (cfg_window),
-    .settle         (cfg_settle),
-    .age_limit      (cfg_age_limit)
+    .clk           (clk_ro_root),
+    .rst_n         (rst_ro_local_n),
+    .write_address (config_address),
+    .write_data    (config_data),
+    .write_toggle  (config_toggle),
+    .mask          (cfg_mask),
+    .latency       (cfg_latency),
+    .window        (cfg_window),
+    .settle        (cfg_settle),
+    .age_limit     (cfg_age_limit)
   );
 
   // frame builder
diff -ruN a/rtl/eoc_trigger_matcher.sv b/rtl/eoc_trigger_matcher.sv
--- a/rtl/eoc_trigger_matcher.sv
+++ b/rtl/eoc_trigger_matcher.sv
@@ -6,7 +6,8 @@
 // is read again later. Once both buffers have finished, the end word follows with the lost and empty grant counts
 // since the previous one. The crossing of the last wait of either merge on a full buffer is kept, and a wait after
 // the window's end moves the end moment of both buffers to the wait plus the settling time, so hits that waited are
-// still read.
+// still read. Stamps and window starts carry a ninth bit, which the packers add from each hit's age at capture, so a
+// hit that waited long in the matrix or in staging is never taken for one 256 crossings later.
 module eoc_trigger_matcher
   import eoc_pkg::*;
 (
@@ -22,6 +23,7 @@
   // crossings
   input  logic             bx_strobe,
   input  logic [7:0]       bx_now,
+  input  logic             bx_epoch,
   input  logic             bx_trigger,
   input  logic             bx_clear,
 
@@ -40,6 +42,9 @@
   output logic [1:0][8:0]  read_address,
   output logic [7:0]       release_crossing,
   output logic             release_enable,
+  output logic             release_restore,
+  output logic [1:0][9:0]  release_floor,
+  input  logic [1:0]       release_short,
 
   // hit port
   output logic             hit_valid,
@@ -81,7 +86,7 @@
   } state_t;
 
   // queue
-  logic [7:0]                     queue_crossing_q [TRIGGER_QUEUE_DEPTH];
+  logic [8:0]                     queue_crossing_q [TRIGGER_QUEUE_DEPTH];
   logic [TRIGGER_QUEUE_DEPTH-1:0] queue_expired_q;
   logic [TRIGGER_QUEUE_DEPTH-1:0] queue_flushed_q;
   logic [QUEUE_BITS-1:0]          head_q;
@@ -93,7 +98,7 @@
   // head trigger
   state_t                         state_q;
   logic [1:0]                     start_count_q;
-  logic [7:0]                     head_start_q;
+  logic [8:0]                     head_start_q;
   logic [7:0]                     head_finish_q;
   logic                           passed_q;
   logic                           moved_q;
@@ -106,8 +111,12 @@
 
   // last ended trigger
   logic                           previous_valid_q;
-  logic [7:0]                     previous_start_q;
+  logic [8:0]                     previous_start_q;
+  logic [7:0]                     previous_window_q;
+  logic [7:0]                     older_share_q;
   logic [9:0]                     stop_pointer_q [BUFFERS];
+  logic [9:0]                     reach_pointer_q [BUFFERS];
+  logic [9:0]                     floor_pointer_q [BUFFERS];
 
   // scan pipeline
   logic [9:0]                     read_pointer_q [BUFFERS];
@@ -118,8 +127,8 @@
   logic [BUFFERS-1:0]             load_valid_q;
   logic [BUFFERS-1:0]             check_valid_q;
   logic [PAYLOAD_BITS-1:0]        check_word_q [BUFFERS];
-  logic [7:0]                     window_offset_q [BUFFERS];
-  logic [7:0]                     previous_offset_q [BUFFERS];
+  logic [8:0]                     window_offset_q [BUFFERS];
+  logic [8:0]                     previous_offset_q [BUFFERS];
   logic [BUFFERS-1:0]             scan_done_q;
   logic [BUFFERS-1:0]             hold_q;
   logic [BUFFERS-1:0]             lost_q;
@@ -181,6 +190,12 @@
   logic                           scan_opened_q;
   logic [8:0]                     previous_span_q;
   logic [7:0]                     overlap_q;
+  logic                           overlapping_q;
+  logic                           gap_inside;
+  logic                           inside_previous;
+  logic                           record_head;
+  logic [9:0]                     gap_end;
+  logic                           emptying_q;
   logic [BUFFERS-1:0]             in_overlap;
   logic [7:0]                     now_offset;
   logic                           checked_ahead;
@@ -214,6 +229,12 @@
   logic [BUFFERS-1:0]             in_window;
   logic [BUFFERS-1:0]             beyond;
   logic [BUFFERS-1:0]             after_stop;
+  logic [BUFFERS-1:0]             after_reach;
+  logic [BUFFERS-1:0]             in_older;
+  logic [9:0]                     reach_distance [BUFFERS];
+  logic [9:0]                     reach_lag [BUFFERS];
+  logic [9:0]                     floor_lead [BUFFERS];
+  logic [9:0]                     floor_distance [BUFFERS];
   logic [BUFFERS-1:0]             found;
   logic [BUFFERS-1:0]             send;
   logic [BUFFERS-1:0]             rewind;
@@ -241,7 +262,7 @@
   assign clear = bx_strobe & bx_clear;
   assign pop = end_sent;
   assign queue_empty = count_q == '0;
-  assign head_crossing = queue_crossing_q[head_q];
+  assign head_crossing = queue_crossing_q[head_q][7:0];
   assign head_expired = queue_expired_q[head_q];
   assign head_flushed = queue_flushed_q[head_q];
 
@@ -250,9 +271,11 @@
     if (!rst_n) begin
       strobe_q <= 1'b0;
       expire_crossing_q <= '0;
+      emptying_q <= 1'b0;
     end else begin
       strobe_q <= bx_strobe;
       expire_crossing_q <= bx_now - age_limit;
+      emptying_q <= clear;
     end
   end
 
@@ -263,11 +286,11 @@
         queue_expired_q[e] <= 1'b0;
         queue_flushed_q[e] <= 1'b0;
       end else if (push && (tail_q == QUEUE_BITS'(e))) begin
-        queue_crossing_q[e] <= bx_now;
+        queue_crossing_q[e] <= {bx_epoch, bx_now};
         queue_expired_q[e] <= age_limit == 8'd0;
         queue_flushed_q[e] <= 1'b0;
       end else begin
-        if (strobe_q && !queue_flushed_q[e] && (queue_crossing_q[e] == expire_crossing_q)) begin
+        if (strobe_q && !queue_flushed_q[e] && (queue_crossing_q[e][7:0] == expire_crossing_q)) begin
           queue_expired_q[e] <= 1'b1;
         end
         if (clear) begin
@@ -356,6 +379,11 @@
   assign release_crossing = release_crossing_q;
   assign release_enable = release_enable_q;
 
+  // A head that has not started its scan may take the release back to its own window start, but not past the
+  // floor. Its end word is marked truncated when its window starts behind the floor or when those words are
+  // already written over.
+  assign release_restore = state_q == START;
+
 
   // head window
   assign finish_distance = bx_now - head_finish_q;
@@ -372,7 +400,7 @@
     end else begin
       window_settle_q <= window + settle;
       if (state_q == START) begin
-        head_start_q <= head_crossing - latency;
+        head_start_q <= queue_crossing_q[head_q] - {1'b0, latency};
         head_finish_q <= head_crossing - latency + window_settle_q;
       end
       passed_q <= passed;
@@ -449,6 +477,7 @@
               truncated_q <= !head_flushed;
               state_q <= FINISH;
             end else begin
+              truncated_q <= |release_short;
               state_q <= SCAN;
             end
           end
@@ -471,8 +500,8 @@
   end
 
   // write pointer record
-  // A clear sets every entry to the write pointer, so a crossing of the old count never reaches back into words
-  // that the buffers have already flushed.
+  // The buffers empty in the cycle after a clear, and then every entry is set to the write pointer, so a crossing of
+  // the old count never reaches back into words that the buffers have already flushed.
   assign record_now = bx_strobe && (bx_now[STEP_BITS-1:0] == '0);
 
   for (genvar b = 0; b < BUFFERS; b++) begin : g_record
@@ -480,7 +509,7 @@
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           record_q[b][r] <= '0;
-        end else if (clear || (record_now && (bx_now[6:STEP_BITS] == (7 - STEP_BITS)'(r)))) begin
+        end else if (emptying_q || (record_now && (bx_now[6:STEP_BITS] == (7 - STEP_BITS)'(r)))) begin
           record_q[b][r] <= write_pointer[b];
         end
       end
@@ -510,7 +539,7 @@
   // The same crossing from the head's registered window start, for the counts set when the scan starts
   // Without a held note the scan starts at the release pointer, which sits on the buffers' own note of the first
   // crossing in that group of 16, so the count starts from there.
-  assign scan_first_write = head_start_q - STAMP_MARGIN;
+  assign scan_first_write = head_start_q[7:0] - STAMP_MARGIN;
 
   // The crossing is registered, which keeps the window start's arithmetic off the release path. START's second
   // cycle holds the head's window start and the start note, so it is right from the scan's start on.
@@ -603,18 +632,24 @@
       stop_distance[b] = check_pointer_q[b] - stop_pointer_q[b];
       stop_lag[b] = stop_pointer_q[b] - release_pointer[b];
       after_stop[b] = !stop_distance[b][9];
-      in_previous[b] = previous_valid_q && (previous_offset_q[b] < window);
-      in_overlap[b] = window_offset_q[b] < overlap_q;
-      in_window[b] = window_offset_q[b] < window;
+      reach_distance[b] = check_pointer_q[b] - reach_pointer_q[b];
+      reach_lag[b] = reach_pointer_q[b] - release_pointer[b];
+      after_reach[b] = !reach_distance[b][9];
+      floor_lead[b] = check_pointer_q[b] - floor_pointer_q[b];
+      floor_distance[b] = write_pointer[b] - floor_pointer_q[b];
+      in_previous[b] = previous_valid_q && (previous_offset_q[b] < {1'b0, previous_window_q});
+      in_overlap[b] = overlapping_q && (previous_offset_q[b] < {1'b0, previous_window_q});
+      in_older[b] = previous_offset_q[b] < {1'b0, older_share_q};
+      in_window[b] = window_offset_q[b] < {1'b0, window};
       // The count runs to the window's end plus the settling time. Once the end has moved, no word is late by the
       // count, and the time rule ends the scan. A word stamped past the end is written at most 2 crossings before
-      // the end moment, and only such a word stops the scan by its stamp: a word that waited long behind a full
-      // buffer can carry a stamp that wraps past the window.
+      // the end moment, and only such a word stops the scan by its stamp.
       written_step[b] = check_written_q[b] - last_written_q[b];
       late[b] = checking[b] && written_known_q && !moved_q && (LEFT_BITS'(written_step[b]) >= written_left_q[b]);
       near_end[b] = written_known_q ? (LEFT_BITS'(written_step[b]) + LEFT_BITS'(STAMP_MARGIN) >= written_left_q[b])
                                     : !wait_valid_q;
-      beyond[b] = !window_offset_q[b][7] && (window_offset_q[b] >= window_settle_q) && !moved_q && near_end[b];
+      beyond[b] = (window_offset_q[b][8:7] == 2'b00) && (window_offset_q[b][7:0] >= window_settle_q) && !moved_q
+                  && near_end[b];
       outgoing_free[b] = !outgoing_full[b] || taken[b];
       found[b] = checking[b] && !late[b] && !in_overlap[b] && in_window[b];
       send[b] = found[b] && outgoing_free[b];
@@ -682,25 +717,53 @@
         check_valid_q[b] <= load_valid_q[b] & !flush[b];
         check_word_q[b] <= read_word[b][PAYLOAD_BITS-1:0];
         check_written_q[b] <= read_word[b][26 +: WRITTEN_BITS];
-        window_offset_q[b] <= read_word[b][13:6] - head_start_q;
-        previous_offset_q[b] <= read_word[b][13:6] - previous_start_q;
-        lost_q[b] <= checking[b] & !late[b] & (in_previous[b] | in_overlap[b]) & after_stop[b];
+        window_offset_q[b] <= {read_word[b][30], read_word[b][13:6]} - head_start_q;
+        previous_offset_q[b] <= {read_word[b][30], read_word[b][13:6]} - previous_start_q;
+        lost_q[b] <= checking[b] & !late[b] & (in_previous[b] | in_overlap[b])
+                     & (after_stop[b] | (after_reach[b] & !in_older[b]));
       end
     end
 
-    // Stop pointers only move forward, so a word sent by an earlier trigger is never counted as lost.
+    // The reach pointer is where the last ended trigger stopped. The stop pointer only moves forward, so every word
+    // before it was reached by an earlier trigger, which sent or counted it if the word was that trigger's own. A
+    // word of the last ended window between the two is lost unless it lies in the share of the window before.
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         stop_pointer_q[b] <= '0;
+        reach_pointer_q[b] <= '0;
       end else if (pop && !head_flushed) begin
-        if (!previous_valid_q || after_stop[b]) begin
+        if (after_stop[b]) begin
           stop_pointer_q[b] <= check_pointer_q[b];
         end
-      end else if (stop_lag[b][9]) begin
-        stop_pointer_q[b] <= release_pointer[b];
+        if (record_head || after_reach[b]) begin
+          reach_pointer_q[b] <= check_pointer_q[b];
+        end
+      end else begin
+        if (stop_lag[b][9]) begin
+          stop_pointer_q[b] <= release_pointer[b];
+        end
+        if (reach_lag[b][9]) begin
+          reach_pointer_q[b] <= release_pointer[b];
+        end
+      end
+    end
+
+    // The floor is the furthest word that any scan has reached. Unlike the stop pointer it does not follow the
+    // release pointer, because a restore must not go back over words that an earlier trigger may have sent. It is
+    // kept within 508 words of the write pointer, just behind the oldest mark that the buffer takes as near, so the
+    // buffer can compare the two by their difference.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        floor_pointer_q[b] <= '0;
+      end else if (pop && !head_flushed && !floor_lead[b][9]) begin
+        floor_pointer_q[b] <= check_pointer_q[b];
+      end else if (floor_distance[b] > 10'd507) begin
+        floor_pointer_q[b] <= write_pointer[b] - 10'd507;
       end
     end
 
+    assign release_floor[b] = floor_pointer_q[b];
+
     // output queue
     assign outgoing_valid[b] = outgoing_count_q[b] != '0;
     assign outgoing_full[b] = outgoing_count_q[b] == (OUTGOING_BITS + 1)'(OUTGOING_DEPTH);
@@ -734,32 +797,40 @@
   end
 
   // last ended window
+  // A head whose window starts inside the recorded window and ends before it leaves the record as it is, so a
+  // lowered WINDOW cannot hide an older window that still covers later triggers. Its reach only moves forward.
   // The record is dropped long before its start could alias with a stamp 256 crossings later.
-  assign previous_age = bx_now - previous_start_q;
+  assign inside_previous = overlapping_q && (overlap_q <= previous_window_q) && (window < overlap_q);
+  assign record_head = !inside_previous;
+  assign previous_age = bx_now - previous_start_q[7:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       previous_valid_q <= 1'b0;
       previous_start_q <= '0;
+      previous_window_q <= '0;
+      older_share_q <= '0;
     end else if (clear) begin
       previous_valid_q <= 1'b0;
-    end else if (pop && !head_flushed) begin
+    end else if (pop && !head_flushed && record_head) begin
       previous_valid_q <= 1'b1;
       previous_start_q <= head_start_q;
+      previous_window_q <= window;
+      older_share_q <= overlapping_q ? overlap_q : '0;
     end else if (previous_age[7:5] == 3'b111) begin
       previous_valid_q <= 1'b0;
     end
   end
 
-  // The overlap with the last ended window is taken when the head starts, as an offset from the head's own
-  // window start, and it does not age while the head is open. The span from the last ended window's start is
-  // the ended head's age, and like it saturates at 511. In a strobe cycle bx_now has moved and the span not yet.
+  // Whether the head overlaps the last ended window is decided when the head starts, and it does not age while
+  // the head is open. The span from the last ended window's start is the ended head's age, and like it saturates
+  // at 511. In a strobe cycle bx_now has moved and the span not yet.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       previous_span_q <= 9'h1FF;
     end else if (clear) begin
       previous_span_q <= 9'h1FF;
-    end else if (pop && !head_flushed) begin
+    end else if (pop && !head_flushed && record_head) begin
       previous_span_q <= (head_age_q == 9'h1FF) ? 9'h1FF : head_age_q + {8'd0, bx_strobe};
     end else if (bx_strobe && (previous_span_q != 9'h1FF)) begin
       previous_span_q <= previous_span_q + 9'd1;
@@ -776,7 +847,7 @@
       scan_opened_q <= 1'b0;
     end else begin
       if ((state_q == START) && (start_count_q == 2'd1)) begin
-        head_age_q <= {1'b0, bx_now - head_start_q};
+        head_age_q <= {1'b0, bx_now - head_start_q[7:0]};
       end else if (bx_strobe && (head_age_q != 9'h1FF)) begin
         head_age_q <= head_age_q + 9'd1;
       end
@@ -786,15 +857,24 @@
 
   assign previous_gap = {1'b0, previous_span_q} - {1'b0, head_age_q};
 
-  // The gap is taken when the scan starts and the overlap from it in the scan's first cycle, three cycles before
-  // the first word is checked, which splits a long path. A gap of 255 or more cannot overlap.
+  // The gap is taken when the scan starts. The windows overlap when the gap lies between -WINDOW and the ended
+  // window's own WINDOW, and a raise of LATENCY can make it negative. Within that range a stamp's offset from the
+  // ended window's start is exact, so the scan tells the older trigger's words by it. One cycle later the overlap
+  // register takes the end of the ended window as an offset from the head's start, which the head's own record
+  // keeps when it ends.
+  assign gap_end = previous_gap + {2'b00, window};
+  assign gap_inside = previous_gap[9] ? (!gap_end[9] && (gap_end != '0))
+                                      : (previous_gap < {2'b00, previous_window_q});
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overlap_q <= '0;
+      overlapping_q <= 1'b0;
     end else if (start_done) begin
-      overlap_q <= ((previous_span_q != 9'h1FF) && !previous_gap[9] && !previous_gap[8]) ? previous_gap[7:0] : 8'hFF;
+      overlap_q <= previous_gap[7:0];
+      overlapping_q <= (previous_span_q != 9'h1FF) && gap_inside;
     end else if (scan_opened_q) begin
-      overlap_q <= (overlap_q < window) ? window - overlap_q : '0;
+      overlap_q <= previous_window_q - overlap_q;
     end
   end
 
