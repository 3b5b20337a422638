// Regression testbench for the trigger matcher's release rules
`timescale 1ns/1ps

module eoc_regress_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  `include "eoc_bench_harness.svh"
  `include "eoc_bench_sequences.svh"

  // no per-frame hook
  function automatic void frame_received(logic [31:0] words[$]);
  endfunction

  // ------------------------------------------------------------------
  // resets

  // A link reset empties the derandomizer, so the receiver waits for the
  // next header.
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
  // sequence helpers

  // Crossing at which every request of partition p has been granted.
  task automatic wait_matrix_empty(int p, output int drained);
    longint limit;
    limit = cycle + 4000;
    do
      wait_cycles(1);
    while ((pending_requests[p] > 0 || directed_waiting(p) > 0) && cycle < limit);
    expect_true("matrix", pending_requests[p] == 0,
                $sformatf("partition %0d still has %0d requests after 4000 cycles", p, pending_requests[p]));
    drained = crossing;
  endtask

  // ------------------------------------------------------------------
  // runs

  string test_name = "wrap";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wrap";
    $display("run %s, clk_ro period %0.3f ns", test_name, period_ro);
    case (test_name)
      "wrap": run_wrap();
      "lead": run_lead();
      "phases": run_phases();
      "pairs": run_pairs();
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

  // Retired head with a trigger behind it, after a saturated partition has
  // drained. With LATENCY 55, WINDOW 1 and SETTLE 56 the head ends a few
  // crossings after its trigger, and the second trigger follows in the next
  // crossing. The first window starts 2 crossings after the release note
  // that the trigger names (crossing N), and the drain is aimed to end 6
  // crossings after N, so the head reads only about 18 words before it
  // retires. A rule that then sends the release pointer to the note 232
  // crossings back finds one taken 176 crossings before N at the full write
  // rate, 519 words behind the pointer at 8.474 ns and 616 at 7.142 ns,
  // which a 10-bit comparison takes for one ahead.
  localparam int WRAP_ROUNDS = 3;
  localparam int DRAIN_PAST_NOTE = 6;

  task automatic run_wrap();
    int drain;
    startup();
    configure(55, 1, 56, 87);
    wait_crossings(10);

    // 256 waiting regions leave at two per cycle
    drain = $rtoi(128.0 * period_ro / 25.0 + 0.5);
    for (int round = 0; round < WRAP_ROUNDS; round++) begin
      int stop;
      int drained;
      int note;
      int first;
      saturate_partition(0, 1);
      wait_crossings(230);
      while (((crossing + drain) & 15) != DRAIN_PAST_NOTE)
        wait_crossings(1);
      stop = crossing;
      saturate_partition(0, 0);
      wait_matrix_empty(0, drained);
      drain = drained - stop;
      note = ((drained - 2) / 16) * 16;
      first = note + latency + 2;
      $display("round %0d: drained in crossing %0d, %0d after the note, triggers in crossings %0d and %0d",
               round, drained, drained - note, first, first + 1);
      wait_crossing(first);
      send_trigger();
      send_trigger();
      wait_crossings(4);
      probe_hits(4 * round);
    end
    finish_run();
  endtask

  // Lone head held for credit, with LATENCY 50, WINDOW 62, SETTLE 56 and
  // AGE_LIMIT 180. The link is held in reset, so after a first trigger's end
  // word partition 0 has 7 credits left, and the second trigger stops about
  // one crossing into its window. Half the columns of each merge are
  // saturated from that crossing on, so each buffer fills behind the checked
  // crossing about 173 crossings later (146 at 7.142 ns). An 8-bit
  // comparison of the checked crossing with bx_now - LATENCY - 2 wraps
  // about 180 crossings after it and releases the words that the head has
  // not read. The other columns hold hits stamped just past the window end
  // plus SETTLE, whose requests rise in between, so they are the first
  // words written over the released ones. A head that reads one of them
  // ends at once, untruncated and without the rest of its window.
  int lead_hold = 150;
  localparam int LEAD_GAP = 70;
  localparam int LEAD_REQUEST = 128;

  task automatic run_lead();
    int first;
    int second;
    int delay;
    void'($value$plusargs("hold=%d", lead_hold));
    startup();
    configure(50, 62, 56, 180);
    truncation_allowed = 1;
    wait_crossings(120);
    first = crossing;
    second = first + LEAD_GAP;
    send_trigger();

    // saturated columns, stamped from the second window's first crossing on
    wait_crossing(second - latency + 1);
    for (int d = 0; d < 16; d++)
      saturate[0][d] = (d % 8) >= 4;
    wait_crossing(first + 30);
    assert_link_reset();
    wait_crossing(second);
    send_trigger();

    // hits stamped one crossing past the window end plus SETTLE
    wait_crossing(second - latency + window + settle + 2);
    delay = $rtoi((second + LEAD_REQUEST - crossing) * 25.0 / period_ro);
    for (int d = 0; d < 16; d++)
      if ((d % 8) < 4)
        for (int r = 0; r < 16; r++)
          hit(0, d, r, r, d + r, delay);
    wait_crossing(second + lead_hold);
    release_link_reset();
    wait_crossing(second + 200);
    finish_run();
  endtask

  // Reset settings, one trigger every AGE_LIMIT + 10 crossings, so that the
  // window's first write crossing steps through all 16 phases of the release
  // notes. In half of them the scan's start note lies 8 crossings past the
  // release pointer, with words of columns 4 to 7 in between. Four hits in
  // columns 0 to 3 carry the window's last stamp and raise their requests 44
  // crossings later, so they are captured in time (under SETTLE - 8) and
  // written about 10 crossings before the end moment. A scan whose count of
  // crossings left is one step of 16 short misses them.
  localparam int PHASE_RATE = 300;
  localparam int PHASE_DELAY = 44;

  task automatic run_phases();
    int next;
    int delay;
    startup();
    truncation_allowed = 0;
    for (int d = 4; d < 8; d++)
      hit_rate[0][d] = PHASE_RATE;
    delay = $rtoi(PHASE_DELAY * 25.0 / period_ro);
    next = crossing + 5;
    for (int k = 0; k < 16; k++) begin
      wait_crossing(next + 1);
      for (int d = 0; d < 4; d++)
        hit(0, d, k, d, 4 * k + d, delay);
      wait_crossing(next + latency - window + 1);
      send_trigger();
      next += age_limit + 10;
    end
    finish_run();
  endtask

  // Every double column of partition 1 saturated at the reset settings, and
  // pairs of triggers. The first of each pair has phase 13, whose scan
  // starts 7 crossings before its window's first write and must still end
  // before the age limit, so it cannot read on to the next note. The second
  // follows at a gap that puts its end moment near the end of the first
  // scan. A release pointer held at the first window's start fills both
  // buffers before that scan ends (146 crossings of writes at 7.142 ns), and
  // the second window's staged hits are then written after its end moment.
  int pair_gaps [2] = '{100, 110};

  task automatic run_pairs();
    int next;
    startup();
    truncation_allowed = 0;
    saturate_partition(1, 1);
    next = crossing + 150;
    foreach (pair_gaps[k]) begin
      while ((next & 15) != 13)
        next++;
      wait_crossing(next);
      send_trigger();
      wait_crossing(next + pair_gaps[k]);
      send_trigger();
      next += pair_gaps[k] + age_limit + 60;
    end
    finish_run();
  endtask

endmodule
