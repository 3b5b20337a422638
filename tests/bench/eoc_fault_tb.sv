// Failing runs of the two known losses of the speed grade G140
`timescale 1ns/1ps

module eoc_fault_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"

  function automatic void frame_received(logic [31:0] words[$]);
    note_shared_keys(words);
  endfunction

  // The model credits a hit word to the oldest captured hit with the same
  // 28 bits, and a hit that no window selects stays in its queue. A word
  // that finds two or more candidates can therefore be credited to the
  // wrong hit, so such a word fails the run instead of deciding it.
  function automatic void note_shared_keys(logic [31:0] words[$]);
    foreach (words[w]) begin
      int key;
      if (words[w][31:28] != WORD_HIT)
        continue;
      key = int'(words[w][27:0]);
      if (captured_by_key.exists(key) && captured_by_key[key].size() > 1)
        fail("key_lookup", $sformatf("hit word %08h matches %0d captured hits, so the frame checks cannot tell which was sent",
                                     words[w], captured_by_key[key].size()));
      else
        pass("key_lookup");
    end
  endfunction

  // ------------------------------------------------------------------
  // resets

  // The clk_ro and clk_link resets end first, then clk_bx, whose first
  // crossing acts as a clear. The default seed is the probes' seed.
  task automatic startup();
    int unsigned seed_value;
    clear_settings();
    reset_all();
    seed_value = 3;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    $display("seed %0d", seed_value);
    verbose = $test$plusargs("verbose");
    #(1.0);
    rst_bx_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_link_n = 1'b0;
    bx_reset_asserted();
    ro_reset_asserted();
    link_in_reset = 1;
    #(150.0);
    fork
      begin
        @(negedge clk_ro);
        rst_ro_n = 1'b1;
        repeat (3) @(posedge clk_ro);
        ro_reset_released(cycle);
        matrix_active = 1;
      end
      begin
        @(negedge clk_link);
        rst_link_n = 1'b1;
        repeat (2) @(posedge clk_link);
        link_in_reset = 0;
      end
    join
    link_active = 1;
    repeat (4) @(posedge clk_ro);
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b1;
    repeat (2) @(posedge clk_bx);
    #(0.02);
    bx_reset_released();
    #(0.03);
    wait_crossings(3);
  endtask

  // ------------------------------------------------------------------
  // sequence helpers

  // Every request must be served once the hits stop, and every trigger
  // must get its frame.
  task automatic finish_run();
    longint start;
    longint limit;
    int pending;
    stop_all();
    start = cycle;
    do begin
      wait_cycles(16);
      pending = 0;
      for (int p = 0; p < 4; p++)
        pending += pending_requests[p] + directed_waiting(p);
    end while (pending > 0 && cycle - start < 6000);
    expect_true("matrix", pending == 0,
                $sformatf("%0d requests still waiting %0d cycles after the hits stopped", pending, cycle - start));
    limit = cycle + 20000;
    while (unresolved_triggers() > 0 && cycle < limit)
      wait_cycles(32);
    wait_link_quiet(200);
    expect_true("frame_sequence", unresolved_triggers() == 0,
                $sformatf("%0d triggers still without a frame at the end", unresolved_triggers()));
    final_checks();
  endtask

  // number of the checked frame of trigger index, or -1
  function automatic int frame_serial(int index);
    foreach (checked_frames[k])
      if (checked_frames[k].index == index)
        return checked_frames[k].serial;
    return -1;
  endfunction

  // In-window hits of partition p that trigger index must send (captured in
  // time and owned by no older trigger), and how many its frame carried
  function automatic void window_hits(int index, int p, output int sent, output int total);
    int serial;
    serial = frame_serial(index);
    sent = 0;
    total = 0;
    for (int s = window_start(index); s <= window_end(index); s++) begin
      longint key;
      int ids[$];
      key = stamp_key(triggers[index].epoch, s);
      if (!hits_by_stamp.exists(key))
        continue;
      ids = hits_by_stamp[key];
      foreach (ids[j]) begin
        if (hits[ids[j]].partition != p || !must_send(index, ids[j]))
          continue;
        total++;
        if (hits[ids[j]].state == HIT_SENT && hits[ids[j]].frame == serial)
          sent++;
      end
    end
  endfunction

  // Every captured hit of partition p in the window, timely or not, and the
  // longest wait from its stamp to its capture
  function automatic void window_all(int index, int p, output int total, output int sent, output int longest);
    int serial;
    serial = frame_serial(index);
    total = 0;
    sent = 0;
    longest = 0;
    for (int s = window_start(index); s <= window_end(index); s++) begin
      longint key;
      int ids[$];
      key = stamp_key(triggers[index].epoch, s);
      if (!hits_by_stamp.exists(key))
        continue;
      ids = hits_by_stamp[key];
      foreach (ids[j]) begin
        if (hits[ids[j]].partition != p)
          continue;
        total++;
        if (hits[ids[j]].state == HIT_SENT && hits[ids[j]].frame == serial)
          sent++;
        if (hits[ids[j]].capture_abs - hits[ids[j]].abs_stamp > longest)
          longest = hits[ids[j]].capture_abs - hits[ids[j]].abs_stamp;
      end
    end
  endfunction

  // One line per trigger of partition 0. A trigger that ends untruncated
  // must have sent every timely hit of its window.
  task automatic check_lone_triggers(int first, int count);
    int unsent;
    int ended_short;
    unsent = 0;
    ended_short = 0;
    for (int i = first; i < first + count; i++) begin
      int sent;
      int total;
      bit truncated;
      string text;
      int captured;
      int captured_sent;
      int longest;
      window_hits(i, 0, sent, total);
      window_all(i, 0, captured, captured_sent, longest);
      truncated = triggers[i].truncated_ends[0];
      text = $sformatf("%s trigger at crossing %0d (phase %0d): %0d of %0d timely in-window hits of partition 0 sent, %0d of %0d in all (captured up to %0d crossings after the stamp), truncated %0d, lost count %0d",
                       test_name, triggers[i].abs_crossing & 255, triggers[i].abs_crossing & 15,
                       sent, total, captured_sent, captured, longest, truncated, triggers[i].lost_field[0]);
      $display("%s", text);
      expect_true("lone_trigger", triggers[i].state == TRIGGER_FRAMED && (truncated || sent == total), text);
      if (!truncated && sent < total) begin
        unsent += total - sent;
        ended_short++;
      end
    end
    $display("%s: %0d of %0d triggers ended untruncated without %0d in-window hits", test_name,
             ended_short, count, unsent);
  endtask

  // ------------------------------------------------------------------
  // runs

  string test_name = "one_merge";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "one_merge";
    $display("run %s, clk_ro period %0.3f ns", test_name, period_ro);
    case (test_name)
      "one_merge": run_one_merge();
      "deep_latency": run_deep_latency();
      "one_merge_small": run_few_triggers(4, 100, 87, 2, 108, 4);
      "one_merge_latency": run_few_triggers(8, 110, 77, 2, 112, 8);
      "deep_latency_small": run_few_triggers(4, 126, 61, 3, 63, 0);
      "lone_after_fill": run_lone_after_fill();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // watchdog
  initial begin
    #(300_000.0);
    fail("bench", "watchdog: the run did not end in 300 us");
    end_run();
  end

  // Merge 0 of partition 0 saturated at the reset settings. Two triggers 4
  // crossings apart fill buffer 0, and a lone trigger follows whose window
  // starts 4 (then 8) crossings before the fill. Its hits wait in the matrix
  // behind the merge's wait on the full buffer, up to about 90 crossings
  // past their stamps, and all of that delay is the block's own. The fill
  // comes a fixed number of crossings after the pair, measured with the
  // buffer's write port in view (eoc_eco2_tb). At 7.142 ns the lone trigger
  // must end untruncated and send every hit captured in its window; at
  // 8.474 ns its scan reaches the age limit, so truncation is allowed there.
  localparam int FILL_PAIR_GAP = 4;
  localparam int FILL_ROUNDS = 2;
  localparam int FILL_AFTER_PAIR_FAST [FILL_ROUNDS] = '{46, 41};
  localparam int FILL_AFTER_PAIR_SLOW [FILL_ROUNDS] = '{73, 68};
  localparam real FILL_UNTRUNCATED_BELOW_NS = 8.0;

  task automatic run_lone_after_fill();
    int lone [FILL_ROUNDS];
    startup();
    truncation_allowed = 1;
    for (int d = 0; d < 8; d++)
      saturate[0][d] = 1;
    wait_crossings(ONE_MERGE_LEAD);
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      int pair_start;
      int fill;
      while ((crossing & 15) != 6 + 5 * round)
        wait_crossings(1);
      pair_start = crossing;
      send_trigger();
      wait_crossings(FILL_PAIR_GAP - 1);
      send_trigger();
      fill = pair_start + ((period_ro < FILL_UNTRUNCATED_BELOW_NS) ? FILL_AFTER_PAIR_FAST[round]
                                                                    : FILL_AFTER_PAIR_SLOW[round]);
      wait_crossing(fill - 4 - 4 * round + DEFAULT_LATENCY);
      lone[round] = triggers.size();
      send_trigger();
      wait_crossings(DEFAULT_AGE_LIMIT + 20);
    end
    finish_run();
    foreach (lone[round]) begin
      int total;
      int sent;
      int longest;
      bit truncated;
      string text;
      window_all(lone[round], 0, total, sent, longest);
      truncated = triggers[lone[round]].truncated_ends[0];
      text = $sformatf("lone trigger at crossing %0d: %0d of %0d hits captured in its window sent by partition 0 (captured up to %0d crossings after the stamp), truncated %0d",
                       triggers[lone[round]].abs_crossing & 255, sent, total, longest, truncated);
      $display("%s", text);
      if (period_ro < FILL_UNTRUNCATED_BELOW_NS)
        expect_true("lone_trigger", triggers[lone[round]].state == TRIGGER_FRAMED && !truncated && sent == total, text);
      else
        expect_true("lone_trigger", triggers[lone[round]].state == TRIGGER_FRAMED && (truncated || sent == total), text);
    end
  endtask

  // Merge 0 of partition 0 alone saturated (double columns 0 to 7) at the
  // reset settings. Triggers 101 crossings apart, more than AGE_LIMIT,
  // step through all 16 phases of the trigger crossing. Each finds no
  // other open trigger, so it must end untruncated with every timely hit
  // of its window.
  localparam int ONE_MERGE_LEAD = 260;
  localparam int ONE_MERGE_GAP = 95;

  task automatic run_one_merge();
    int first;
    startup();
    truncation_allowed = 0;
    for (int d = 0; d < 8; d++)
      saturate[0][d] = 1;
    wait_crossings(ONE_MERGE_LEAD);
    first = triggers.size();
    for (int i = 0; i < 16; i++) begin
      while ((crossing & 15) != (i * 5) % 16)
        wait_crossings(1);
      send_trigger();
      wait_crossings(ONE_MERGE_GAP);
    end
    finish_run();
    check_lone_triggers(first, 16);
  endtask

  // Every double column of partition 0 saturated with LATENCY 126. The
  // largest legal AGE_LIMIT there is 61, and the odd spacing of 63
  // crossings walks 16 lone triggers through every phase. AGE_LIMIT is
  // written first so that the settings stay legal between the packets.
  // Truncation is allowed, but an untruncated frame must hold every timely
  // hit of its window.
  localparam int DEEP_LATENCY = 126;
  localparam int DEEP_AGE_LIMIT = 61;
  localparam int DEEP_SPACING = 63;

  task automatic run_deep_latency();
    int first;
    startup();
    truncation_allowed = 1;
    write_register(7, DEEP_AGE_LIMIT);
    write_register(4, DEEP_LATENCY);
    for (int d = 0; d < 16; d++)
      saturate[0][d] = 1;
    wait_crossings(DEEP_LATENCY + 40);
    first = triggers.size();
    for (int i = 0; i < 16; i++) begin
      send_trigger();
      wait_crossings(DEEP_SPACING - 1);
    end
    wait_crossings(DEEP_SPACING);
    finish_run();
    check_lone_triggers(first, 16);
  endtask

  // Smallest loads found for the two losses: double columns 0 to columns - 1
  // of partition 0 saturated, the given LATENCY and AGE_LIMIT, and a few
  // lone triggers spaced by gap crossings from the given phase. AGE_LIMIT is
  // written first so that the settings stay legal between the packets.
  task automatic run_few_triggers(int columns, int latency_value, int age_value, int count, int gap, int phase);
    int first;
    startup();
    truncation_allowed = 1;
    if (age_value != DEFAULT_AGE_LIMIT)
      write_register(7, age_value);
    if (latency_value != DEFAULT_LATENCY)
      write_register(4, latency_value);
    for (int d = 0; d < columns; d++)
      saturate[0][d] = 1;
    wait_crossings(ONE_MERGE_LEAD);
    while ((crossing & 15) != phase)
      wait_crossings(1);
    first = triggers.size();
    for (int i = 0; i < count; i++) begin
      send_trigger();
      wait_crossings(gap - 1);
    end
    finish_run();
    check_lone_triggers(first, count);
  endtask

endmodule
