// Completeness of untruncated triggers when latency buffers fill
`timescale 1ns/1ps

module eoc_eco2_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"

  // ------------------------------------------------------------------
  // frames

  // frame serial (as the model numbers checked frames) of each trigger
  int frame_serial_of [int];

  function automatic void frame_received(logic [31:0] words[$]);
    int index;
    index = match_trigger(int'(words[0][27:20]));
    if (index < 0)
      return;
    frame_serial_of[index] = frames_checked + 1;
    check_shared_keys(index, words);
    note_older_window_words(index, words);
  endfunction

  // A hit word whose stamp lies in an older trigger's window belongs to
  // that trigger, sent or lost, and the model fails it. The bench sorts
  // such words by the age of the older window's start when the partition
  // sent the word, to tell the words sent after the matcher could have
  // dropped its record of that window (at an age of 224) from any other.
  localparam int RECORD_AGE = 224;
  int older_words_aged = 0;
  int older_words_young = 0;
  int oldest_record_age = 0;

  function automatic void note_older_window_words(int index, logic [31:0] words[$]);
    foreach (words[w]) begin
      int stamp;
      int owner;
      longint key;
      int age;
      if (words[w][31:28] != WORD_HIT)
        continue;
      stamp = window_start(index) + ((int'(words[w][13:6]) - window_start(index)) & 255);
      if (stamp > window_end(index))
        continue;
      owner = -1;
      for (int j = index - 1; j >= 0 && owner < 0; j--) begin
        if (triggers[j].ro_epoch != triggers[index].ro_epoch || triggers[j].epoch != triggers[index].epoch)
          continue;
        if (triggers[j].state == TRIGGER_VOID || !frame_serial_of.exists(j))
          continue;
        if (stamp >= window_start(j) && stamp <= window_end(j))
          owner = j;
      end
      if (owner < 0)
        continue;
      key = (longint'(words[w][27:26]) << 26) | longint'(words[w][25:0]);
      age = sent_crossing.exists(key) ? sent_crossing[key] - window_start(owner) : -1;
      if (age > oldest_record_age)
        oldest_record_age = age;
      if (age >= RECORD_AGE - 2) begin
        older_words_aged++;
      end else begin
        older_words_young++;
        $display("hit word %08h of the trigger at crossing %0d lies in the window of the trigger at crossing %0d, sent %0d crossings after that window's start",
                 words[w], triggers[index].abs_crossing, triggers[owner].abs_crossing, age);
      end
    end
  endfunction

  // The model credits a hit word to the captured hit of the same 28 bits
  // nearest the frame's window. A word with two such hits inside the window
  // fails the run, because a duplicate could then pass unseen.
  function automatic void check_shared_keys(int index, logic [31:0] words[$]);
    foreach (words[w]) begin
      int key;
      int inside_count;
      int ids[$];
      if (words[w][31:28] != WORD_HIT)
        continue;
      key = int'(words[w][27:0]);
      inside_count = 0;
      if (captured_by_key.exists(key))
        ids = captured_by_key[key];
      foreach (ids[j])
        if (in_window(index, ids[j]))
          inside_count++;
      if (inside_count > 1)
        fail("key_lookup", $sformatf("hit word %08h matches %0d captured hits inside the window of the trigger at crossing %0d",
                                     words[w], inside_count, triggers[index].abs_crossing));
      else
        pass("key_lookup");
    end
  endfunction

  // ------------------------------------------------------------------
  // latency buffer writes and full-buffer waits

  // A merge waits on a full buffer while write_valid is high and write_ready
  // low, once the buffer has been ready after reset. Before its first
  // crossing after reset the buffer is not ready either, and that wait is
  // not counted.
  longint wait_total [4][2];
  bit buffer_was_ready [4][2];
  int last_wait_crossing [4][2];

  // wait totals at the start of each crossing
  longint waits_at_crossing [longint];

  // per hit id: crossing of its write and crossings its merge waited since
  // the start of its stamp crossing
  int write_crossing [int];
  real write_wait [int];
  int untraced_writes = 0;

  function automatic longint merge_key(int at_epoch, int at_crossing, int p, int h);
    return (stamp_key(at_epoch, at_crossing) << 3) | longint'(2 * p + h);
  endfunction

  always @(posedge clk_bx) begin
    #(0.02);
    if (crossing_valid) begin
      for (int p = 0; p < 4; p++)
        for (int h = 0; h < 2; h++)
          waits_at_crossing[merge_key(epoch, crossing, p, h)] = wait_total[p][h];
    end
  end

  // Sampled on the falling edge: a word offered and accepted here is
  // written at the next rising edge.
  function automatic void watch_buffer(int p, int h, logic valid, logic ready, logic [31:0] word,
                                      logic [9:0] write_pointer, logic [9:0] release_pointer);
    if (rst_ro_n !== 1'b1) begin
      buffer_was_ready[p][h] = 0;
      return;
    end
    check_occupancy(p, h, write_pointer, release_pointer);
    if (ready === 1'b1)
      buffer_was_ready[p][h] = 1;
    if (valid === 1'b1 && ready !== 1'b1 && buffer_was_ready[p][h]) begin
      wait_total[p][h]++;
      last_wait_crossing[p][h] = crossing;
    end
    if (valid === 1'b1 && ready === 1'b1) begin
      writes_total[p][h]++;
      note_write(p, h, word);
    end
  endfunction

  // A buffer holds at most 511 words. At 512 a mark lies exactly 512 words
  // past the release pointer, and the release takes it for one behind.
  int most_words [4][2];
  int first_overfull [4][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
  longint overfull_cycles [4][2];

  function automatic void check_occupancy(int p, int h, logic [9:0] write_pointer, logic [9:0] release_pointer);
    int words;
    if ($isunknown({write_pointer, release_pointer}))
      return;
    words = int'(10'(write_pointer - release_pointer));
    if (words > most_words[p][h])
      most_words[p][h] = words;
    if (words <= 511)
      return;
    overfull_cycles[p][h]++;
    if (first_overfull[p][h] < 0) begin
      first_overfull[p][h] = crossing;
      fail("occupancy", $sformatf("latency buffer %0d of partition %0d holds %0d words at crossing %0d",
                                  h, p, words, crossing));
    end
  endfunction

  // Stalls: crossings in which a merge waited and wrote nothing. The end of
  // the last stall of at least STALL_NOTED crossings is kept per buffer.
  localparam int STALL_NOTED = 20;
  longint writes_total [4][2];
  longint writes_at_strobe [4][2];
  longint waits_at_strobe [4][2];
  int stall_run [4][2];
  int longest_stall [4][2];
  int stall_end [4][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
  int stall_length [4][2];
  int wait_run [4][2];
  int longest_wait_run [4][2];

  always @(posedge clk_bx) begin
    #(0.03);
    if (crossing_valid && rst_ro_n === 1'b1) begin
      for (int p = 0; p < 4; p++)
        for (int h = 0; h < 2; h++) begin
          bit waited;
          waited = wait_total[p][h] != waits_at_strobe[p][h];
          wait_run[p][h] = waited ? wait_run[p][h] + 1 : 0;
          if (wait_run[p][h] > longest_wait_run[p][h])
            longest_wait_run[p][h] = wait_run[p][h];
          if (waited && writes_total[p][h] == writes_at_strobe[p][h]) begin
            stall_run[p][h]++;
          end else begin
            if (stall_run[p][h] >= STALL_NOTED) begin
              stall_end[p][h] = crossing - 1;
              stall_length[p][h] = stall_run[p][h];
            end
            stall_run[p][h] = 0;
          end
          if (stall_run[p][h] > longest_stall[p][h])
            longest_stall[p][h] = stall_run[p][h];
          waits_at_strobe[p][h] = wait_total[p][h];
          writes_at_strobe[p][h] = writes_total[p][h];
        end
    end
  end

  function automatic void note_write(int p, int h, logic [31:0] word);
    int key;
    int stamp8;
    int stamp;
    longint by_stamp;
    int id;
    int ids[$];
    if (!crossing_valid) begin
      untraced_writes++;
      return;
    end
    // The frame builder puts the partition number into the word later.
    key = (p << 26) | int'(word[25:0]);
    stamp8 = int'(word[13:6]);
    stamp = crossing - ((crossing - stamp8) & 255);
    by_stamp = stamp_key(epoch, stamp);
    id = -1;
    if (hits_by_stamp.exists(by_stamp))
      ids = hits_by_stamp[by_stamp];
    foreach (ids[j])
      if (hit_key(ids[j]) == key && !write_crossing.exists(ids[j])
          && (hits[ids[j]].state == HIT_CAPTURED || hits[ids[j]].state == HIT_SENT)) begin
        id = ids[j];
        break;
      end
    if (id < 0) begin
      untraced_writes++;
      return;
    end
    write_crossing[id] = crossing;
    if (waits_at_crossing.exists(merge_key(epoch, stamp, p, h)))
      write_wait[id] = real'(wait_total[p][h] - waits_at_crossing[merge_key(epoch, stamp, p, h)]) * period_ro / 25.0;
    else
      write_wait[id] = 0.0;
  endfunction

  always @(negedge clk_ro) begin
    watch_buffer(0, 0, dut.u_partition_0.g_half[0].u_buffer.write_valid,
                 dut.u_partition_0.g_half[0].u_buffer.write_ready, dut.u_partition_0.g_half[0].u_buffer.write_word,
                 dut.u_partition_0.g_half[0].u_buffer.write_pointer, dut.u_partition_0.g_half[0].u_buffer.release_pointer);
    watch_buffer(0, 1, dut.u_partition_0.g_half[1].u_buffer.write_valid,
                 dut.u_partition_0.g_half[1].u_buffer.write_ready, dut.u_partition_0.g_half[1].u_buffer.write_word,
                 dut.u_partition_0.g_half[1].u_buffer.write_pointer, dut.u_partition_0.g_half[1].u_buffer.release_pointer);
    watch_buffer(1, 0, dut.u_partition_1.g_half[0].u_buffer.write_valid,
                 dut.u_partition_1.g_half[0].u_buffer.write_ready, dut.u_partition_1.g_half[0].u_buffer.write_word,
                 dut.u_partition_1.g_half[0].u_buffer.write_pointer, dut.u_partition_1.g_half[0].u_buffer.release_pointer);
    watch_buffer(1, 1, dut.u_partition_1.g_half[1].u_buffer.write_valid,
                 dut.u_partition_1.g_half[1].u_buffer.write_ready, dut.u_partition_1.g_half[1].u_buffer.write_word,
                 dut.u_partition_1.g_half[1].u_buffer.write_pointer, dut.u_partition_1.g_half[1].u_buffer.release_pointer);
    watch_buffer(2, 0, dut.u_partition_2.g_half[0].u_buffer.write_valid,
                 dut.u_partition_2.g_half[0].u_buffer.write_ready, dut.u_partition_2.g_half[0].u_buffer.write_word,
                 dut.u_partition_2.g_half[0].u_buffer.write_pointer, dut.u_partition_2.g_half[0].u_buffer.release_pointer);
    watch_buffer(2, 1, dut.u_partition_2.g_half[1].u_buffer.write_valid,
                 dut.u_partition_2.g_half[1].u_buffer.write_ready, dut.u_partition_2.g_half[1].u_buffer.write_word,
                 dut.u_partition_2.g_half[1].u_buffer.write_pointer, dut.u_partition_2.g_half[1].u_buffer.release_pointer);
    watch_buffer(3, 0, dut.u_partition_3.g_half[0].u_buffer.write_valid,
                 dut.u_partition_3.g_half[0].u_buffer.write_ready, dut.u_partition_3.g_half[0].u_buffer.write_word,
                 dut.u_partition_3.g_half[0].u_buffer.write_pointer, dut.u_partition_3.g_half[0].u_buffer.release_pointer);
    watch_buffer(3, 1, dut.u_partition_3.g_half[1].u_buffer.write_valid,
                 dut.u_partition_3.g_half[1].u_buffer.write_ready, dut.u_partition_3.g_half[1].u_buffer.write_word,
                 dut.u_partition_3.g_half[1].u_buffer.write_pointer, dut.u_partition_3.g_half[1].u_buffer.release_pointer);
  end

  // frame builder waiting on a full derandomizer
  longint builder_wait_cycles = 0;
  int builder_first_wait = -1;
  int frames_at_first_wait = -1;

  always @(negedge clk_ro) begin
    if (rst_ro_n === 1'b1 && matrix_active && dut.frame_valid === 1'b1 && dut.frame_ready !== 1'b1) begin
      builder_wait_cycles++;
      if (builder_first_wait < 0) begin
        builder_first_wait = crossing;
        frames_at_first_wait = frames_received;
      end
    end
  end

  // end words of partition 0 at its hit port, as stamp and crossing
  int p0_end_stamp[$];
  int p0_end_crossing[$];

  always @(negedge clk_ro) begin
    if (rst_ro_n === 1'b1 && dut.hit_valid[0] === 1'b1 && dut.hit_word[0][31:28] == WORD_END) begin
      p0_end_stamp.push_back(int'(dut.hit_word[0][23:16]));
      p0_end_crossing.push_back(crossing);
    end
  end

  // crossing of the last send of each hit word at the partition ports
  int sent_crossing [longint];

  always @(negedge clk_ro) begin
    if (rst_ro_n === 1'b1)
      for (int p = 0; p < 4; p++)
        if (dut.hit_valid[p] === 1'b1 && dut.hit_word[p][31:28] == WORD_HIT)
          sent_crossing[(longint'(p) << 26) | longint'(dut.hit_word[p][25:0])] = crossing;
  end

  // crossing at which partition 0 sent the end word of trigger index, or -1
  function automatic int p0_end_of(int index);
    foreach (p0_end_stamp[k])
      if (p0_end_stamp[k] == (triggers[index].abs_crossing & 255)
          && p0_end_crossing[k] >= triggers[index].abs_crossing)
        return p0_end_crossing[k];
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // owed hits

  // A hit is owed by the trigger whose window holds its stamp when the
  // trigger is its oldest such, the model keeps its identity (not empty,
  // ambiguous or across a clear), and its trail less waits is within
  // SETTLE - OWED_MARGIN. The trail less waits is the crossing of its write
  // less its stamp, less the time its merge waited on a full buffer from the
  // start of its stamp crossing to the write, in crossings. The margin covers
  // the crossing by which the design's bx_now can trail the bench's count,
  // and the whole crossing in which the design notes a wait.
  localparam int OWED_MARGIN = 2;

  function automatic real trail_less_waits(int id);
    return real'(write_crossing[id] - hits[id].abs_stamp) - write_wait[id];
  endfunction

  function automatic bit owed(int index, int id);
    hit_t h;
    h = hits[id];
    if (h.ambiguous || h.empty || h.straddling)
      return 0;
    if (h.state != HIT_CAPTURED && h.state != HIT_SENT)
      return 0;
    if (h.ro_epoch != triggers[index].ro_epoch || h.capture_epoch != h.epoch)
      return 0;
    if (!write_crossing.exists(id))
      return 0;
    if (trail_less_waits(id) > real'(triggers[index].settle - OWED_MARGIN))
      return 0;
    return older_owner(index, id) < 0;
  endfunction

  function automatic bit sent_with(int index, int id);
    return hits[id].state == HIT_SENT && frame_serial_of.exists(index)
           && hits[id].frame == frame_serial_of[index];
  endfunction

  int owed_hits = 0;
  int owed_unsent = 0;
  int ends_short = 0;
  int framed_triggers = 0;
  int truncated_triggers = 0;
  int untruncated_ends = 0;
  int truncated_ends_seen = 0;
  real longest_trail = 0.0;
  real longest_wait = 0.0;

  // Every end word without the truncated or flushed bit must come after
  // every hit that the trigger owes in that partition.
  function automatic void check_owed(int first);
    for (int i = first; i < triggers.size(); i++) begin
      bit any_truncated;
      if (triggers[i].state != TRIGGER_FRAMED || triggers[i].free)
        continue;
      framed_triggers++;
      any_truncated = 0;
      for (int p = 0; p < 4; p++) begin
        int owed_here;
        int unsent_here;
        int in_window_here;
        if (triggers[i].truncated_ends[p] || triggers[i].flushed_ends[p]) begin
          truncated_ends_seen++;
          any_truncated = 1;
          continue;
        end
        untruncated_ends++;
        owed_here = 0;
        unsent_here = 0;
        in_window_here = 0;
        for (int s = window_start(i); s <= window_end(i); s++) begin
          longint key;
          int ids[$];
          key = stamp_key(triggers[i].epoch, s);
          if (!hits_by_stamp.exists(key))
            continue;
          ids = hits_by_stamp[key];
          foreach (ids[j]) begin
            int id;
            id = ids[j];
            if (hits[id].partition != p)
              continue;
            in_window_here++;
            if (write_crossing.exists(id)) begin
              if (trail_less_waits(id) > longest_trail)
                longest_trail = trail_less_waits(id);
              if (write_wait[id] > longest_wait)
                longest_wait = write_wait[id];
            end
            if (!owed(i, id))
              continue;
            owed_here++;
            if (!sent_with(i, id)) begin
              unsent_here++;
              fail("owed", $sformatf("trigger at crossing %0d (window %0d..%0d) ended partition %0d untruncated without hit c%0d r%0d px%0d stamp %0d, written at crossing %0d after %0.1f crossings of waits",
                                     triggers[i].abs_crossing, window_start(i), window_end(i), p,
                                     hits[id].column, hits[id].region, hits[id].pixel, hits[id].abs_stamp,
                                     write_crossing[id], write_wait[id]));
            end else begin
              pass("owed");
            end
          end
        end
        owed_hits += owed_here;
        owed_unsent += unsent_here;
        if (unsent_here > 0)
          ends_short++;
        if (unsent_here > 0 || verbose)
          $display("trigger at crossing %0d partition %0d: %0d of %0d owed hits sent, %0d hits in the window",
                   triggers[i].abs_crossing, p, owed_here - unsent_here, owed_here, in_window_here);
      end
      if (any_truncated)
        truncated_triggers++;
    end
  endfunction

  // Captured hits of the current clk_ro epoch not yet seen written. A hit
  // that the bus register took while clk_ro was still in reset is dropped
  // by the reset.
  function automatic bit awaits_write(int id);
    return (hits[id].state == HIT_CAPTURED || hits[id].state == HIT_SENT) && !hits[id].ambiguous
           && !hits[id].straddling && hits[id].ro_epoch == ro_epoch
           && hits[id].capture_cycle >= ro_release_cycle && !write_crossing.exists(id);
  endfunction

  function automatic int unwritten_hits();
    int count;
    count = 0;
    foreach (hits[i])
      if (awaits_write(i))
        count++;
    return count;
  endfunction

  // Every captured hit reaches its buffer.
  function automatic void check_writes();
    int missing;
    missing = unwritten_hits();
    expect_true("writes", missing == 0, $sformatf("%0d captured hits were never seen written", missing));
    if (verbose)
      foreach (hits[i])
        if (awaits_write(i))
          $display("not written: p%0d c%0d r%0d px%0d stamp %0d, captured at crossing %0d",
                   hits[i].partition, hits[i].column, hits[i].region, hits[i].pixel, hits[i].abs_stamp,
                   hits[i].capture_abs);
  endfunction

  // triggers that the run's intent requires to end untruncated
  int required_untruncated[$];

  function automatic void check_required();
    foreach (required_untruncated[k]) begin
      int i;
      i = required_untruncated[k];
      expect_true("untruncated", triggers[i].state == TRIGGER_FRAMED && triggers[i].truncated_ends == 4'b0000,
                  $sformatf("trigger at crossing %0d ended in state %0d, truncated %b, where the run requires a whole frame",
                            triggers[i].abs_crossing, triggers[i].state, triggers[i].truncated_ends));
    end
  endfunction

  // ------------------------------------------------------------------
  // resets

  // The clk_ro and clk_link resets end first, then clk_bx, whose first
  // crossing acts as a clear. The default seed is the fault bench's.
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
      release_link_reset();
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

  // A frame on the link when clk_ro is reset ends without its trailer.
  task automatic assert_ro_reset();
    @(negedge clk_ro);
    rst_ro_n = 1'b0;
    ro_reset_asserted();
    frame_cut = 1;
  endtask

  // ------------------------------------------------------------------
  // sequence helpers

  // A rising LATENCY is written after AGE_LIMIT and a falling one before
  // it, so that the settings stay legal between packets.
  task automatic apply_settings(int new_latency, int new_window, int new_settle, int new_age);
    if (new_window != window)
      write_register(5, new_window);
    if (new_settle != settle)
      write_register(6, new_settle);
    if (new_latency > latency) begin
      if (new_age != age_limit)
        write_register(7, new_age);
      if (new_latency != latency)
        write_register(4, new_latency);
    end else begin
      if (new_latency != latency)
        write_register(4, new_latency);
      if (new_age != age_limit)
        write_register(7, new_age);
    end
    wait_cycles(2 * CONFIG_DELAY);
  endtask

  function automatic void saturate_columns(int p, int first, int count);
    for (int d = first; d < first + count; d++)
      saturate[p][d] = 1;
  endfunction

  // crossing of the next full-buffer wait of merge h of partition 0, or -1
  task automatic wait_for_fill(int h, int limit, output int fill_crossing);
    longint waits_before;
    int start;
    waits_before = wait_total[0][h];
    start = crossing;
    fill_crossing = -1;
    while (wait_total[0][h] == waits_before && crossing - start < limit)
      wait_crossings(1);
    if (wait_total[0][h] != waits_before)
      fill_crossing = last_wait_crossing[0][h];
  endtask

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
    start = cycle;
    while (unwritten_hits() > 0 && cycle - start < 6000)
      wait_cycles(16);
    limit = cycle + 40000;
    while (unresolved_triggers() > 0 && cycle < limit)
      wait_cycles(32);
    wait_link_quiet(200);
    expect_true("frame_sequence", unresolved_triggers() == 0,
                $sformatf("%0d triggers still without a frame at the end", unresolved_triggers()));
    final_checks();
  endtask

  task automatic conclude(int first);
    finish_run();
    judge(first);
  endtask

  function automatic void judge(int first);
    check_writes();
    check_owed(first);
    check_required();
    $display("RESULT %s at %0.3f ns: %0d triggers framed, %0d truncated (%0d of %0d end words); %0d owed hits unsent of %0d, in %0d untruncated end words; longest trail less waits %0.1f crossings, longest wait %0.1f; frame builder waited %0d cycles",
             test_name, period_ro, framed_triggers, truncated_triggers, truncated_ends_seen,
             truncated_ends_seen + untruncated_ends, owed_unsent, owed_hits, ends_short, longest_trail,
             longest_wait, builder_wait_cycles);
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        if (first_overfull[p][h] < 0)
          pass("occupancy");
    if (older_words_aged + older_words_young > 0)
      $display("OLDER WINDOW %0d hit words sent in a later frame, %0d of them once the older window's start was %0d crossings old or more (up to %0d), %0d earlier",
               older_words_aged + older_words_young, older_words_aged, RECORD_AGE - 2, oldest_record_age,
               older_words_young);
    $display("partition 0: buffers held up to %0d and %0d words; merges stalled up to %0d and %0d crossings, waited in up to %0d and %0d consecutive crossings",
             most_words[0][0], most_words[0][1], longest_stall[0][0], longest_stall[0][1],
             longest_wait_run[0][0], longest_wait_run[0][1]);
    foreach (first_overfull[p, h])
      if (first_overfull[p][h] >= 0)
        $display("buffer %0d of partition %0d held more than 511 words in %0d cycles from crossing %0d",
                 h, p, overfull_cycles[p][h], first_overfull[p][h]);
    if (untraced_writes > 0)
      $display("%0d written words were not traced to a captured hit", untraced_writes);
  endfunction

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
      "c1_lone_after_fill": run_lone_after_fill();
      "derandomizer_wait": run_derandomizer_wait();
      "fill_band": run_fill_band();
      "reset_ro_traffic": run_reset_ro_traffic();
      "long_fill": run_long_fill();
      "full_hold": run_full_hold();
      "overlap_wrap": run_overlap_wrap();
      "window_grow": run_window_change(40, 71, 87);
      "window_shrink": run_window_change(71, 20, 59);
      "latency_grow": run_latency_grow();
      "random_completeness": run_random();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // watchdog
  initial begin
    #(900_000.0);
    fail("bench", "watchdog: the run did not end in 900 us");
    end_run();
  end

  // Loads of the fault bench, with the same seed and sequence, so the same
  // hits. Merge 0 of partition 0 saturated at the reset settings, lone
  // triggers 95 crossings apart over all 16 phases, none truncated.
  localparam int ONE_MERGE_LEAD = 260;
  localparam int ONE_MERGE_GAP = 95;

  task automatic run_one_merge();
    int first;
    startup();
    truncation_allowed = 0;
    saturate_columns(0, 0, 8);
    wait_crossings(ONE_MERGE_LEAD);
    first = triggers.size();
    for (int i = 0; i < 16; i++) begin
      while ((crossing & 15) != (i * 5) % 16)
        wait_crossings(1);
      required_untruncated.push_back(triggers.size());
      send_trigger();
      wait_crossings(ONE_MERGE_GAP);
    end
    conclude(first);
  endtask

  // Partition 0 saturated at LATENCY 126 and its largest legal AGE_LIMIT
  // of 61, 16 lone triggers 63 crossings apart.
  task automatic run_deep_latency();
    int first;
    startup();
    truncation_allowed = 1;
    write_register(7, 61);
    write_register(4, 126);
    saturate_columns(0, 0, 16);
    wait_crossings(126 + 40);
    first = triggers.size();
    for (int i = 0; i < 16; i++) begin
      send_trigger();
      wait_crossings(63 - 1);
    end
    wait_crossings(63);
    conclude(first);
  endtask

  task automatic run_few_triggers(int columns, int latency_value, int age_value, int count, int gap, int phase);
    int first;
    startup();
    truncation_allowed = 1;
    if (age_value != DEFAULT_AGE_LIMIT)
      write_register(7, age_value);
    if (latency_value != DEFAULT_LATENCY)
      write_register(4, latency_value);
    saturate_columns(0, 0, columns);
    wait_crossings(ONE_MERGE_LEAD);
    while ((crossing & 15) != phase)
      wait_crossings(1);
    first = triggers.size();
    for (int i = 0; i < count; i++) begin
      send_trigger();
      wait_crossings(gap - 1);
    end
    conclude(first);
  endtask

  // Merge 0 of partition 0 saturated at the reset settings. Two triggers 4
  // crossings apart keep the release at the first window's start until the
  // second reaches its age limit, so the buffer fills and the merge waits.
  // The hits in the matrix when it fills carry stamps of the last 40
  // crossings, so a lone trigger whose window starts 4 (then 8) crossings
  // before the fill has them written after its own window end plus SETTLE.
  // Each round waits for the buffer to empty before the next. The lone
  // trigger's scan reads the words of its window start to the last wait
  // plus SETTLE, which leaves room to the age limit at 7.142 ns, where it
  // must end untruncated. At 8.474 ns the fill is shorter but the words
  // are as many, and its end comes within a few crossings of the age limit,
  // so truncation is allowed there.
  localparam int FILL_PAIR_GAP = 4;
  localparam int FILL_ROUNDS = 2;
  localparam real FILL_UNTRUNCATED_BELOW_NS = 8.0;

  task automatic run_lone_after_fill();
    int first;
    int lone [FILL_ROUNDS];
    startup();
    truncation_allowed = 1;
    saturate_columns(0, 0, 8);
    wait_crossings(ONE_MERGE_LEAD);
    first = triggers.size();
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      int fill;
      int pair_start;
      lone[round] = -1;
      while ((crossing & 15) != 6 + 5 * round)
        wait_crossings(1);
      pair_start = crossing;
      send_trigger();
      wait_crossings(FILL_PAIR_GAP - 1);
      send_trigger();
      wait_for_fill(0, 140, fill);
      expect_true("scenario", fill >= 0,
                  $sformatf("round %0d: two open triggers from crossing %0d did not fill buffer 0", round, pair_start));
      if (fill < 0)
        continue;
      $display("round %0d: triggers at crossings %0d and %0d, buffer 0 full from crossing %0d",
               round, pair_start, pair_start + FILL_PAIR_GAP, fill);
      wait_crossing(fill - 4 - 4 * round + DEFAULT_LATENCY);
      lone[round] = triggers.size();
      if (period_ro < FILL_UNTRUNCATED_BELOW_NS)
        required_untruncated.push_back(lone[round]);
      send_trigger();
      wait_crossings(DEFAULT_AGE_LIMIT + 20);
      $display("round %0d: lone trigger at crossing %0d, window %0d..%0d, last wait of merge 0 at crossing %0d",
               round, triggers[lone[round]].abs_crossing, window_start(lone[round]), window_end(lone[round]),
               last_wait_crossing[0][0]);
    end
    finish_run();
    for (int round = 0; round < FILL_ROUNDS; round++)
      if (lone[round] >= 0 && p0_end_of(lone[round]) >= 0)
        $display("round %0d: partition 0 sent the lone trigger's end word %0d crossings after the trigger, %0d before the age limit by the bench's count",
                 round, p0_end_of(lone[round]) - triggers[lone[round]].abs_crossing,
                 triggers[lone[round]].abs_crossing + triggers[lone[round]].age_limit - p0_end_of(lone[round]));
    judge(first);
  endtask

  // Every double column of every partition saturated at the reset settings
  // and a train of lone triggers until the frame builder has waited on the
  // derandomizer. With every buffer at the full rate nearly every trigger
  // ends truncated, so after the first wait only partition 0 stays
  // saturated, and its next triggers find credit held back while the
  // derandomizer drains, which fills its buffers.
  localparam int TRAIN_LIMIT = 48;
  localparam int TRAIN_AFTER_WAIT = 6;

  task automatic run_derandomizer_wait();
    int first;
    int spacing;
    int sent;
    int after;
    startup();
    truncation_allowed = 1;
    spacing = DEFAULT_AGE_LIMIT + 1;
    void'($value$plusargs("spacing=%d", spacing));
    for (int p = 0; p < 4; p++)
      saturate_columns(p, 0, 16);
    wait_crossings(DEFAULT_LATENCY + 40);
    first = triggers.size();
    sent = 0;
    after = 0;
    while (sent < TRAIN_LIMIT && after < TRAIN_AFTER_WAIT) begin
      send_trigger();
      sent++;
      if (builder_first_wait >= 0) begin
        after++;
        for (int p = 1; p < 4; p++)
          for (int d = 0; d < 16; d++)
            saturate[p][d] = 0;
      end
      wait_crossings(spacing - 1);
    end
    expect_true("scenario", builder_first_wait >= 0,
                $sformatf("the frame builder never waited in %0d triggers %0d crossings apart", sent, spacing));
    if (builder_first_wait >= 0)
      $display("frame builder first waited at crossing %0d, %0d crossings into the train, with %0d frames received; %0d triggers sent",
               builder_first_wait, builder_first_wait - triggers[first].abs_crossing, frames_at_first_wait, sent);
    conclude(first);
  endtask

  // Merge 0 of partition 0 saturated at LATENCY 118, 130 and 143, each with
  // its largest legal AGE_LIMIT (187 - LATENCY), lone triggers spaced just
  // over the age limit. Settings change only once every trigger has ended.
  localparam int BAND_STEPS = 3;
  localparam int BAND_TRIGGERS = 5;
  int band_latency [BAND_STEPS] = '{118, 130, 143};

  task automatic run_fill_band();
    int first;
    startup();
    truncation_allowed = 1;
    saturate_columns(0, 0, 8);
    first = triggers.size();
    foreach (band_latency[k]) begin
      int age;
      longint fill_before;
      age = 187 - band_latency[k];
      apply_settings(band_latency[k], DEFAULT_WINDOW, DEFAULT_SETTLE, age);
      fill_before = wait_total[0][0];
      wait_crossings(band_latency[k] + 40);
      for (int i = 0; i < BAND_TRIGGERS; i++) begin
        send_trigger();
        wait_crossings(age + 7 + 2 * i);
      end
      wait_crossings(20);
      $display("LATENCY %0d, AGE_LIMIT %0d: merge 0 waited %0.1f crossings on a full buffer", band_latency[k], age,
               real'(wait_total[0][0] - fill_before) * period_ro / 25.0);
    end
    conclude(first);
  endtask

  // Merge 0 of partition 0 saturated, a few hits on merge 1 of partition 1,
  // and a trigger open when rst_ro_n is asserted at counter 190. A matrix request comes in the first cycle after
  // the release, a trigger in the second crossing and the LATENCY packet
  // right after it. The trigger 30 crossings after the release has its
  // window over the hits that waited in the matrix through the reset and
  // the request of the first cycle, and must end untruncated with them; so
  // must a lone trigger 120 crossings after the release.
  localparam int RESET_LATENCY = 36;

  task automatic run_reset_ro_traffic();
    int first;
    int release_crossing;
    int after_reset;
    startup();
    truncation_allowed = 1;
    saturate_columns(0, 0, 8);
    for (int d = 8; d < 16; d++)
      hit_rate[1][d] = 200;
    wait_crossings(ONE_MERGE_LEAD);
    while ((crossing & 255) != 160)
      wait_crossings(1);
    first = triggers.size();
    send_trigger();
    while ((crossing & 255) != 190)
      wait_crossings(1);
    assert_ro_reset();
    wait_cycles(20);

    // The trigger bit is taken by the clk_bx edge after next, so that the
    // model has seen the release before the crossing that carries it.
    @(posedge clk_bx);
    @(negedge clk_ro);
    rst_ro_n = 1'b1;
    repeat (2) @(posedge clk_ro);
    hit(0, 9, 3, 5, 17);
    @(posedge clk_ro);
    ro_reset_released(cycle);
    release_crossing = crossing;
    @(posedge clk_bx);
    trigger_request = 1;
    write_register(4, RESET_LATENCY);
    wait_crossing(release_crossing + 30);
    after_reset = triggers.size();
    required_untruncated.push_back(after_reset);
    send_trigger();
    wait_crossing(release_crossing + 120);
    required_untruncated.push_back(triggers.size());
    send_trigger();
    wait_crossings(DEFAULT_AGE_LIMIT + 10);
    conclude(first);
    expect_true("scenario", frame_serial_of.exists(after_reset),
                "the trigger 30 crossings after the clk_ro reset got no frame");
    expect_true("scenario", first_cycle_hit_sent(after_reset),
                "the request raised in the first cycle after the clk_ro reset is not in the frame over it");
  endtask

  function automatic bit first_cycle_hit_sent(int index);
    foreach (hits[i])
      if (hits[i].partition == 0 && hits[i].column == 9 && hits[i].region == 3 && hits[i].charge == 17)
        return sent_with(index, i);
    return 0;
  endfunction

  // Merge 0 of partition 0 saturated and merge 1 at a low rate, at
  // LATENCY 95, WINDOW 15, SETTLE 110 and AGE_LIMIT 135. A pair of triggers
  // holds the release at the first window's start, and merge 0 stalls on
  // its full buffer until the first trigger reaches its age limit. The hits
  // then waiting in the matrix are written with stamps about as far behind
  // as the stall was long. A lone trigger follows whose start note falls on
  // the first words written after the stall, and the saturation stops once
  // merge 0 writes again, so that its scan is short and can end untruncated.
  // Words stamped 129 to 256 - WINDOW - SETTLE crossings before its window
  // start look stamped past its window's end plus SETTLE to an 8-bit
  // compare, and must not end its scan. Each round takes another phase of
  // the trigger crossing and another gap inside the pair.
  // At 8.474 ns a buffer holds 173 crossings of words, so a stall is about
  // 25 crossings shorter and only some phases reach such words. They are
  // required at 7.142 ns only.
  localparam int LONG_FILL_ROUNDS = 6;
  localparam int LONG_FILL_RATE = 300;
  localparam real LONG_FILL_BAND_BELOW_NS = 8.0;
  localparam int STAMP_MARGIN = 2;
  int long_fill_lone [LONG_FILL_ROUNDS];

  task automatic run_long_fill();
    int first;
    int band_total;
    startup();
    truncation_allowed = 1;
    configure_from_reset(95, 15, 110, 135);
    for (int d = 8; d < 16; d++)
      hit_rate[0][d] = 100;
    first = triggers.size();
    for (int round = 0; round < LONG_FILL_ROUNDS; round++) begin
      int pair_start;
      int gap;
      int stall_before;
      int stall_last;
      int lone_first_write;
      long_fill_lone[round] = -1;
      for (int d = 0; d < 8; d++) begin
        saturate[0][d] = 1;
        hit_rate[0][d] = 0;
      end
      wait_crossings(latency + 40);
      while ((crossing & 7) != (3 * round) % 8)
        wait_crossings(1);
      gap = 4 + 8 * (round % 3);
      stall_before = stall_end[0][0];
      pair_start = crossing;
      send_trigger();
      wait_crossings(gap - 1);
      send_trigger();
      while (stall_end[0][0] == stall_before && crossing - pair_start < 400)
        wait_crossings(1);
      expect_true("scenario", stall_end[0][0] != stall_before,
                  $sformatf("round %0d: the pair from crossing %0d did not stall merge 0 for %0d crossings",
                            round, pair_start, STALL_NOTED));
      if (stall_end[0][0] == stall_before)
        continue;
      for (int d = 0; d < 8; d++) begin
        saturate[0][d] = 0;
        hit_rate[0][d] = LONG_FILL_RATE;
      end
      stall_last = stall_end[0][0];
      $display("round %0d: triggers at crossings %0d and %0d, merge 0 stalled from crossing %0d to %0d, waited in %0d consecutive crossings at most",
               round, pair_start, pair_start + gap, stall_last - stall_length[0][0] + 1, stall_last,
               longest_wait_run[0][0]);

      // The bench's count can lead bx_now by a crossing, so the first write
      // crossing of the lone scan is aimed one short of the last in its
      // group of 8, to keep the note on the stall's end either way.
      lone_first_write = (stall_last & ~7) + 6;
      wait_crossing(lone_first_write + latency + STAMP_MARGIN);
      long_fill_lone[round] = triggers.size();
      send_trigger();
      wait_crossings(age_limit + 10);
    end
    finish_run();
    band_total = 0;
    for (int round = 0; round < LONG_FILL_ROUNDS; round++)
      if (long_fill_lone[round] >= 0)
        band_total += report_wrap_band(round, long_fill_lone[round]);
    if (period_ro < LONG_FILL_BAND_BELOW_NS)
      expect_true("scenario", band_total > 0, "no lone trigger's scan met a word whose stamp wraps past its window");
    judge(first);
  endtask


  // Words of merge 0 of partition 0 that the lone trigger's scan reads and
  // whose stamp an 8-bit compare takes for one past the window's end plus
  // SETTLE, and the trigger's outcome in partition 0
  function automatic int report_wrap_band(int round, int index);
    int note;
    int last_write;
    int band;
    int oldest;
    int first_band;
    note = (triggers[index].abs_crossing - triggers[index].latency - STAMP_MARGIN) & ~7;
    last_write = window_end(index) + triggers[index].settle;
    band = 0;
    oldest = 0;
    first_band = -1;
    foreach (hits[id]) begin
      int behind;
      if (hits[id].partition != 0 || hits[id].column >= 8 || !write_crossing.exists(id))
        continue;
      if (write_crossing[id] < note || write_crossing[id] > last_write)
        continue;
      behind = window_start(index) - hits[id].abs_stamp;
      if (behind > oldest)
        oldest = behind;
      if (behind >= 129 && behind <= 256 - triggers[index].window - triggers[index].settle) begin
        band++;
        if (first_band < 0)
          first_band = id;
      end
    end
    $display("round %0d: lone trigger at crossing %0d (window %0d..%0d, note %0d) ended partition 0 %s; its scan met words up to %0d crossings behind the window start, %0d of them %0d to %0d behind",
             round, triggers[index].abs_crossing, window_start(index), window_end(index), note,
             triggers[index].truncated_ends[0] ? "truncated" : "untruncated", oldest, band, 129,
             256 - triggers[index].window - triggers[index].settle);
    if (first_band >= 0)
      $display("round %0d: first such word c%0d r%0d px%0d stamp %0d, written at crossing %0d",
               round, hits[first_band].column, hits[first_band].region, hits[first_band].pixel,
               hits[first_band].abs_stamp, write_crossing[first_band]);
    return band;
  endfunction

  // Double columns 0 to 3 of partition 0 saturated at LATENCY 20, WINDOW 1,
  // SETTLE 126 and AGE_LIMIT 209. Triggers in two consecutive crossings
  // hold the release at the first window's start, and buffer 0 stays full
  // for longer than LATENCY + 16 crossings, so that every mark the release
  // can name is taken while it is full. Afterwards the matrix must drain,
  // every captured hit must be written, and lone triggers must end
  // untruncated with every owed hit. At 8.474 ns a buffer holds 173
  // crossings of words at the full rate, and the first trigger's scan
  // reaches its end moment at about T + 132, before the buffer fills at
  // T + 151, so the hold is required only at 7.142 ns (fill at T + 124).
  localparam int FULL_HOLD_LATER = 3;
  localparam real FULL_HOLD_BELOW_NS = 8.0;

  task automatic run_full_hold();
    int first;
    int pair_start;
    startup();
    truncation_allowed = 1;
    configure_from_reset(20, 1, 126, 209);
    saturate_columns(0, 0, 4);
    wait_crossings(200);
    first = triggers.size();
    pair_start = crossing;
    send_trigger();
    send_trigger();
    wait_crossings(age_limit + 20);
    $display("pair at crossings %0d and %0d: merge 0 waited in %0d consecutive crossings at most, buffer 0 held %0d words at most",
             pair_start, pair_start + 1, longest_wait_run[0][0], most_words[0][0]);
    if (period_ro < FULL_HOLD_BELOW_NS)
      expect_true("scenario", longest_wait_run[0][0] > latency + 16,
                  $sformatf("buffer 0 was full for %0d consecutive crossings at most, not more than LATENCY + 16",
                            longest_wait_run[0][0]));
    for (int i = 0; i < FULL_HOLD_LATER; i++) begin
      required_untruncated.push_back(triggers.size());
      send_trigger();
      wait_crossings(age_limit + 12);
    end
    conclude(first);
  endtask

  // Review row H1: partitions 1 to 3 at a steady rate fill the derandomizer
  // with lone triggers at LATENCY 100, WINDOW 71, SETTLE 56 and AGE_LIMIT
  // 130 (legal). Partition 0 is hit only in the stamps between A's window
  // and B's, so it ends A early and then holds B's end word behind the other
  // partitions' frames until B's window start is more than 255 crossings
  // old. C, 62 crossings after A, overlaps B's window in those stamps and
  // must send none of B's hits and all of its own.
  localparam int WRAP_ROUNDS = 2;
  localparam int WRAP_LONE = 6;
  localparam int WRAP_GAP_B = 8;
  localparam int WRAP_GAP_C = 62;
  localparam int WRAP_RATE = 512;
  localparam int WRAP_HIT_RATE = 1000;

  task automatic run_overlap_wrap();
    int first;
    int a_crossing;
    startup();
    truncation_allowed = 1;
    configure_from_reset(100, 71, 56, 130);
    for (int p = 1; p < 4; p++)
      set_rate(p, WRAP_RATE);
    wait_crossings(140);
    first = triggers.size();
    for (int round = 0; round < WRAP_ROUNDS; round++) begin
      for (int i = 0; i < WRAP_LONE; i++) begin
        send_trigger();
        wait_crossings(131);
      end
      a_crossing = crossing + 130;
      wait_crossing(a_crossing - 100 + 71 + 2);
      for (int d = 0; d < 8; d++)
        hit_rate[0][d] = WRAP_HIT_RATE;
      wait_crossing(a_crossing - 100 + WRAP_GAP_B + 70 - 2);
      for (int d = 0; d < 8; d++)
        hit_rate[0][d] = 0;
      wait_crossing(a_crossing);
      $display("round %0d: A at crossing %0d, B %0d later, C %0d later, partition 0 hit from stamp %0d to %0d",
               round, crossing, WRAP_GAP_B, WRAP_GAP_C, a_crossing - 100 + 73, a_crossing - 100 + WRAP_GAP_B + 68);
      send_trigger();
      wait_crossings(WRAP_GAP_B - 1);
      send_trigger();
      wait_crossings(WRAP_GAP_C - WRAP_GAP_B - 1);
      send_trigger();
      wait_crossings(300);
    end
    conclude(first);
  endtask

  // Review rows J2 and J3: a setting changed between two triggers, after the
  // first has ended and while its words are still in the buffer. Partition
  // 0's double columns 0 to 7 at a low rate. The second trigger must end
  // with every owed hit and send none of the first's.
  task automatic settings_first(int new_latency, int new_window, int new_age, int rate, output int a);
    int start;
    startup();
    truncation_allowed = 1;
    configure_from_reset(new_latency, new_window, 56, new_age);
    for (int d = 0; d < 8; d++)
      hit_rate[0][d] = rate;
    wait_crossings(160);
    a = triggers.size();
    send_trigger();
    start = crossing;
    while (p0_end_of(a) < 0 && crossing - start < 200)
      wait_crossings(1);
    wait_crossings(2);
    $display("A at crossing %0d, window %0d..%0d, partition 0 end word at crossing %0d", triggers[a].abs_crossing,
             window_start(a), window_end(a), p0_end_of(a));
  endtask

  task automatic run_window_change(int first_window, int second_window, int new_age);
    int a;
    settings_first(100, first_window, new_age, 100, a);
    write_register(5, second_window);
    wait_cycles(2 * CONFIG_DELAY);
    required_untruncated.push_back(triggers.size());
    send_trigger();
    $display("B at crossing %0d, window %0d..%0d", triggers[a + 1].abs_crossing, window_start(a + 1),
             window_end(a + 1));
    wait_crossings(new_age + 20);
    conclude(a);
  endtask

  task automatic run_latency_grow();
    int a;
    settings_first(100, 40, 76, 30, a);
    write_register(4, 143);
    wait_cycles(2 * CONFIG_DELAY);
    send_trigger();
    $display("B at crossing %0d, window %0d..%0d", triggers[a + 1].abs_crossing, window_start(a + 1),
             window_end(a + 1));
    wait_crossings(100);
    conclude(a);
  endtask

  // Random legal settings, saturated double columns and trigger gaps, one
  // short run per seed. Merge 0 of partition 0 is saturated in half the
  // seeds and close triggers are common, so that buffers fill often. The
  // settings cover the whole legal range, with extra weight on the reset
  // values, on the edges of each rule and on AGE_LIMIT of 120 and more.
  task automatic run_random();
    int first;
    int new_window;
    int new_settle;
    int new_latency;
    int new_age;
    int latency_top;
    int age_top;
    int count;
    string pattern;
    startup();
    truncation_allowed = 1;

    // settings
    case (random_below(4))
      0: new_window = DEFAULT_WINDOW;
      1: new_window = 1;
      2: new_window = 56 + random_below(16);
      default: new_window = 1 + random_below(71);
    endcase
    case (random_below(4))
      0: new_settle = DEFAULT_SETTLE;
      1: new_settle = 127 - new_window;
      default: new_settle = 56 + random_below(72 - new_window);
    endcase
    latency_top = 122 + new_window + new_settle;
    if (latency_top > 229)
      latency_top = 229;
    case (random_below(5))
      0: new_latency = (DEFAULT_LATENCY <= latency_top) ? DEFAULT_LATENCY : latency_top;
      1: new_latency = random_below(21);
      2: new_latency = latency_top - random_below(21);
      default: new_latency = random_below(latency_top + 1);
    endcase
    age_top = 230 - new_latency;
    if (123 + new_window + new_settle - new_latency < age_top)
      age_top = 123 + new_window + new_settle - new_latency;
    case (random_below(4))
      0: new_age = age_top;
      1: new_age = (age_top >= 120) ? 120 + random_below(age_top - 119) : age_top;
      2: new_age = 1 + random_below(age_top);
      default: new_age = age_top - random_below(age_top / 2 + 1);
    endcase
    if (random_below(8) == 0) begin
      new_latency = DEFAULT_LATENCY;
      new_window = DEFAULT_WINDOW;
      new_settle = DEFAULT_SETTLE;
      new_age = DEFAULT_AGE_LIMIT;
    end
    configure_from_reset(new_latency, new_window, new_settle, new_age);

    // saturated double columns
    case (random_below(4))
      0, 1: saturate_columns(0, 0, 8);
      2: saturate_columns(0, 0, 4);
      default: random_columns(0, 0);
    endcase
    case (random_below(3))
      0: ;
      1: saturate_columns(0, 8, 8);
      default: random_columns(0, 8);
    endcase
    if (random_below(2) == 1) begin
      random_columns(1, 0);
      random_columns(1, 8);
    end
    for (int p = 2; p < 4; p++)
      set_rate(p, random_below(3) * 150);
    pattern = "";
    for (int p = 0; p < 2; p++)
      for (int d = 0; d < 16; d++)
        pattern = {pattern, saturate[p][d] ? "1" : "0", d == 15 ? " " : ""};
    $display("settings LATENCY %0d WINDOW %0d SETTLE %0d AGE_LIMIT %0d, saturated columns of partitions 0 and 1: %s",
             new_latency, new_window, new_settle, new_age, pattern);

    // triggers
    wait_crossings(new_latency + 30 + random_below(40));
    first = triggers.size();
    count = 4 + random_below(5);
    for (int i = 0; i < count; i++) begin
      int gap;
      int draw;
      send_trigger();
      draw = random_below(10);
      if (draw < 4)
        gap = 1 + random_below(12);
      else if (draw < 7)
        gap = 13 + random_below(new_age);
      else
        gap = new_age + random_below(60);
      $display("trigger at crossing %0d, next in %0d", crossing - 1, gap);
      wait_crossings(gap);
    end
    conclude(first);
  endtask

  // From the reset settings, AGE_LIMIT goes to 1 first and back last, so
  // that the settings stay legal between packets whatever the new values.
  task automatic configure_from_reset(int new_latency, int new_window, int new_settle, int new_age);
    if (new_latency != latency || new_window != window || new_settle != settle)
      write_register(7, 1);
    if (new_window != window)
      write_register(5, new_window);
    if (new_settle != settle)
      write_register(6, new_settle);
    if (new_latency != latency)
      write_register(4, new_latency);
    if (new_age != age_limit)
      write_register(7, new_age);
    wait_cycles(2 * CONFIG_DELAY);
  endtask

  function automatic void random_columns(int p, int first);
    for (int d = first; d < first + 8; d++)
      saturate[p][d] = random_below(2);
  endfunction

endmodule
