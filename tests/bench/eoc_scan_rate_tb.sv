// Testbench of a partition's scan rate with both latency buffers sharing the hit port
`timescale 1ns/1ps

module eoc_scan_rate_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"
  `include "eoc_bench_sequences.svh"

  function automatic void frame_received(logic [31:0] words[$]);
    tally_frame(words);
  endfunction

  // ------------------------------------------------------------------
  // partition 0 in each frame

  typedef struct {
    int hits;
    int half_hits [2];
    bit ended;
    bit truncated;
  } tally_t;

  tally_t tallies [int];

  function automatic void tally_frame(logic [31:0] words[$]);
    tally_t tally;
    tally.hits = 0;
    tally.half_hits = '{0, 0};
    tally.ended = 0;
    tally.truncated = 0;
    foreach (words[i])
      if (words[i][27:26] == 2'd0) begin
        if (words[i][31:28] == WORD_HIT) begin
          tally.hits++;
          tally.half_hits[words[i][25]]++;
        end
        if (words[i][31:28] == WORD_END) begin
          tally.ended = 1;
          tally.truncated = words[i][25];
        end
      end
    tallies[int'(words[0][27:20])] = tally;
  endfunction

  // Captured hits of partition 0 that a window holds
  function automatic int hits_in_window(int first, int last);
    int count;
    count = 0;
    foreach (hits[i])
      if (hits[i].partition == 0 && !hits[i].ambiguous && !hits[i].empty && hits[i].epoch == epoch
          && (hits[i].state == HIT_CAPTURED || hits[i].state == HIT_SENT)
          && hits[i].abs_stamp >= first && hits[i].abs_stamp <= last)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // runs

  string test_name = "shared_port";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "shared_port";
    $display("run %s, clk_ro period %0.3f ns", test_name, period_ro);
    case (test_name)
      "shared_port": run_shared_port();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // watchdog
  initial begin
    #(200_000.0);
    fail("bench", "watchdog: the run did not end in 200 us");
    end_run();
  end

  // One trigger over the window from first, counted in its frame. A round
  // that has already failed for a missing frame or end word counts as -1.
  task automatic count_round(string check, int round, int first, output int sent, output int available);
    int trigger_crossing;
    longint limit;

    wait_crossing(first + latency);
    trigger_crossing = crossing & 255;
    available = hits_in_window(first, first + window - 1);
    tallies.delete(trigger_crossing);
    send_trigger();

    limit = cycle + 4000;
    while (!tallies.exists(trigger_crossing) && cycle < limit)
      wait_cycles(16);
    sent = -1;
    if (!tallies.exists(trigger_crossing)) begin
      fail(check, $sformatf("no frame for the trigger in crossing %0d", trigger_crossing));
    end else begin
      tally_t tally;
      tally = tallies[trigger_crossing];
      $display("%s round %0d: frame of crossing %0d, partition 0 sent %0d of %0d in-window hits (%0d + %0d by half) in %0.1f cycles to the age limit%s",
               check, round, trigger_crossing, tally.hits, available, tally.half_hits[0], tally.half_hits[1],
               age_limit * 25.0 / period_ro, tally.truncated ? ", truncated" : "");
      expect_true(check, tally.ended, $sformatf("frame of crossing %0d has no end word of partition 0", trigger_crossing));
      if (tally.ended)
        sent = tally.hits;
    end
    wait_link_quiet(200);
  endtask

  // Shared hit port, at LATENCY 100, WINDOW 32, SETTLE 56 and AGE_LIMIT 111
  // (the largest legal age at these settings). Partition 0 is saturated over
  // exactly the window's 32 stamps and idle otherwise, so both buffers hold
  // only in-window words, more than the scan can send before the age limit
  // (about 480 at 7.142 ns). The shared port then sets the pace at one word a
  // cycle, and the frame must carry partition 0 hits for at least 95% of the
  // cycles from the push to the age limit. The 5% covers the scan's start and
  // read pipeline, which we measured at 5 of 388 cycles (7.142 ns) and 3 of
  // 327 (8.474 ns). A port that idles one cycle in eight sends 343 and 287.
  localparam int RATE_LATENCY = 100;
  localparam int RATE_WINDOW = 32;
  localparam int RATE_AGE_LIMIT = 111;
  localparam real RATE_SHARE = 0.95;
  localparam int RATE_ROUNDS = 2;

  task automatic shared_port_rounds();
    configure(RATE_LATENCY, RATE_WINDOW, DEFAULT_SETTLE, RATE_AGE_LIMIT);
    truncation_allowed = 1;
    wait_crossings(20);

    for (int round = 0; round < RATE_ROUNDS; round++) begin
      int first;
      int sent;
      int available;
      int required;
      first = crossing + 2;

      // hits stamped first to first + WINDOW - 1
      wait_crossing(first + 1);
      saturate_partition(0, 1);
      wait_crossing(first + window);
      saturate_partition(0, 0);

      count_round("scan_rate", round, first, sent, available);
      required = $rtoi(RATE_SHARE * age_limit * 25.0 / period_ro);
      if (required > available)
        required = available;
      expect_true("scan_rate", sent >= required,
                  $sformatf("round %0d sent %0d hits of partition 0, at one word a cycle it sends at least %0d",
                            round, sent, required));
    end
  endtask

  // One buffer dense and the other sparse, at LATENCY 100, WINDOW 52 and
  // SETTLE 56. The dense half of partition 0 is saturated over the window. In
  // the sparse half, six double columns are saturated just before the window,
  // so their backlog of older words keeps arriving through it, and the last
  // two get one hit each every 8 cycles. The sparse buffer then finds an
  // in-window pair about every 8 words, and each pair that takes the port
  // makes the dense buffer read a word again while the sparse one has nothing
  // to fill the gap. The age limit cuts the scan inside that stretch, so the
  // frame's count shows how long the port idles after each re-read.
  //
  // AGE_LIMIT is set from the clk_ro period so that the cut comes about 161
  // cycles after the trigger at either period (46 crossings at 7.142 ns, 55
  // at 8.474 ns). Each half is dense in two rounds, and the bound is on the
  // sum of the two because a single round moves by a few hits with the phase
  // of the pairs against the cut. The allowance rests on measurement. In one
  // round the correct design sends all but 29 to 35 of the cycles to the age
  // limit, and a re-read that idles one cycle longer loses 44 to 50.
  localparam int SPARSE_WINDOW = 52;
  localparam real SPARSE_CUT_CYCLES = 161.0;
  localparam int SPARSE_BACKLOG = 24;
  localparam int SPARSE_OLD_COLUMNS = 6;
  localparam int SPARSE_PAIRS = 18;
  localparam int SPARSE_SPACING = 8;
  localparam int SPARSE_ROUNDS = 4;
  localparam int SPARSE_ALLOWANCE = 39;

  task automatic dense_sparse_rounds();
    int totals [2];
    int budget;
    totals = '{0, 0};
    configure(RATE_LATENCY, SPARSE_WINDOW, DEFAULT_SETTLE, $rtoi(SPARSE_CUT_CYCLES * period_ro / 25.0 + 0.5));
    truncation_allowed = 1;
    wait_crossings(20);

    for (int round = 0; round < SPARSE_ROUNDS; round++) begin
      int dense;
      int sparse;
      int first;
      int region;
      int sent;
      int available;
      dense = round % 2;
      sparse = 1 - dense;

      // The window starts 2 crossings after a write pointer note, so the
      // sparse scan reaches its first pair without a long run of older words.
      first = crossing + SPARSE_BACKLOG + 4;
      while (first % 8 != 2)
        first++;

      // older words, stamped before the window
      wait_crossing(first - SPARSE_BACKLOG);
      for (int d = 0; d < SPARSE_OLD_COLUMNS; d++)
        saturate[0][8 * sparse + d] = 1;
      wait_crossing(first - 1);
      for (int d = 0; d < SPARSE_OLD_COLUMNS; d++)
        saturate[0][8 * sparse + d] = 0;

      // dense half and sparse pairs in the window
      wait_crossing(first + 1);
      for (int d = 0; d < 8; d++)
        saturate[0][8 * dense + d] = 1;
      region = 0;
      wait_crossing(first + 2);
      repeat (SPARSE_PAIRS) begin
        for (int d = SPARSE_OLD_COLUMNS; d < 8; d++)
          hit(0, 8 * sparse + d, region, region, 2 * d + 1);
        region = (region + 1) % 16;
        wait_cycles(SPARSE_SPACING);
      end
      wait_crossing(first + window);
      saturate_partition(0, 0);

      count_round("dense_sparse", round, first, sent, available);
      totals[dense] += sent;
    end

    budget = $rtoi(age_limit * 25.0 / period_ro);
    for (int dense = 0; dense < 2; dense++) begin
      int required;
      required = SPARSE_ROUNDS / 2 * (budget - SPARSE_ALLOWANCE);
      $display("dense_sparse: half %0d dense, partition 0 sent %0d hits in %0d rounds (at least %0d)",
               dense, totals[dense], SPARSE_ROUNDS / 2, required);
      expect_true("dense_sparse", totals[dense] >= required,
                  $sformatf("with half %0d dense, partition 0 sent %0d hits in %0d rounds, at least %0d expected",
                            dense, totals[dense], SPARSE_ROUNDS / 2, required));
    end
  endtask

  // With both buffers dense, a slow hold in one of them leaves no idle port
  // cycle, because the other fills it. The dense and sparse rounds follow so
  // that this run sees either buffer's hold.
  task automatic run_shared_port();
    startup();
    shared_port_rounds();
    dense_sparse_rounds();
    finish_run();
  endtask

endmodule
