// Release, restore and lost-count pointers of the trigger matcher, at eoc_top's ports
`timescale 1ns/1ps

module eoc_pointer_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"
  `include "eoc_bench_sequences.svh"

  // ------------------------------------------------------------------
  // frames

  // frame serial (as the model numbers checked frames) of each trigger
  int frame_serial_of [int];

  function automatic void frame_received(logic [31:0] words[$]);
    int index;
    index = match_trigger(int'(words[0][27:20]));
    if (index >= 0)
      frame_serial_of[index] = frames_checked + 1;
  endfunction

  function automatic bit sent_with(int index, int id);
    return hits[id].state == HIT_SENT && frame_serial_of.exists(index)
           && hits[id].frame == frame_serial_of[index];
  endfunction

  function automatic string trigger_text(int index);
    return $sformatf("trigger at crossing %0d (window %0d..%0d)", triggers[index].abs_crossing,
                     window_start(index), window_end(index));
  endfunction

  function automatic string hit_text(int id);
    return $sformatf("p%0d c%0d r%0d stamp %0d (crossing %0d)", hits[id].partition, hits[id].column,
                     hits[id].region, hits[id].stamp, hits[id].abs_stamp);
  endfunction

  // Each of the given hits must have gone out with trigger index.
  function automatic void expect_sent(string group, int index, int ids[$], string label);
    foreach (ids[k])
      expect_true(group, sent_with(index, ids[k]),
                  $sformatf("%s: hit %s did not go out with the %s", label, hit_text(ids[k]), trigger_text(index)));
  endfunction

  // Every partition ends the trigger with neither the truncated nor the
  // flushed bit.
  function automatic void expect_whole(string group, int index, string label);
    if (triggers[index].state != TRIGGER_FRAMED) begin
      fail(group, $sformatf("%s: %s has no frame", label, trigger_text(index)));
      return;
    end
    for (int p = 0; p < 4; p++)
      expect_true(group, !triggers[index].truncated_ends[p] && !triggers[index].flushed_ends[p],
                  $sformatf("%s: %s ended partition %0d with truncated %0d and flushed %0d", label,
                            trigger_text(index), p, triggers[index].truncated_ends[p],
                            triggers[index].flushed_ends[p]));
  endfunction

  // ------------------------------------------------------------------
  // stimulus helpers

  int next_charge = 0;

  // One directed hit in each chosen partition and half (double columns
  // column and column + 8), latched in the crossing now in progress, so stamped one crossing earlier. The ids come back once the
  // matrix has made them.
  task automatic place_hits(int column, int region, int delay, output int ids[$], input bit [1:0] halves = 2'b11,
                              input bit [3:0] partitions = 4'b1111);
    int first;
    int count;
    first = directed_ids.size();
    count = 0;
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        if (halves[h] && partitions[p]) begin
          hit(p, column + 8 * h, region, region, next_charge, delay);
          next_charge = (next_charge + 1) % 64;
          count++;
        end
    wait_cycles(3);
    ids.delete();
    for (int k = first; k < directed_ids.size(); k++)
      ids.push_back(directed_ids[k]);
    expect_true("scenario", ids.size() == count,
                $sformatf("%0d of %0d directed hits made in crossing %0d", ids.size(), count, crossing));
  endtask

  function automatic bit stamps_inside(int ids[$], int first, int last);
    foreach (ids[k])
      if (hits[ids[k]].abs_stamp < first || hits[ids[k]].abs_stamp > last)
        return 0;
    return 1;
  endfunction

  task automatic wait_frames(int limit_crossings);
    int start;
    start = crossing;
    while (unresolved_triggers() > 0 && crossing - start < limit_crossings)
      wait_crossings(1);
  endtask

  // The link's write side stops the frame builder, so the partitions'
  // FIFOs fill and no credit returns until the release.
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

  task automatic send_clear();
    symbol_queue.push_back(3'b001);
    while (symbol_queue.size() > 0)
      @(posedge clk_bx);
    #(0.05);
  endtask

  // ------------------------------------------------------------------
  // runs

  string test_name = "overlap_span";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "overlap_span";
    $display("run %s, clk_ro period %0.3f ns, staging depth %0d", test_name, period_ro, eoc_pkg::STAGING_DEPTH);
    case (test_name)
      "overlap_span": run_overlap_span();
      "restore_raise": run_restore_raise();
      "lost_share": run_lost_share();
      "clear_in_start": run_clear_in_start();
      "held_release": run_held_release();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("bench", "watchdog: the run did not end in 400 us");
    end_run();
  end

  // ------------------------------------------------------------------
  // span of the last ended window

  // LATENCY 100, WINDOW 71, SETTLE 56. Trigger Z at crossing T selects
  // T - 100 to T - 30 and ends at about T + 27. Trigger A at T + 60 selects
  // T - 40 to T + 30, which shares 11 crossings with Z's window, and starts
  // about 33 crossings after Z ended. Hits stamped in the shared crossings
  // go out with Z alone, the others with the trigger whose window holds
  // them.
  localparam int SPAN_ROUNDS = 2;

  task automatic run_overlap_span();
    startup();
    configure(100, 71, 56, 87);
    for (int round = 0; round < SPAN_ROUNDS; round++) begin
      int base;
      int z;
      int a;
      int z_only[$];
      int shared_early[$];
      int shared_late[$];
      int a_early[$];
      int a_late[$];
      base = crossing + 110 + 3 * round;
      wait_crossing(base - 79);
      place_hits(0, 0, 0, z_only);
      wait_crossing(base - 37);
      place_hits(1, 1, 0, shared_early);
      wait_crossing(base - 32);
      place_hits(2, 2, 0, shared_late);
      wait_crossing(base - 19);
      place_hits(3, 3, 0, a_early);
      wait_crossing(base);
      z = triggers.size();
      send_trigger();
      wait_crossing(base + 11);
      place_hits(4, 4, 0, a_late);
      wait_crossing(base + 60);
      a = triggers.size();
      send_trigger();
      expect_true("scenario", stamps_inside(shared_early, window_start(a), window_end(z))
                              && stamps_inside(shared_late, window_start(a), window_end(z))
                              && stamps_inside(z_only, window_start(z), window_start(a) - 1)
                              && stamps_inside(a_early, window_end(z) + 1, window_end(a))
                              && stamps_inside(a_late, window_end(z) + 1, window_end(a)),
                  $sformatf("round %0d: directed hits outside their windows", round));
      wait_crossing(base + 60 + 30 + 56 + 4);
      wait_frames(200);
      $display("round %0d: Z %s, A %s", round, trigger_text(z), trigger_text(a));
      expect_whole("span", z, $sformatf("round %0d", round));
      expect_whole("span", a, $sformatf("round %0d", round));
      expect_sent("span", z, z_only, $sformatf("round %0d", round));
      expect_sent("span", z, shared_early, $sformatf("round %0d", round));
      expect_sent("span", z, shared_late, $sformatf("round %0d", round));
      expect_sent("span", a, a_early, $sformatf("round %0d", round));
      expect_sent("span", a, a_late, $sformatf("round %0d", round));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // LATENCY raised between triggers

  // Sparse directed hits at LATENCY 20, whose words the buffers release
  // about 40 crossings later. LATENCY then goes to 140 (AGE_LIMIT to 40
  // first) and a trigger selects the crossings of those hits. Few words
  // were written since the note of its window and no scan has read them,
  // so the release pointer goes back to that note and the trigger sends
  // every hit, untruncated.
  localparam int RAISE_ROUNDS = 2;

  task automatic run_restore_raise();
    startup();
    configure(20, 8, 56, 87);
    for (int round = 0; round < RAISE_ROUNDS; round++) begin
      int first;
      int t;
      int early[$];
      int late[$];
      first = crossing + 8 + 5 * round;
      wait_crossing(first + 1);
      place_hits(0, 5, 0, early);
      wait_crossing(first + 6);
      place_hits(3, 6, 0, late);
      wait_crossing(first + 50);
      write_register(7, 40);
      write_register(4, 140);
      t = triggers.size();
      wait_crossing(first + 138);
      send_trigger();
      expect_true("scenario", triggers[t].latency == 140 && !triggers[t].free
                              && stamps_inside(early, window_start(t), window_end(t))
                              && stamps_inside(late, window_start(t), window_end(t)),
                  $sformatf("round %0d: %s with LATENCY %0d does not hold the directed hits", round,
                            trigger_text(t), triggers[t].latency));
      wait_frames(120);
      $display("round %0d: %s", round, trigger_text(t));
      expect_whole("restore", t, $sformatf("round %0d", round));
      expect_sent("restore", t, early, $sformatf("round %0d", round));
      expect_sent("restore", t, late, $sformatf("round %0d", round));
      write_register(4, 20);
      write_register(7, 87);
      wait_crossings(20);
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // lost count after a clear

  // LATENCY 60, WINDOW 30, SETTLE 56 and AGE_LIMIT 100. With the link held
  // in reset, trigger F1 at count 180 has 10 hits in every partition and
  // spends all 8 credits, so it and F2 at count 185 are still queued when a
  // clear follows at count 187. In the new count, triggers Z, A and B at 72,
  // 82 and 92 select 12..41, 22..51 and 32..61. Every partition and half
  // gets one hit stamped 37 whose request rises about 75 crossings late, so
  // it is written at about 112: after the end moments of Z (97) and A (107),
  // before B's (117), and before the write pointer note at 120, the start
  // note of F2 that the link's release at 122 lets start. No trigger sends
  // that hit, and B reads it as a word of A's window, so B's end word counts
  // it as lost, once in each half. Every other hit goes out with the oldest
  // trigger whose window holds it. Round 1 writes one extra word in every
  // buffer, so the late word sits at both parities of its address over
  // rounds 0 and 2.
  localparam int SHARE_ROUNDS = 3;
  localparam int SHARE_F1 = 180;
  localparam int SHARE_F2 = 185;
  localparam int SHARE_CLEAR = 187;
  localparam int SHARE_Z = 72;
  localparam int SHARE_LATE_STAMP = 37;
  localparam int SHARE_LATE_WRITE = 112;
  localparam int SHARE_LINK_RELEASE = 122;

  task automatic run_lost_share();
    startup();
    configure(60, 30, 56, 100);
    for (int round = 0; round < SHARE_ROUNDS; round++) begin
      int f1;
      int f2;
      int z;
      int a;
      int b;
      int delay;
      int burst[$];
      int ids[$];
      int parity[$];
      int z_only[$];
      int z_a[$];
      int all_three[$];
      int late[$];
      int a_b[$];
      int b_only[$];

      // old count: F1 and F2 held by credit
      wait_crossing(SHARE_F1 - 56 + 256 * (crossing > SHARE_F1 - 60));
      for (int r = 0; r < 5; r++) begin
        place_hits(1, 8 + r, 0, ids);
        burst = {burst, ids};
      end
      wait_crossing(SHARE_F1 - 30 + 256 * (crossing > SHARE_F1 - 30));
      assert_link_reset();
      wait_crossing(SHARE_F1 + 256 * (crossing > SHARE_F1));
      f1 = triggers.size();
      send_trigger();
      wait_crossing(SHARE_F2 + 256 * (crossing > SHARE_F2));
      f2 = triggers.size();
      send_trigger();
      wait_crossing(SHARE_CLEAR + 256 * (crossing > SHARE_CLEAR));
      send_clear();

      // new count
      if (round == 1) begin
        wait_crossing(3);
        place_hits(2, 9, 0, parity);
      end
      wait_crossing(SHARE_Z - 55 + 1);
      place_hits(3, 10, 0, z_only);
      wait_crossing(SHARE_Z - 45 + 1);
      place_hits(4, 11, 0, z_a);
      wait_crossing(SHARE_Z - 38 + 1);
      place_hits(5, 12, 0, all_three);
      wait_crossing(SHARE_LATE_STAMP + 1);
      delay = $rtoi((SHARE_LATE_WRITE - crossing) * 25.0 / period_ro);
      place_hits(6, 13, delay, late);
      wait_crossing(SHARE_Z - 25 + 1);
      place_hits(7, 14, 0, a_b);
      wait_crossing(SHARE_Z - 15 + 1);
      place_hits(0, 15, 0, b_only);
      wait_crossing(SHARE_Z);
      z = triggers.size();
      send_trigger();
      wait_crossing(SHARE_Z + 10);
      a = triggers.size();
      send_trigger();
      wait_crossing(SHARE_Z + 20);
      b = triggers.size();
      send_trigger();
      expect_true("scenario", stamps_inside(z_only, window_start(z), window_start(a) - 1)
                              && stamps_inside(z_a, window_start(a), window_start(b) - 1)
                              && stamps_inside(all_three, window_start(b), window_end(z))
                              && stamps_inside(late, window_start(b), window_end(z))
                              && stamps_inside(a_b, window_end(z) + 1, window_end(a))
                              && stamps_inside(b_only, window_end(a) + 1, window_end(b)),
                  $sformatf("round %0d: directed hits outside their windows", round));
      wait_crossing(SHARE_LINK_RELEASE);
      release_link_reset();
      wait_frames(150);

      $display("round %0d: Z %s, A %s, B %s", round, trigger_text(z), trigger_text(a), trigger_text(b));
      foreach (late[k])
        expect_true("scenario", hits[late[k]].state == HIT_CAPTURED
                                && hits[late[k]].capture_abs > window_end(a) + settle + 1
                                && hits[late[k]].capture_abs < window_end(b) + settle - 1,
                    $sformatf("round %0d: late hit %s captured at crossing %0d", round, hit_text(late[k]),
                              hits[late[k]].capture_abs));
      for (int p = 0; p < 4; p++)
        expect_true("scenario", triggers[f1].flushed_ends[p] && triggers[f2].flushed_ends[p],
                    $sformatf("round %0d: F1 or F2 not flushed in partition %0d", round, p));
      expect_whole("share", z, $sformatf("round %0d", round));
      expect_whole("share", a, $sformatf("round %0d", round));
      expect_whole("share", b, $sformatf("round %0d", round));
      expect_sent("share", z, z_only, $sformatf("round %0d", round));
      expect_sent("share", z, z_a, $sformatf("round %0d", round));
      expect_sent("share", z, all_three, $sformatf("round %0d", round));
      expect_sent("share", a, a_b, $sformatf("round %0d", round));
      expect_sent("share", b, b_only, $sformatf("round %0d", round));
      for (int p = 0; p < 4; p++) begin
        expect_true("share", triggers[z].lost_field[p] == 0 && triggers[a].lost_field[p] == 0,
                    $sformatf("round %0d: partition %0d counts %0d lost hits for Z and %0d for A, none expected", round,
                              p, triggers[z].lost_field[p], triggers[a].lost_field[p]));
        expect_true("share", triggers[b].lost_field[p] == 2,
                    $sformatf("round %0d: partition %0d counts %0d lost hits for B, expected 2 (the late hit of each half)",
                              round, p, triggers[b].lost_field[p]));
      end
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // clear while a trigger starts

  // Double columns 0 to 3 and 8 to 11 of every partition saturated, so each
  // merge writes one word a cycle, with LATENCY set so that a window's note
  // lies about 420 words behind the write pointer. With the link held in
  // reset and every credit spent by trigger P, a trigger and a clear come in
  // the same crossing. The trigger belongs to the old count and ends
  // flushed, but its end word waits for credit, so its partition keeps a
  // flushed head for the 100 crossings measured. The clear empties the
  // buffers, so each merge must take hits at three quarters of its rate
  // before the clear or more. The two rounds put the trigger at both
  // parities of the crossing (its window's note 0 and 1 crossings before
  // the window), since at 7.142 ns a clear that comes 4 cycles after the
  // trigger finds its scan already started.
  localparam int START_ROUNDS = 2;
  localparam int START_MEASURE = 100;
  localparam int START_NOTE_WORDS = 420;

  // hits taken so far by each merge, as 2 * partition + half
  function automatic void half_taken(output int taken [8]);
    for (int k = 0; k < 8; k++) begin
      taken[k] = 0;
      for (int d = 0; d < 8; d++)
        taken[k] += captures_column[k / 2][8 * (k % 2) + d];
    end
  endfunction

  task automatic run_clear_in_start();
    int start_latency;
    int start_age;
    start_latency = $rtoi(START_NOTE_WORDS * period_ro / 25.0) - 2;
    start_age = 123 + 8 + 56 - start_latency;
    if (start_age > 87)
      start_age = 87;
    startup();
    configure(start_latency, 8, 56, start_age);
    for (int round = 0; round < START_ROUNDS; round++) begin
      int p_index;
      int t_index;
      int p_crossing;
      int clear_at;
      int credit[$];
      int ids[$];
      int taken_before [8];
      int taken_after [8];
      int count [8];

      // P spends the credits. The frame builder holds P's header and takes
      // one more word, which returns a credit, so partition 0's first hit is
      // made to arrive first: the scans of the other partitions read two
      // earlier words first. Partition 0 then sends 8 hits and the others 7,
      // and every partition ends P with its last credit.
      wait_crossings(40);
      p_crossing = crossing + latency + 20;
      while (((p_crossing - latency - 2) & 15) != 15)
        p_crossing++;
      wait_crossing(p_crossing - latency - 8);
      place_hits(5, 0, 0, ids, 2'b11, 4'b1110);
      place_hits(5, 1, 0, ids, 2'b11, 4'b1110);
      assert_link_reset();
      wait_crossing(p_crossing - latency + 1);
      for (int r = 0; r < 4; r++) begin
        place_hits(4, r, 0, ids, r < 3 ? 2'b11 : 2'b01);
        credit = {credit, ids};
      end
      place_hits(4, 4, 0, ids, 2'b10, 4'b0001);
      credit = {credit, ids};
      expect_true("scenario", credit.size() == 29 && stamps_inside(credit, p_crossing - latency, p_crossing - latency + 7),
                  $sformatf("round %0d: P's hits outside its window", round));
      wait_crossing(p_crossing);
      p_index = triggers.size();
      send_trigger();
      for (int p = 0; p < 4; p++)
        for (int d = 0; d < 4; d++) begin
          saturate[p][d] = 1;
          saturate[p][d + 8] = 1;
        end
      measuring = 1;
      clear_at = p_crossing + latency + 20 + START_MEASURE;
      while (((clear_at - latency - 2) & 15) != round)
        clear_at++;

      // rates before and after, per merge
      wait_crossing(clear_at - START_MEASURE);
      half_taken(taken_before);
      wait_crossing(clear_at);
      half_taken(count);
      for (int k = 0; k < 8; k++)
        taken_before[k] = count[k] - taken_before[k];
      t_index = triggers.size();
      trigger_request = 1;
      send_clear();
      half_taken(taken_after);
      wait_crossings(START_MEASURE);
      half_taken(count);
      for (int k = 0; k < 8; k++) begin
        taken_after[k] = count[k] - taken_after[k];
        $display("round %0d: partition %0d half %0d took %0d hits in the %0d crossings before the clear and %0d in the %0d after",
                 round, k / 2, k % 2, taken_before[k], START_MEASURE, taken_after[k], START_MEASURE);
        expect_true("clear_empties", 4 * taken_after[k] >= 3 * taken_before[k],
                    $sformatf("round %0d: partition %0d half %0d took %0d hits in %0d crossings after the clear, %0d before",
                              round, k / 2, k % 2, taken_after[k], START_MEASURE, taken_before[k]));
      end
      measuring = 0;
      stop_all();
      release_link_reset();
      wait_frames(300);
      expect_true("scenario", triggers[t_index].flush_allowed && triggers[p_index].state == TRIGGER_FRAMED,
                  $sformatf("round %0d: the trigger was not in the clear's crossing, or P got no frame", round));
      for (int p = 0; p < 4; p++)
        expect_true("clear_empties", triggers[t_index].flushed_ends[p],
                    $sformatf("round %0d: %s not flushed in partition %0d", round, trigger_text(t_index), p));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // release held by a head that waits for credit

  // LATENCY 100, WINDOW 71, SETTLE 56 and AGE_LIMIT 87, with the link held
  // in reset. Head H at crossing T has 10 hits in every partition at the
  // end of its window, so it has read its window but waits for credit with
  // words still queued. Trigger G at T + 70 selects T - 30 to T + 40 and
  // waits behind it. The buffers' note of H's window start (T - 117) is taken
  // again at T + 139, so a release that followed H's window start would
  // then jump past G's window. The link comes back at T + 141, G becomes
  // the head with 16 crossings of its age left, and it must send its hits
  // untruncated, since H held the release point until it ended.
  localparam int HELD_GAP = 70;
  localparam int HELD_LINK_RELEASE = 141;

  task automatic run_held_release();
    int t;
    int h;
    int g;
    int ids[$];
    int g_hits[$];
    startup();
    configure(100, 71, 56, 87);
    truncation_allowed = 1;
    t = crossing + 140;
    while (((t - latency - 2) & 15) != 15)
      t++;
    wait_crossing(t - 40);
    assert_link_reset();
    wait_crossing(t - 35);
    for (int r = 0; r < 5; r++)
      place_hits(6, r, 0, ids);
    wait_crossing(t - 19);
    place_hits(1, 4, 0, ids);
    g_hits = {g_hits, ids};
    wait_crossing(t);
    h = triggers.size();
    send_trigger();
    wait_crossing(t + 11);
    place_hits(2, 5, 0, ids);
    g_hits = {g_hits, ids};
    wait_crossing(t + 31);
    place_hits(3, 6, 0, ids);
    g_hits = {g_hits, ids};
    wait_crossing(t + HELD_GAP);
    g = triggers.size();
    send_trigger();
    wait_crossing(t + HELD_GAP + 2);
    expect_true("scenario", stamps_inside(g_hits, window_end(h) + 1, window_end(g)),
                "G's hits outside its window or inside H's");
    wait_crossing(t + HELD_LINK_RELEASE);
    release_link_reset();
    wait_frames(100);
    $display("H %s, G %s", trigger_text(h), trigger_text(g));
    expect_true("scenario", triggers[h].state == TRIGGER_FRAMED, "H got no frame");
    expect_whole("held", g, "G");
    expect_sent("held", g, g_hits, "G");
    finish_run();
  endtask

endmodule
