// Clears, clk_bx resets and settings changes at eoc_top's ports
`timescale 1ns/1ps

module eoc_clear_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"

  // ------------------------------------------------------------------
  // frames

  // frame serial (as the model numbers checked frames) of each trigger
  int frame_serial_of [int];

  // words of each trigger's frame and the crossing in which it was whole
  logic [31:0] frame_words_of [int][$];
  int frame_crossing_of [int];

  // Hit words received so far by key, and those whose hit had already gone
  // out in an earlier frame
  int received_key_count [int];
  int resent_total = 0;

  function automatic void frame_received(logic [31:0] words[$]);
    int index;
    int frame_count [int];
    int resent;
    index = match_trigger(int'(words[0][27:20]));

    // more copies of a key than the matrix has delivered and not yet sent
    resent = 0;
    foreach (words[w])
      if (words[w][31:28] == WORD_HIT) begin
        int key;
        key = int'(words[w][27:0]);
        frame_count[key] = frame_count.exists(key) ? frame_count[key] + 1 : 1;
      end
    foreach (frame_count[key]) begin
      int waiting;
      waiting = captured_by_key.exists(key) ? captured_by_key[key].size() : 0;
      if (frame_count[key] > waiting && received_key_count.exists(key))
        resent += frame_count[key] - waiting;
      received_key_count[key] = received_key_count.exists(key) ? received_key_count[key] + frame_count[key]
                                                                 : frame_count[key];
    end
    resent_total += resent;

    if (index >= 0) begin
      frame_serial_of[index] = frames_checked + 1;
      frame_words_of[index] = words;
      frame_crossing_of[index] = crossing;
    end
  endfunction

  // Hit words of trigger index's frame that carry the hit id
  function automatic int carried(int index, int id);
    int count;
    count = 0;
    if (!frame_words_of.exists(index))
      return 0;
    foreach (frame_words_of[index][w])
      if (frame_words_of[index][w][31:28] == WORD_HIT && int'(frame_words_of[index][w][27:0]) == hit_key(id))
        count++;
    return count;
  endfunction

  function automatic bit sent_with(int index, int id);
    return hits[id].state == HIT_SENT && frame_serial_of.exists(index)
           && hits[id].frame == frame_serial_of[index];
  endfunction

  function automatic string end_bits(int index);
    if (!frame_words_of.exists(index))
      return "no frame received";
    return $sformatf("truncated %b, flushed %b (partitions 3 to 0)", triggers[index].truncated_ends,
                     triggers[index].flushed_ends);
  endfunction

  // Timely hits of partition p in the window of trigger index that no older
  // trigger owns, and how many of them its frame carried
  function automatic void window_hits(int index, int p, output int sent, output int total);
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
        if (sent_with(index, ids[j]))
          sent++;
      end
    end
  endfunction

  // One line per partition. An end word passes with its own bit set
  // (flushed or truncated, as the rule allows) or with every timely hit of
  // the window in its frame.
  function automatic int judge_trigger(string group, int index, bit flushed_ok, bit truncated_ok, string label);
    int unsent;
    unsent = 0;
    if (triggers[index].state != TRIGGER_FRAMED) begin
      fail(group, $sformatf("%s: trigger at crossing %0d has no frame (state %0d)", label,
                            triggers[index].abs_crossing, triggers[index].state));
      return 0;
    end
    for (int p = 0; p < 4; p++) begin
      int sent;
      int total;
      bit flushed;
      bit truncated;
      string text;
      window_hits(index, p, sent, total);
      flushed = triggers[index].flushed_ends[p];
      truncated = triggers[index].truncated_ends[p];
      text = $sformatf("%s: trigger at crossing %0d (window %0d..%0d) partition %0d sent %0d of %0d timely hits, truncated %0d, flushed %0d, lost %0d",
                       label, triggers[index].abs_crossing & 255, window_start(index) & 255,
                       window_end(index) & 255, p, sent, total, truncated, flushed, triggers[index].lost_field[p]);
      $display("%s", text);
      if ((flushed_ok && flushed) || (truncated_ok && truncated) || sent == total)
        pass(group);
      else
        fail(group, text);
      if (!(flushed && flushed_ok) && !(truncated && truncated_ok))
        unsent += total - sent;
    end
    return unsent;
  endfunction

  // ------------------------------------------------------------------
  // resets

  // All three domains reset together. The clk_ro and clk_link resets end
  // first, then clk_bx, whose first crossing acts as a clear.
  task automatic restart();
    clear_settings();
    reset_all();
    #(1.0);
    rst_bx_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_link_n = 1'b0;
    bx_reset_asserted();
    ro_reset_asserted();
    link_in_reset = 1;
    aligned = 0;
    have_upper = 0;
    frame_cut = in_frame;
    #(150.0);
    fork
      begin
        @(negedge clk_ro);
        rst_ro_n = 1'b1;
        repeat (3) @(posedge clk_ro);
        ro_reset_released(cycle);
        matrix_active = 1;
      end
      release_link_reset();
    join
    link_active = 1;
    repeat (4) @(posedge clk_ro);
    release_bx_reset();
    wait_crossings(3);
  endtask

  task automatic startup();
    int unsigned seed_value;
    seed_value = 3;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    $display("seed %0d", seed_value);
    verbose = $test$plusargs("verbose");
    restart();
  endtask

  task automatic assert_bx_reset();
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b0;
    bx_reset_asserted();
  endtask

  // The counter holds 0 from the second edge after the release, and the
  // model moves once that edge has passed.
  task automatic release_bx_reset();
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b1;
    repeat (2) @(posedge clk_bx);
    #(0.02);
    bx_reset_released();
    #(0.03);
  endtask

  // The derandomizer is emptied, so the receiver waits for the next header.
  task automatic assert_link_reset();
    @(negedge clk_link);
    rst_link_n = 1'b0;
    link_in_reset = 1;
    aligned = 0;
    have_upper = 0;
    frame_cut = 1;
    in_frame = 0;
    link_reset();
  endtask

  // ------------------------------------------------------------------
  // commands

  task automatic send_clear();
    symbol_queue.push_back(3'b001);
    while (symbol_queue.size() > 0)
      @(posedge clk_bx);
    #(0.05);
  endtask

  // From the reset settings, AGE_LIMIT goes to 1 first and to its value
  // last, so that the settings stay legal between packets.
  task automatic configure_from_reset(int new_latency, int new_window, int new_settle, int new_age);
    write_register(7, 1);
    if (new_window != window)
      write_register(5, new_window);
    if (new_settle != settle)
      write_register(6, new_settle);
    if (new_latency != latency)
      write_register(4, new_latency);
    write_register(7, new_age);
    wait_cycles(2 * CONFIG_DELAY);
  endtask

  // A packet whose last data symbol is sampled in the crossing returned in
  // last_symbol
  task automatic write_setting(int address, int data, output int last_symbol);
    logic [23:0] bits;
    bits = {address[7:0], data[15:0]};
    symbol_queue.push_back(3'b010);
    for (int i = 11; i >= 0; i--)
      symbol_queue.push_back({1'b1, bits[2 * i +: 2]});
    while (symbol_queue.size() > 0)
      @(posedge clk_bx);
    @(posedge clk_bx);
    #(0.05);
    last_symbol = crossing - 2;
  endtask

  task automatic wait_frames(int limit_crossings);
    int start;
    start = crossing;
    while (unresolved_triggers() > 0 && crossing - start < limit_crossings)
      wait_crossings(1);
  endtask

  // ------------------------------------------------------------------
  // verdict

  string test_name = "clear_full_rate";
  string rule_group = "";
  string rule_text = "";

  task automatic finish_bench();
    string failing;
    print_summary();
    failing = "";
    foreach (group_names[i])
      if (group_errors[group_names[i]] > 0)
        failing = {failing, failing == "" ? "" : ", ", group_names[i]};
    if (total_errors == 0)
      $display("BENCH PASS");
    else if (rule_group != "" && group_errors.exists(rule_group) && group_errors[rule_group] > 0)
      $display("BENCH FAIL %s (%s): %0d checks failed in %s", rule_group, rule_text, total_errors, failing);
    else
      $display("BENCH FAIL: %0d checks failed in %s", total_errors, failing);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clear_full_rate";
    $display("run %s, clk_ro period %0.3f ns, staging depth %0d", test_name, period_ro, eoc_pkg::STAGING_DEPTH);
    case (test_name)
      "clear_full_rate": run_full_rate(0);
      "reset_bx_full_rate": run_full_rate(1);
      "reset_bx_open": run_reset_bx_open();
      "latency_raise": run_latency_raise(20, 87, 100, 87, 39, 223, 0);
      "latency_raise_deep": run_latency_raise(100, 87, 140, 47, 40, 140, 1);
      "latency_raise_later": run_latency_raise_later();
      "latency_raise_shared": run_latency_raise_shared();
      "link_reset_expired": run_link_reset_expired();
      "latency_raise_equal_notes": run_latency_raise_equal_notes();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #(1_000_000.0);
    fail("bench", "watchdog: the run did not end in 1000 us");
    finish_bench();
  end

  // ------------------------------------------------------------------
  // clear at a merge's full rate

  // Reset settings, no trigger, and one of three loads: every double column
  // of partition 0 saturated, double columns 0 to 3 saturated (one merge at
  // its full rate), or about 5 hits a crossing in every partition. Then one
  // clear symbol, or rst_bx_n alone for 1 to 4 crossings. The clear empties
  // the buffers, so each partition must go on taking hits at three quarters
  // of its rate before the clear or more, serve every waiting request once
  // the hits stop, and send a later trigger's hits. Each round starts from a
  // reset of all three domains, because a partition that has stopped comes
  // back only with rst_ro_n.
  //
  // Right after a clear the matcher names the mark of count 154, taken at
  // count 144 of the old count, so the rounds put the clear at counts 60 to
  // 170, where that mark is 172 to 282 crossings old and lies more than 512
  // words behind the write pointer in the busier loads.
  localparam int LOAD_ALL_COLUMNS = 0;
  localparam int LOAD_ONE_MERGE = 1;
  localparam int LOAD_STEADY = 2;
  localparam int FULL_RATE_ROUNDS = 12;
  int full_rate_load [FULL_RATE_ROUNDS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 2, 2};
  int full_rate_clear_at [FULL_RATE_ROUNDS] = '{316, 338, 360, 382, 404, 426, 338, 360, 382, 360, 382, 398};
  int full_rate_reset_length [FULL_RATE_ROUNDS] = '{1, 2, 3, 4, 2, 1, 4, 3, 1, 2, 4, 1};
  localparam int MEASURE_CROSSINGS = 100;
  localparam int STEADY_HITS_PER_CROSSING = 5;
  localparam int MEASURED_LEAST = 100;

  task automatic run_full_rate(bit by_reset);
    int stopped_rounds;
    rule_group = "clear_empties";
    rule_text = "a clear empties both latency buffers and a full buffer only makes hits wait, so the partition takes hits again at once";
    startup();
    stopped_rounds = 0;
    for (int round = 0; round < FULL_RATE_ROUNDS; round++) begin
      int clear_at;
      int taken_before [4];
      int taken_after [4];
      bit stopped;
      int pending;
      longint start;
      string how;
      clear_at = full_rate_clear_at[round];
      if (round > 0)
        restart();
      truncation_allowed = 1;
      case (full_rate_load[round])
        LOAD_ALL_COLUMNS: begin
          for (int d = 0; d < 16; d++)
            saturate[0][d] = 1;
          how = "double columns 0 to 15 of partition 0 saturated";
        end
        LOAD_ONE_MERGE: begin
          for (int d = 0; d < 4; d++)
            saturate[0][d] = 1;
          how = "double columns 0 to 3 of partition 0 saturated";
        end
        default: begin
          set_all_rates(int'(real'(STEADY_HITS_PER_CROSSING) * 65536.0 * period_ro / (256.0 * 25.0)));
          how = $sformatf("every partition at %0d hits a crossing", STEADY_HITS_PER_CROSSING);
        end
      endcase
      measuring = 1;

      // rate before the clear
      wait_crossing(clear_at - MEASURE_CROSSINGS);
      taken_before = captures_partition;
      wait_crossing(clear_at);
      for (int p = 0; p < 4; p++)
        taken_before[p] = captures_partition[p] - taken_before[p];

      if (by_reset) begin
        how = $sformatf("%s, rst_bx_n for %0d crossings at count %0d", how, full_rate_reset_length[round], clear_at & 255);
        assert_bx_reset();
        wait_crossings(full_rate_reset_length[round]);
        release_bx_reset();
      end else begin
        how = $sformatf("%s, clear symbol at count %0d", how, clear_at & 255);
        send_clear();
      end

      // rate after the clear
      taken_after = captures_partition;
      wait_crossings(MEASURE_CROSSINGS);
      stopped = 0;
      for (int p = 0; p < 4; p++) begin
        taken_after[p] = captures_partition[p] - taken_after[p];
        if (taken_before[p] < MEASURED_LEAST)
          continue;
        $display("round %0d, %s: partition %0d took %0d hits in the %0d crossings before and %0d in the %0d after",
                 round, how, p, taken_before[p], MEASURE_CROSSINGS, taken_after[p], MEASURE_CROSSINGS);
        expect_true(rule_group, 4 * taken_after[p] >= 3 * taken_before[p],
                    $sformatf("round %0d, %s: partition %0d took %0d hits in %0d crossings after it, %0d before",
                              round, how, p, taken_after[p], MEASURE_CROSSINGS, taken_before[p]));
        if (4 * taken_after[p] < 3 * taken_before[p])
          stopped = 1;
      end
      stopped_rounds += stopped;

      // every waiting request served
      stop_all();
      start = cycle;
      do begin
        wait_cycles(16);
        pending = 0;
        for (int p = 0; p < 4; p++)
          pending += pending_requests[p];
      end while (pending > 0 && cycle - start < 3000);
      expect_true(rule_group, pending == 0,
                  $sformatf("round %0d, %s: %0d requests still waiting %0d cycles after the hits stopped",
                            round, how, pending, cycle - start));

      // a trigger over fresh hits in every partition
      probe_trigger(round, how);
      wait_frames(300);
      wait_link_quiet(200);
    end
    $display("%s: a partition stopped taking hits in %0d of %0d rounds", test_name, stopped_rounds, FULL_RATE_ROUNDS);
    final_checks();
  endtask

  task automatic probe_trigger(int round, string how);
    int stamp;
    int first_hit;
    int index;
    wait_crossings(1);
    wait_cycles(1);
    stamp = crossing - 1;
    first_hit = hits.size();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        hit(p, 4 * k + p, 8 + k, k, 8 * p + k);
    wait_crossing(stamp + latency);
    index = triggers.size();
    send_trigger();
    wait_crossings(window + settle + 8);
    wait_frames(200);
    for (int i = first_hit; i < hits.size(); i++)
      expect_true(rule_group, sent_with(index, i),
                  $sformatf("round %0d, %s: hit of partition %0d column %0d region %0d, stamp %0d, not sent with the trigger over it",
                            round, how, hits[i].partition, hits[i].column, hits[i].region, hits[i].stamp));
  endtask

  // ------------------------------------------------------------------
  // rst_bx_n alone while triggers are open

  // LATENCY 9, WINDOW 5, SETTLE 60 and AGE_LIMIT 179, sparse hits on every
  // column and 6 directed hits stamped in each crossing from 92 to 99.
  // Triggers at counts 101, 103 and 104 wait about 60 crossings for their
  // end moment, and rst_bx_n is asserted some crossings later. Each of them
  // must end flushed, or with every timely hit of its window. The counter
  // restarts at 0 after each release, so the rounds follow one another.
  localparam int OPEN_ROUNDS = 8;
  int open_delay [OPEN_ROUNDS] = '{10, 13, 16, 19, 22, 25, 28, 30};
  int open_length [OPEN_ROUNDS] = '{1, 6, 3, 2, 5, 4, 1, 6};
  int open_trigger_at [3] = '{101, 103, 104};
  localparam int OPEN_SPARSE_RATE = 30;

  task automatic run_reset_bx_open();
    int unsent;
    rule_group = "reset_bx_flush";
    rule_text = "the first entry after the rst_bx_n release acts as a clear and flushes every trigger still open, and a trigger that ends untruncated and unflushed has sent every timely hit of its window";
    startup();
    truncation_allowed = 0;
    configure_from_reset(9, 5, 60, 179);
    set_all_rates(OPEN_SPARSE_RATE);
    unsent = 0;
    for (int round = 0; round < OPEN_ROUNDS; round++) begin
      int index [3];
      int delay;
      int length;
      delay = open_delay[round];
      length = open_length[round];
      wait_crossing(92);

      // directed hits stamped 92 to 99
      for (int s = 92; s <= 99; s++) begin
        wait_crossing(s + 1);
        wait_cycles(1);
        for (int k = 0; k < 6; k++)
          hit(k % 4, (2 * (s - 92) + k / 4) % 16, (3 * s + k) % 16, k, (s + 7 * k) % 64);
      end

      foreach (open_trigger_at[t]) begin
        wait_crossing(open_trigger_at[t]);
        index[t] = triggers.size();
        send_trigger();
      end
      wait_crossings(delay);
      $display("round %0d: triggers at counts %0d, %0d and %0d, rst_bx_n at count %0d for %0d crossings",
               round, open_trigger_at[0], open_trigger_at[1], open_trigger_at[2], crossing & 255, length);
      assert_bx_reset();
      wait_crossings(length);
      release_bx_reset();
      wait_frames(300);
      foreach (index[t])
        unsent += judge_trigger(rule_group, index[t], 1, 0, $sformatf("round %0d", round));
    end
    $display("%s: %0d timely hits missing from end words that were neither flushed nor truncated", test_name, unsent);
    stop_all();
    wait_frames(300);
    wait_link_quiet(200);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // LATENCY raised between triggers

  // Steady sparse hits on every column at LATENCY first_latency and
  // AGE_LIMIT first_age, WINDOW 8, SETTLE 56. A trigger at count
  // first_trigger ends and its frame leaves, so no trigger is open; then
  // LATENCY goes to second_latency (AGE_LIMIT to second_age) and a second
  // trigger follows at count second_trigger, at least 4 crossings after the
  // last data symbol. It must send every timely hit of its window or end
  // truncated. The settings go back before the next round.
  localparam int RAISE_ROUNDS = 3;
  localparam int RAISE_SPARSE_RATE = 100;
  localparam int RAISE_SETTING_GAP = 4;

  task automatic run_latency_raise(int first_latency, int first_age, int second_latency, int second_age,
                                   int first_trigger, int second_trigger, bit age_first);
    int unsent;
    rule_group = "complete_untruncated";
    rule_text = "a trigger that ends without the truncated bit has sent every timely hit of its window, also after a setting changed while no trigger was open";
    startup();
    truncation_allowed = 1;
    configure_from_reset(first_latency, 8, 56, first_age);
    set_all_rates(RAISE_SPARSE_RATE);
    unsent = 0;
    for (int round = 0; round < RAISE_ROUNDS; round++) begin
      int base;
      int second;
      int last_symbol;
      int write_start;
      base = 256 * (round + 1);
      wait_crossing(base + first_trigger);
      send_trigger();
      wait_frames(200);

      // A packet's last data symbol is sampled 12 crossings after its
      // start, and the next packet starts 2 crossings after that.
      write_start = base + second_trigger - RAISE_SETTING_GAP - (second_age != first_age ? 26 : 12);
      expect_true("scenario", crossing < write_start && unresolved_triggers() == 0,
                  $sformatf("round %0d: the first trigger's frame was not out by count %0d", round, write_start & 255));
      wait_crossing(write_start);
      if (age_first && second_age != first_age)
        write_setting(7, second_age, last_symbol);
      write_setting(4, second_latency, last_symbol);
      if (!age_first && second_age != first_age)
        write_setting(7, second_age, last_symbol);
      wait_crossing(base + second_trigger);
      expect_true("scenario", crossing - last_symbol >= RAISE_SETTING_GAP,
                  $sformatf("round %0d: second trigger only %0d crossings after the last data symbol", round,
                            crossing - last_symbol));
      second = triggers.size();
      send_trigger();
      wait_frames(second_age + 40);
      $display("round %0d: trigger at count %0d with LATENCY %0d, then LATENCY %0d and a trigger at count %0d, %0d crossings after the last data symbol",
               round, first_trigger, first_latency, second_latency, second_trigger,
               triggers[second].abs_crossing - last_symbol);
      unsent += judge_trigger(rule_group, second, 0, 1, $sformatf("round %0d", round));

      // back to the first settings
      if (age_first) begin
        write_register(4, first_latency);
        if (second_age != first_age)
          write_register(7, first_age);
      end else begin
        if (second_age != first_age)
          write_register(7, first_age);
        write_register(4, first_latency);
      end
    end
    $display("%s: %0d timely hits missing from untruncated end words", test_name, unsent);
    stop_all();
    wait_frames(300);
    wait_link_quiet(200);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // a later trigger after a restore

  // LATENCY 100, WINDOW 8, SETTLE 56 and AGE_LIMIT 47 under 0.8 hits per 1000
  // region-crossings on every double column, with 4 directed hits in every
  // partition stamped 206 and 207. Trigger Y at count 248 ends and its frame
  // leaves, LATENCY goes to 140, and trigger A follows at count 33, 5
  // crossings after the last data symbol. A's window starts before Y's scan
  // had ended, so A may end truncated. Trigger B at count 90 selects stamps
  // 206 to 213, whose words lie after the release pointer of A's start and
  // before the furthest word that Y's scan reached. A restore that moved the
  // release pointer forward to that word left B's note behind it, and B ended
  // truncated without those hits. B must end untruncated with every timely
  // hit of its window.
  localparam int LATER_ROUNDS = 3;
  localparam real LATER_HITS_PER_1000 = 0.8;
  localparam int LATER_FIRST = -8;
  localparam int LATER_RESTORE = 33;
  localparam int LATER_TRIGGER = 90;
  localparam int LATER_SETTING_GAP = 5;
  int later_stamp_offsets [2] = '{0, 1};

  task automatic run_latency_raise_later();
    int unsent;
    int rate;
    rule_group = "complete_untruncated";
    rule_text = "a trigger with unchanged settings after a restore ends untruncated and sends every timely hit of its window";
    startup();
    truncation_allowed = 1;
    configure_from_reset(100, 8, 56, 47);
    rate = int'(LATER_HITS_PER_1000 * 65536.0 * period_ro / (1000.0 * 25.0));
    set_all_rates(rate);
    $display("%0d hits per 65536 region-cycles", rate);
    unsent = 0;
    for (int round = 0; round < LATER_ROUNDS; round++) begin
      int base;
      int first;
      int restore;
      int later;
      int last_symbol;
      int write_start;
      base = 256 * (round + 1);
      truncation_allowed = 1;

      // directed hits in B's window, columns of both merges
      foreach (later_stamp_offsets[i]) begin
        int stamp;
        stamp = base + LATER_TRIGGER - 140 + later_stamp_offsets[i];
        wait_crossing(stamp + 1);
        wait_cycles(1);
        for (int p = 0; p < 4; p++) begin
          hit(p, 2 * i + round % 2, (5 * i + p) % 16, i, (stamp + p) % 64);
          hit(p, 8 + 2 * i + round % 2, (7 * i + p + 3) % 16, i + 1, (stamp + p + 9) % 64);
        end
      end

      // Y, then LATENCY 140 with no trigger open
      wait_crossing(base + LATER_FIRST);
      first = triggers.size();
      send_trigger();
      wait_frames(100);
      write_start = base + LATER_RESTORE - LATER_SETTING_GAP - 12;
      expect_true("scenario", crossing < write_start && unresolved_triggers() == 0,
                  $sformatf("round %0d: Y's frame was not out by count %0d", round, write_start & 255));
      wait_crossing(write_start);
      write_setting(4, 140, last_symbol);

      // A and B
      wait_crossing(base + LATER_RESTORE);
      restore = triggers.size();
      send_trigger();
      expect_true("scenario", triggers[restore].abs_crossing - last_symbol == LATER_SETTING_GAP,
                  $sformatf("round %0d: A came %0d crossings after the last data symbol", round,
                            triggers[restore].abs_crossing - last_symbol));

      // B's end words may not carry the truncated bit
      wait_crossing(base + LATER_TRIGGER);
      truncation_allowed = 0;
      later = triggers.size();
      send_trigger();
      wait_frames(100);
      $display("round %0d: Y at count %0d with LATENCY 100, LATENCY 140, A at count %0d and B at count %0d",
               round, triggers[first].abs_crossing & 255, triggers[restore].abs_crossing & 255,
               triggers[later].abs_crossing & 255);
      void'(judge_trigger("restore", restore, 0, 1, $sformatf("round %0d, A", round)));
      unsent += judge_trigger(rule_group, later, 0, 0, $sformatf("round %0d, B", round));

      // back to LATENCY 100
      truncation_allowed = 1;
      write_register(4, 100);
    end
    $display("%s: %0d timely hits missing from B's end words", test_name, unsent);
    stop_all();
    wait_frames(300);
    wait_link_quiet(200);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // a later trigger that shares an ended window

  // LATENCY 100, WINDOW 16, SETTLE 56 and AGE_LIMIT 55 with no other load.
  // One hit stamped 84 in each of double columns 3, 9 and 14 of partition 0
  // and 9, 10 and 11 of partition 1, and in the same columns one hit stamped
  // 50 that no window holds and one stamped 94. Trigger Y at count 176
  // selects 76 to 91 and its frame leaves, LATENCY goes to 140 with the last
  // data symbol in crossing 195, trigger A at count 200 selects 60 to 75 and
  // trigger B at count 222 selects 82 to 97. A may end truncated, since its
  // note lies behind the furthest word that Y's scan reached. A ends before
  // Y's window does, so Y stays the ended window that ends latest, and B
  // must send its own hits stamped 94 and none of Y's, and end untruncated.
  // Case a leaves out the hits stamped 50, so A starts without a restore.
  // Case b puts A at count 206 (66 to 81, starting before Y's window and
  // ending inside it) and the extra hits at stamp 70, in A's window alone.
  //
  // Case c covers the crossings marked before the record. Y at count 170
  // selects 70 to 85, with its hits stamped 78, and LATENCY goes to 140 with
  // the last data symbol in crossing 180, once Y has ended. The release
  // pointer then stays on the note of crossing group 64 until about crossing
  // 222. A at count 194 selects 54 to 69, and the hits stamped 50 put its
  // note behind that pointer and behind the furthest word of Y's scan, so A
  // ends truncated and sends nothing. Trigger C at count 206 selects 66 to
  // 81 and has its note on the release pointer, so it must end untruncated.
  // C shares 66 to 69 with A's window, where each column has one hit stamped
  // 67, and 70 to 81 with Y's. Y stays the record and A's crossings are
  // marked before it, so C must send neither the hits stamped 67 nor Y's.
  //
  // Each case starts from a reset of all three domains.
  localparam int SHARED_CASES = 4;
  localparam int SHARED_HITS = 6;
  string shared_case_name [SHARED_CASES] = '{"main", "a", "b", "c"};
  string shared_later_name [SHARED_CASES] = '{"B", "B", "B", "C"};
  int shared_first_at [SHARED_CASES] = '{176, 176, 176, 170};
  int shared_last_symbol [SHARED_CASES] = '{195, 195, 195, 180};
  int shared_restore_at [SHARED_CASES] = '{200, 200, 206, 194};
  int shared_later_at [SHARED_CASES] = '{222, 222, 222, 206};
  int shared_extra_stamp [SHARED_CASES] = '{50, -1, 70, 50};
  int shared_marked_stamp [SHARED_CASES] = '{-1, -1, -1, 67};
  int shared_stamp [SHARED_CASES] = '{84, 84, 84, 78};
  int shared_own_stamp [SHARED_CASES] = '{94, 94, 94, -1};
  int shared_partition [SHARED_HITS] = '{0, 0, 0, 1, 1, 1};
  int shared_column [SHARED_HITS] = '{3, 9, 14, 9, 10, 11};
  int shared_symbol_seen;
  int shared_ends_seen;

  // End words of trigger index that the link has delivered, in its whole
  // frame or in the frame still arriving
  function automatic int ends_received(int index);
    int count;
    if (frame_words_of.exists(index))
      return 4;
    if (!in_frame || frame_words.size() == 0 || match_trigger(int'(frame_words[0][27:20])) != index)
      return 0;
    count = 0;
    foreach (frame_words[w])
      if (frame_words[w][31:28] == WORD_END)
        count++;
    return count;
  endfunction

  // Hits from first_hit on with the given stamp that trigger index's frame
  // carried
  function automatic int carried_stamped(int index, int first_hit, int stamp);
    int count;
    count = 0;
    for (int i = first_hit; i < hits.size(); i++)
      if (hits[i].abs_stamp == stamp)
        count += carried(index, i);
    return count;
  endfunction

  // six hits, one in each column
  function automatic void shared_hits(int round, int region, int pixel, int charge);
    foreach (shared_column[k])
      hit(shared_partition[k], shared_column[k], (5 * k + region) % 16, k + pixel, (16 * round + 3 * k + charge) % 64);
  endfunction

  task automatic run_latency_raise_shared();
    int resent;
    int marked_sent;
    rule_group = "sent_once";
    rule_text = "a hit goes out at most once, and a hit inside the window of a trigger that has ended is not sent again";
    startup();
    resent = 0;
    marked_sent = 0;
    for (int round = 0; round < SHARED_CASES; round++) begin
      int base;
      int first_hit;
      int first;
      int restore;
      int later;
      int last_symbol;
      int own [$];
      int carried_total;
      int marked_carried;
      int marked_stamp;
      string name;
      string later_name;
      base = 256;
      name = $sformatf("case %s", shared_case_name[round]);
      later_name = shared_later_name[round];
      marked_stamp = shared_marked_stamp[round];
      if (round > 0)
        restart();
      truncation_allowed = 0;
      configure_from_reset(100, 16, 56, 55);
      first_hit = hits.size();

      // directed hits in stamp order
      if (shared_extra_stamp[round] >= 0) begin
        wait_crossing(base + shared_extra_stamp[round] + 1);
        wait_cycles(1);
        shared_hits(round, 9, 0, 1);
      end
      if (marked_stamp >= 0) begin
        wait_crossing(base + marked_stamp + 1);
        wait_cycles(1);
        shared_hits(round, 12, 10, 3);
      end
      wait_crossing(base + shared_stamp[round] + 1);
      wait_cycles(1);
      shared_hits(round, 2, 8, 0);
      if (shared_own_stamp[round] >= 0) begin
        wait_crossing(base + shared_own_stamp[round] + 1);
        wait_cycles(1);
        shared_hits(round, 5, 4, 2);
      end

      // Y at LATENCY 100, and a packet for LATENCY 140 that may start
      // before Y
      first = triggers.size();
      fork
        begin
          wait_crossing(base + shared_last_symbol[round] - 12);
          write_setting(4, 140, shared_symbol_seen);
        end
        begin
          wait_crossing(base + shared_first_at[round]);
          send_trigger();
        end
        begin
          wait_crossing(base + shared_last_symbol[round]);
          shared_ends_seen = ends_received(first);
        end
      join
      last_symbol = shared_symbol_seen;
      expect_true("scenario", last_symbol == base + shared_last_symbol[round],
                  $sformatf("%s: last data symbol in crossing %0d", name, last_symbol & 255));
      expect_true("scenario", triggers.size() == first + 1 && triggers[first].abs_crossing == base + shared_first_at[round],
                  $sformatf("%s: Y was not sent at count %0d", name, shared_first_at[round]));

      // Y must have ended before the write takes effect. The bench sees its
      // end words only on the link, 15 to 18 crossings after Y, so case c,
      // whose write comes sooner, is not judged here. A write that came while
      // Y was still open would leave C truncated, which the judgement below
      // fails.
      $display("%s: %0d of Y's end words in by the last data symbol in crossing %0d", name, shared_ends_seen,
               last_symbol & 255);
      if (shared_case_name[round] != "c")
        expect_true("scenario", shared_ends_seen == 4,
                    $sformatf("%s: %0d of Y's end words in by the last data symbol in crossing %0d", name,
                              shared_ends_seen, last_symbol & 255));

      // A may end truncated, the later trigger may not
      wait_crossing(base + shared_restore_at[round]);
      if (frame_crossing_of.exists(first))
        $display("%s: Y's frame out in crossing %0d, %0d crossings after Y", name, frame_crossing_of[first] & 255,
                 frame_crossing_of[first] - triggers[first].abs_crossing);
      truncation_allowed = 1;
      restore = triggers.size();
      send_trigger();
      truncation_allowed = 0;
      wait_crossing(base + shared_later_at[round]);
      later = triggers.size();
      send_trigger();
      wait_frames(100);
      $display("%s: Y at count %0d with LATENCY 100, LATENCY 140, A at count %0d and %s at count %0d",
               name, triggers[first].abs_crossing & 255, triggers[restore].abs_crossing & 255, later_name,
               triggers[later].abs_crossing & 255);
      void'(judge_trigger(rule_group, first, 0, 0, $sformatf("%s, Y", name)));
      void'(judge_trigger("restore", restore, 0, 1, $sformatf("%s, A", name)));
      void'(judge_trigger(rule_group, later, 0, 0, $sformatf("%s, %s", name, later_name)));
      expect_true("untruncated", triggers[first].truncated_ends == 0,
                  $sformatf("%s: Y ended truncated (end words of partitions 3 to 0: %b)", name, triggers[first].truncated_ends));
      expect_true("untruncated", triggers[later].truncated_ends == 0,
                  $sformatf("%s: %s ended truncated (end words of partitions 3 to 0: %b)", name, later_name,
                            triggers[later].truncated_ends));

      // B's own hits
      if (shared_own_stamp[round] >= 0)
        for (int p = 0; p < 2; p++) begin
          int sent;
          int total;
          window_hits(later, p, sent, total);
          expect_true("scenario", total == 3,
                      $sformatf("%s: %0d timely hits of B's own in partition %0d, 3 expected", name, total, p));
        end

      // A truncated without the marked hits, so that only the marks keep
      // them out of C's frame
      if (marked_stamp >= 0) begin
        int taken;
        taken = carried_stamped(restore, first_hit, base + marked_stamp);
        $display("%s: A's frame carried %0d of the %0d hits stamped %0d", name, taken, SHARED_HITS, marked_stamp);
        expect_true("scenario", triggers[restore].truncated_ends[1:0] == 2'b11,
                    $sformatf("%s: A ended untruncated in partition 0 or 1 (end words of partitions 3 to 0: %b)", name,
                              triggers[restore].truncated_ends));
        expect_true("scenario", taken == 0,
                    $sformatf("%s: A's frame carried %0d of the hits stamped %0d", name, taken, marked_stamp));
      end

      // Y's own hits, and how many of them and of the marked hits the later
      // trigger's frame carried
      for (int i = first_hit; i < hits.size(); i++)
        if (hits[i].abs_stamp == base + shared_stamp[round] && sent_with(first, i))
          own.push_back(i);
      expect_true("scenario", own.size() == SHARED_HITS,
                  $sformatf("%s: Y's frame carried %0d of the %0d hits stamped %0d", name, own.size(),
                            SHARED_HITS, shared_stamp[round]));
      carried_total = 0;
      foreach (own[i])
        carried_total += carried(later, own[i]);
      if (marked_stamp >= 0) begin
        marked_carried = carried_stamped(later, first_hit, base + marked_stamp);
        $display("%s: %s's frame carried %0d of Y's %0d hits and %0d of the %0d hits stamped %0d", name, later_name,
                 carried_total, own.size(), marked_carried, SHARED_HITS, marked_stamp);
        expect_true(rule_group, marked_carried == 0,
                    $sformatf("%s: %s's frame carried %0d of the hits stamped %0d", name, later_name, marked_carried,
                              marked_stamp));
        marked_sent += marked_carried;
      end else begin
        $display("%s: %s's frame carried %0d of Y's %0d hits", name, later_name, carried_total, own.size());
      end
      expect_true(rule_group, carried_total == 0,
                  $sformatf("%s: %s's frame carried %0d of Y's %0d hits", name, later_name, carried_total, own.size()));
      resent += carried_total;
      wait_link_quiet(200);
    end
    $display("%s: %0d of Y's hits and %0d hits of A's marked crossings sent with the later trigger", test_name, resent,
             marked_sent);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // a long link reset with triggers queued

  // Reset settings and light random hits in every double column, each
  // column at a rate of its own. Triggers at counts 83, 91 and 100, then
  // rst_link_n from 4 crossings after the last of them, for 164 crossings in
  // case a and 420 in case b. The frame builder stops, the partitions run
  // out of credit and the queued triggers reach their age limit while they
  // wait, so in most partitions the trigger of count 100 becomes the head
  // about 276 crossings after its window start in case a and about 532 in
  // case b. Triggers at
  // counts 14, 16 and 18 follow in the 2nd, 4th and 6th crossings after the
  // release and select 170 to 177, 172 to 179 and 174 to 181. Each sends
  // every timely hit of its window that no older one of them holds, so count
  // 16's frame holds only hits stamped 178 and 179 and count 18's only 180
  // and 181, and no hit goes out twice. Counts 14 and 16 must end
  // untruncated. Count 18 may reach its age limit, because it waits behind
  // the scans of counts 14 and 16.
  //
  // Columns take 4 to 8 hits per 1000 region-crossings in case a and 4 to 7
  // in case b. With up to 14, two scans take long enough that count 16 can
  // reach its age limit as well. In case b the first head keeps about 540
  // crossings of words unreleased, which still fit in a buffer at these
  // rates. A full buffer would hold hits in the matrix for longer than their
  // stamps can tell apart.
  localparam int EXPIRED_ROUNDS = 6;
  string expired_case_name [EXPIRED_ROUNDS] = '{"a", "a", "a", "b", "b", "b"};
  int expired_reset_length [EXPIRED_ROUNDS] = '{164, 164, 164, 420, 420, 420};
  int expired_least_rate [EXPIRED_ROUNDS] = '{4, 4, 4, 4, 4, 4};
  int expired_most_rate [EXPIRED_ROUNDS] = '{8, 8, 8, 7, 7, 7};
  int expired_queued_at [3] = '{83, 91, 100};
  int expired_later_after [3] = '{2, 4, 6};
  localparam int EXPIRED_RESET_DELAY = 4;

  // Hit words of trigger later's frame whose key trigger earlier's frame
  // also carried
  function automatic int common_words(int earlier, int later);
    int keys [int];
    int count;
    count = 0;
    if (!frame_words_of.exists(earlier) || !frame_words_of.exists(later))
      return 0;
    foreach (frame_words_of[earlier][w])
      if (frame_words_of[earlier][w][31:28] == WORD_HIT)
        keys[int'(frame_words_of[earlier][w][27:0])] = 1;
    foreach (frame_words_of[later][w])
      if (frame_words_of[later][w][31:28] == WORD_HIT && keys.exists(int'(frame_words_of[later][w][27:0])))
        count++;
    return count;
  endfunction

  // Hit words of trigger index's frame stamped outside first to last
  // (8-bit counts) that none of the earlier triggers' frames carried
  function automatic int foreign_words(int index, int first, int last, int earlier [$]);
    int keys [int];
    int count;
    count = 0;
    if (!frame_words_of.exists(index))
      return 0;
    foreach (earlier[e])
      if (frame_words_of.exists(earlier[e]))
        foreach (frame_words_of[earlier[e]][w])
          if (frame_words_of[earlier[e]][w][31:28] == WORD_HIT)
            keys[int'(frame_words_of[earlier[e]][w][27:0])] = 1;
    foreach (frame_words_of[index][w]) begin
      logic [31:0] word;
      int offset;
      word = frame_words_of[index][w];
      offset = (int'(word[13:6]) - first) & 255;
      if (word[31:28] == WORD_HIT && offset > ((last - first) & 255) && !keys.exists(int'(word[27:0])))
        count++;
    end
    return count;
  endfunction

  task automatic run_link_reset_expired();
    int unsigned first_seed;
    int resent_rounds;
    rule_group = "sent_once";
    rule_text = "a hit goes out at most once, with the oldest accepted trigger whose window holds its stamp";
    first_seed = 3;
    void'($value$plusargs("seed=%d", first_seed));
    startup();
    resent_rounds = 0;
    for (int round = 0; round < EXPIRED_ROUNDS; round++) begin
      int base;
      int first_hit;
      int resent_before;
      int asserted_at;
      int released_at;
      int queued [3];
      int later [3];
      int own_first [3];
      int earlier [$];
      int untimely;
      int longest;
      int shared_stamps;
      string name;
      base = 256;
      name = $sformatf("case %s, seed %0d", expired_case_name[round], first_seed + round);
      if (round > 0)
        restart();
      seed(first_seed + round);
      truncation_allowed = 1;
      first_hit = hits.size();
      resent_before = resent_total;
      earlier.delete();

      // a rate of its own for every double column
      for (int p = 0; p < 4; p++)
        for (int d = 0; d < 16; d++) begin
          real per_1000;
          per_1000 = expired_least_rate[round]
                     + (expired_most_rate[round] - expired_least_rate[round]) * random_below(1001) / 1000.0;
          hit_rate[p][d] = int'(per_1000 * 65536.0 * period_ro / (1000.0 * 25.0));
        end

      // three triggers, then the link reset
      foreach (expired_queued_at[t]) begin
        wait_crossing(base + expired_queued_at[t]);
        queued[t] = triggers.size();
        send_trigger();
      end
      wait_crossing(base + expired_queued_at[2] + EXPIRED_RESET_DELAY);
      asserted_at = crossing;
      assert_link_reset();
      wait_crossing(asserted_at + expired_reset_length[round]);
      released_at = crossing;
      release_link_reset();

      // three triggers after the release, the last of which may end truncated
      foreach (expired_later_after[t]) begin
        wait_crossing(released_at + expired_later_after[t]);
        truncation_allowed = t == 2;
        later[t] = triggers.size();
        send_trigger();
      end
      truncation_allowed = 1;
      wait_frames(300);
      $display("%s: triggers at counts %0d, %0d and %0d, rst_link_n from count %0d for %0d crossings, triggers at counts %0d, %0d and %0d",
               name, triggers[queued[0]].abs_crossing & 255, triggers[queued[1]].abs_crossing & 255,
               triggers[queued[2]].abs_crossing & 255, asserted_at & 255, released_at - asserted_at,
               triggers[later[0]].abs_crossing & 255, triggers[later[1]].abs_crossing & 255,
               triggers[later[2]].abs_crossing & 255);
      foreach (queued[t])
        $display("%s: trigger of count %0d: %s", name, triggers[queued[t]].abs_crossing & 255, end_bits(queued[t]));
      foreach (later[t])
        if (frame_words_of.exists(later[t]))
          $display("%s: the frame of count %0d in %0d crossings after its trigger", name,
                   triggers[later[t]].abs_crossing & 255, frame_crossing_of[later[t]] - triggers[later[t]].abs_crossing);

      // A partition in which the trigger of count 100 reached its age limit
      // has it end truncated. The ports do not tell whether it was still
      // queued then, and a partition with few hits in its window can finish
      // the scan before credit runs out. The bench sees the end words only
      // when the frame's header comes after the release, since an earlier
      // one is emptied with the derandomizer.
      if (frame_words_of.exists(queued[2]))
        expect_true("scenario", triggers[queued[2]].truncated_ends != 4'b0000,
                    $sformatf("%s: the trigger of count %0d ended untruncated in every partition", name,
                              triggers[queued[2]].abs_crossing & 255));
      else
        $display("%s: the frame of count %0d left before the link reset or was emptied with it", name,
                 triggers[queued[2]].abs_crossing & 255);

      // every hit of the three windows captured in time
      untimely = 0;
      longest = 0;
      for (int i = first_hit; i < hits.size(); i++) begin
        int delay;
        if (hits[i].state != HIT_CAPTURED && hits[i].state != HIT_SENT)
          continue;
        delay = hits[i].capture_abs - hits[i].abs_stamp;
        if (delay > longest)
          longest = delay;
        if (hits[i].abs_stamp >= window_start(later[0]) && hits[i].abs_stamp <= window_end(later[2])
            && delay > settle - TIMELY_MARGIN)
          untimely++;
      end
      $display("%s: longest wait from stamp to capture %0d crossings", name, longest);
      expect_true("scenario", untimely == 0,
                  $sformatf("%s: %0d hits stamped %0d to %0d captured more than %0d crossings after their stamp",
                            name, untimely, window_start(later[0]) & 255, window_end(later[2]) & 255,
                            settle - TIMELY_MARGIN));

      // every timely hit once, counts 14 and 16 untruncated
      foreach (later[t]) begin
        void'(judge_trigger("complete", later[t], 0, t == 2, $sformatf("%s", name)));
        if (t < 2)
          expect_true("untruncated", frame_words_of.exists(later[t]) && triggers[later[t]].truncated_ends == 0,
                      $sformatf("%s: the trigger of count %0d ended truncated (%s)", name,
                                triggers[later[t]].abs_crossing & 255, end_bits(later[t])));
      end

      // count 14's hits of 172 to 177 only in its own frame
      shared_stamps = 0;
      if (frame_words_of.exists(later[0]))
        foreach (frame_words_of[later[0]][w]) begin
          int offset;
          offset = (int'(frame_words_of[later[0]][w][13:6]) - window_start(later[1])) & 255;
          if (frame_words_of[later[0]][w][31:28] == WORD_HIT && offset < 6)
            shared_stamps++;
        end
      $display("%s: the frame of count %0d carried %0d hits stamped %0d to %0d", name,
               triggers[later[0]].abs_crossing & 255, shared_stamps, window_start(later[1]) & 255,
               (window_start(later[1]) + 5) & 255);
      expect_true("scenario", shared_stamps > 0,
                  $sformatf("%s: the frame of count %0d carried no hit stamped %0d to %0d", name,
                            triggers[later[0]].abs_crossing & 255, window_start(later[1]) & 255,
                            (window_start(later[1]) + 5) & 255));
      for (int t = 1; t < 3; t++) begin
        int common;
        int foreign;
        int first_own;
        int last_own;
        common = 0;
        for (int e = 0; e < t; e++)
          common += common_words(later[e], later[t]);
        earlier.push_back(later[t - 1]);
        first_own = window_end(later[t - 1]) + 1;
        last_own = window_end(later[t]);
        foreign = foreign_words(later[t], first_own & 255, last_own & 255, earlier);
        $display("%s: the frame of count %0d carried %0d hits of earlier frames and %0d others stamped outside %0d to %0d",
                 name, triggers[later[t]].abs_crossing & 255, common, foreign, first_own & 255, last_own & 255);
        expect_true(rule_group, common == 0,
                    $sformatf("%s: the frame of count %0d carried %0d hits that the frame of count %0d%s carried",
                              name, triggers[later[t]].abs_crossing & 255, common, triggers[later[0]].abs_crossing & 255,
                              t == 2 ? $sformatf(" or %0d", triggers[later[1]].abs_crossing & 255) : ""));
        expect_true(rule_group, foreign == 0,
                    $sformatf("%s: the frame of count %0d carried %0d hits stamped outside %0d to %0d", name,
                              triggers[later[t]].abs_crossing & 255, foreign, first_own & 255, last_own & 255));
      end

      // no hit twice in any frame of the round
      $display("%s: %0d hit words went out a second time", name, resent_total - resent_before);
      expect_true(rule_group, resent_total == resent_before,
                  $sformatf("%s: %0d hit words went out a second time", name, resent_total - resent_before));
      if (resent_total != resent_before)
        resent_rounds++;
      stop_all();
      wait_frames(300);
      wait_link_quiet(200);
    end
    $display("%s: hits went out twice in %0d of %0d rounds", test_name, resent_rounds, EXPIRED_ROUNDS);
    final_checks();
  endtask

  // ------------------------------------------------------------------
  // a raise of LATENCY with equal start notes

  // LATENCY 100, WINDOW 16, SETTLE 56 and AGE_LIMIT 45 with no other load.
  // One hit stamped 85 in each of double columns 6, 7 and 8 of partition 0
  // and 8, 9 and 10 of partition 3, whose regions hold their requests back
  // until count 114 (the matrix model's request delay), so that nothing is
  // written before then. One hit stamped 116 in each of double columns 5, 10
  // and 15 of partition 0 and 5, 6 and 7 of partition 3. Trigger A at count
  // 176 selects 76 to 91, trigger Y at count 208 selects 108 to 123, and
  // both frames leave the link. LATENCY goes to 150 with a packet in the
  // crossings 216 to 228, and trigger B at count 232 selects 82 to 97. A
  // must send the hits stamped 85 and Y those stamped 116, both untruncated.
  // A has ended, so B must send none of A's hits, and it has none of its
  // own. B may end truncated.
  localparam int EQUAL_HITS = 6;
  int equal_partition [EQUAL_HITS] = '{0, 0, 0, 3, 3, 3};
  int equal_late_column [EQUAL_HITS] = '{6, 7, 8, 8, 9, 10};
  int equal_own_column [EQUAL_HITS] = '{5, 10, 15, 5, 6, 7};
  localparam int EQUAL_LATE_STAMP = 85;
  localparam int EQUAL_REQUEST = 114;
  localparam int EQUAL_OWN_STAMP = 116;
  localparam int EQUAL_FIRST = 176;
  localparam int EQUAL_SECOND = 208;
  localparam int EQUAL_WRITE = 216;
  localparam int EQUAL_LAST_SYMBOL = 228;
  localparam int EQUAL_LATER = 232;
  localparam int EQUAL_LATE_REGION = 3;
  int equal_request_seen [EQUAL_HITS];
  int equal_symbol_seen;
  int equal_ends_seen;

  // Crossing in which each held request is first high at the matrix port
  task automatic watch_held_requests(int limit);
    bit all_seen;
    foreach (equal_request_seen[k])
      equal_request_seen[k] = -1;
    do begin
      wait_cycles(1);
      all_seen = 1;
      foreach (equal_partition[k]) begin
        if (equal_request_seen[k] < 0
            && mx_req[equal_partition[k]][16 * equal_late_column[k] + EQUAL_LATE_REGION] === 1'b1)
          equal_request_seen[k] = crossing;
        if (equal_request_seen[k] < 0)
          all_seen = 0;
      end
    end while (!all_seen && crossing < limit);
  endtask

  task automatic run_latency_raise_equal_notes();
    int base;
    int first_hit;
    int resent_before;
    int delay;
    int first;
    int second;
    int later;
    int late [$];
    int own [$];
    int early;
    int late_sent;
    int own_sent;
    int carried_late;
    int later_words;
    rule_group = "sent_once";
    rule_text = "a hit inside the window of a trigger that has already ended is not sent, and a hit goes out at most once";
    startup();
    truncation_allowed = 0;
    configure_from_reset(100, 16, 56, 45);
    base = 256;
    first_hit = hits.size();
    resent_before = resent_total;

    // hits stamped 85, held in the matrix until count 114
    wait_crossing(base + EQUAL_LATE_STAMP + 1);
    wait_cycles(1);
    delay = $rtoi(((base + EQUAL_REQUEST - crossing) * 25.0 + 12.5) / period_ro) - 2;
    foreach (equal_partition[k])
      hit(equal_partition[k], equal_late_column[k], EQUAL_LATE_REGION, k, 5 * k + 1, delay);
    fork
      watch_held_requests(base + EQUAL_REQUEST + 4);
    join_none

    // hits stamped 116
    wait_crossing(base + EQUAL_OWN_STAMP + 1);
    wait_cycles(1);
    foreach (equal_partition[k])
      hit(equal_partition[k], equal_own_column[k], 2 * k + 1, k + 6, 5 * k + 3);

    // A and Y at LATENCY 100
    wait_crossing(base + EQUAL_FIRST);
    first = triggers.size();
    send_trigger();
    wait_crossing(base + EQUAL_SECOND);
    second = triggers.size();
    send_trigger();

    // LATENCY 150 once both frames are out
    fork
      begin
        wait_crossing(base + EQUAL_WRITE);
        write_setting(4, 150, equal_symbol_seen);
      end
      begin
        wait_crossing(base + EQUAL_LAST_SYMBOL);
        equal_ends_seen = ends_received(second);
      end
    join
    expect_true("scenario", equal_symbol_seen == base + EQUAL_LAST_SYMBOL,
                $sformatf("last data symbol in crossing %0d", equal_symbol_seen & 255));
    $display("A's frame out in crossing %0d, %0d of Y's end words in by the last data symbol in crossing %0d",
             frame_crossing_of.exists(first) ? frame_crossing_of[first] & 255 : -1, equal_ends_seen,
             equal_symbol_seen & 255);
    expect_true("scenario", frame_words_of.exists(first) && frame_crossing_of[first] <= base + EQUAL_LAST_SYMBOL
                            && equal_ends_seen == 4,
                $sformatf("A's frame or Y's end words not in by the last data symbol in crossing %0d",
                          equal_symbol_seen & 255));

    // B, which may end truncated
    wait_crossing(base + EQUAL_LATER);
    truncation_allowed = 1;
    later = triggers.size();
    send_trigger();
    truncation_allowed = 0;
    wait_frames(150);
    $display("A at count %0d (window %0d..%0d) and Y at count %0d (window %0d..%0d) with LATENCY 100, B at count %0d (window %0d..%0d) with LATENCY %0d",
             triggers[first].abs_crossing & 255, window_start(first) & 255, window_end(first) & 255,
             triggers[second].abs_crossing & 255, window_start(second) & 255, window_end(second) & 255,
             triggers[later].abs_crossing & 255, window_start(later) & 255, window_end(later) & 255,
             triggers[later].latency);
    expect_true("scenario", window_start(later) == base + 82 && triggers[later].latency == 150,
                $sformatf("B selects %0d to %0d", window_start(later) & 255, window_end(later) & 255));

    // held requests and captures
    $display("held requests first high in crossings %0d, %0d, %0d, %0d, %0d and %0d", equal_request_seen[0] & 255,
             equal_request_seen[1] & 255, equal_request_seen[2] & 255, equal_request_seen[3] & 255,
             equal_request_seen[4] & 255, equal_request_seen[5] & 255);
    foreach (equal_partition[k])
      expect_true("scenario", equal_request_seen[k] == base + EQUAL_REQUEST,
                  $sformatf("partition %0d column %0d region %0d raised its request in crossing %0d", equal_partition[k],
                            equal_late_column[k], EQUAL_LATE_REGION, equal_request_seen[k] & 255));
    early = 0;
    for (int i = first_hit; i < hits.size(); i++) begin
      if (hits[i].state != HIT_CAPTURED && hits[i].state != HIT_SENT)
        continue;
      if (hits[i].capture_abs < base + EQUAL_REQUEST)
        early++;
      if (hits[i].abs_stamp == base + EQUAL_LATE_STAMP)
        late.push_back(i);
      else if (hits[i].abs_stamp == base + EQUAL_OWN_STAMP)
        own.push_back(i);
    end
    expect_true("scenario", early == 0 && late.size() == EQUAL_HITS && own.size() == EQUAL_HITS,
                $sformatf("%0d hits captured before count %0d, %0d hits stamped %0d and %0d stamped %0d captured", early,
                          EQUAL_REQUEST, late.size(), EQUAL_LATE_STAMP, own.size(), EQUAL_OWN_STAMP));
    // The ports do not show the buffers, so that B's note is the release
    // pointer rests on the captures above.
    $display("nothing written before count %0d, so B's note is the release pointer (not seen at the ports)", EQUAL_REQUEST);

    // A and Y send their own hits, untruncated
    void'(judge_trigger("complete", first, 0, 0, "A"));
    void'(judge_trigger("complete", second, 0, 0, "Y"));
    late_sent = 0;
    foreach (late[k])
      late_sent += sent_with(first, late[k]);
    own_sent = 0;
    foreach (own[k])
      own_sent += sent_with(second, own[k]);
    $display("A's frame carried %0d of the %0d hits stamped %0d, Y's %0d of the %0d stamped %0d", late_sent, late.size(),
             EQUAL_LATE_STAMP, own_sent, own.size(), EQUAL_OWN_STAMP);
    expect_true("complete", late_sent == EQUAL_HITS,
                $sformatf("A's frame carried %0d of the %0d hits stamped %0d", late_sent, EQUAL_HITS, EQUAL_LATE_STAMP));
    expect_true("complete", own_sent == EQUAL_HITS,
                $sformatf("Y's frame carried %0d of the %0d hits stamped %0d", own_sent, EQUAL_HITS, EQUAL_OWN_STAMP));
    expect_true("untruncated", frame_words_of.exists(first) && triggers[first].truncated_ends == 0,
                $sformatf("A ended truncated (%s)", end_bits(first)));
    expect_true("untruncated", frame_words_of.exists(second) && triggers[second].truncated_ends == 0,
                $sformatf("Y ended truncated (%s)", end_bits(second)));

    // B sends none of A's hits and has none of its own
    void'(judge_trigger(rule_group, later, 0, 1, "B"));
    carried_late = 0;
    foreach (late[k])
      carried_late += carried(later, late[k]);
    later_words = 0;
    if (frame_words_of.exists(later))
      foreach (frame_words_of[later][w])
        if (frame_words_of[later][w][31:28] == WORD_HIT)
          later_words++;
    $display("B's frame carried %0d hit words, %0d of them A's hits stamped %0d; B %s", later_words, carried_late,
             EQUAL_LATE_STAMP, end_bits(later));
    expect_true(rule_group, frame_words_of.exists(later), "B has no frame");
    expect_true(rule_group, carried_late == 0,
                $sformatf("B's frame carried %0d of A's %0d hits stamped %0d", carried_late, late.size(), EQUAL_LATE_STAMP));
    expect_true(rule_group, later_words == carried_late,
                $sformatf("B's frame carried %0d hit words that are not A's", later_words - carried_late));
    expect_true(rule_group, resent_total == resent_before,
                $sformatf("%0d hit words went out a second time", resent_total - resent_before));
    stop_all();
    wait_frames(300);
    wait_link_quiet(200);
    final_checks();
  endtask

endmodule
