// Testbench of a partition's scan rate with both latency buffers sharing the hit port
`timescale 1ns/1ps

module eoc_scan_rate_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  // ------------------------------------------------------------------
  // clocks and resets

  real period_ro = 8.474;
  real period_link = 10.0;
  logic clk_ro = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_link = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_bx_n = 1'b1;
  logic rst_ro_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic [3:0] cmd = '0;

  wire [15:0] link_data;
  wire [5:0] link_check;
  wire link_frame;
  wire link_clk;
  wire [19:0] scan_out;
  wire [3:0] mx_clk;
  wire [7:0] mx_ts [4];
  wire [255:0] mx_req [4];
  wire [255:0] mx_ack [4];
  wire [303:0] mx_bus [4];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ro))
      period_ro = 8.474;
    #(1.3);
    forever begin
      #(period_ro / 2.0);
      clk_ro = ~clk_ro;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(12.5);
      clk_bx = ~clk_bx;
    end
  end

  initial begin
    #(2.1);
    forever begin
      #(period_link / 2.0);
      clk_link = ~clk_link;
    end
  end

  initial begin
    forever begin
      #(25.0);
      clk_scan = ~clk_scan;
    end
  end

  // ------------------------------------------------------------------
  // design and matrix

  eoc_top dut (
    .clk_bx     (clk_bx),
    .clk_ro     (clk_ro),
    .clk_link   (clk_link),
    .clk_scan   (clk_scan),
    .rst_bx_n   (rst_bx_n),
    .rst_ro_n   (rst_ro_n),
    .rst_link_n (rst_link_n),
    .cmd        (cmd),
    .link_data  (link_data),
    .link_check (link_check),
    .link_frame (link_frame),
    .link_clk   (link_clk),
    .p0_mx_clk  (mx_clk[0]),
    .p0_mx_ts   (mx_ts[0]),
    .p0_mx_req  (mx_req[0]),
    .p0_mx_bus  (mx_bus[0]),
    .p0_mx_ack  (mx_ack[0]),
    .p1_mx_clk  (mx_clk[1]),
    .p1_mx_ts   (mx_ts[1]),
    .p1_mx_req  (mx_req[1]),
    .p1_mx_bus  (mx_bus[1]),
    .p1_mx_ack  (mx_ack[1]),
    .p2_mx_clk  (mx_clk[2]),
    .p2_mx_ts   (mx_ts[2]),
    .p2_mx_req  (mx_req[2]),
    .p2_mx_bus  (mx_bus[2]),
    .p2_mx_ack  (mx_ack[2]),
    .p3_mx_clk  (mx_clk[3]),
    .p3_mx_ts   (mx_ts[3]),
    .p3_mx_req  (mx_req[3]),
    .p3_mx_bus  (mx_bus[3]),
    .p3_mx_ack  (mx_ack[3]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_matrix
    eoc_matrix_model u_matrix (
      .partition (p),
      .mx_clk    (mx_clk[p]),
      .mx_ts     (mx_ts[p]),
      .mx_ack    (mx_ack[p]),
      .mx_req    (mx_req[p]),
      .mx_bus    (mx_bus[p])
    );
  end

  always @(posedge clk_ro)
    tick_ro();

  // ------------------------------------------------------------------
  // commands

  logic [2:0] symbol_queue[$];
  bit trigger_request = 0;

  // Symbols change on the falling edge, away from the sampling edge.
  always @(negedge clk_bx) begin
    logic [2:0] symbol;
    symbol = 3'b000;
    if (symbol_queue.size() > 0)
      symbol = symbol_queue.pop_front();
    cmd = {trigger_request, symbol};
    trigger_request = 0;
  end

  // The model's count moves just after the edge, so a hit latched in the
  // same time step keeps the old count, as the pixels do.
  always @(posedge clk_bx) begin
    logic [3:0] sampled;
    sampled = cmd;
    bx_edge_time = $realtime;
    #(0.01);
    command(sampled[3], sampled[2:0]);
  end

  // ------------------------------------------------------------------
  // link receiver

  bit link_active = 0;
  bit link_in_reset = 0;
  longint link_cycle = 0;
  longint last_word_cycle = 0;
  bit aligned = 0;
  bit have_upper = 0;
  bit in_frame = 0;
  bit frame_cut = 0;
  logic [15:0] upper_half;
  logic upper_strobe;
  logic [31:0] frame_words[$];
  int frames_received = 0;

  always @(posedge link_clk) begin
    link_cycle++;
    if (link_active && !link_in_reset) begin
      expect_true("link_code", link_check === check_bits(link_data),
                  $sformatf("half word %04h has check bits %02h", link_data, link_check));
      receive_half(link_data, link_frame);
    end
  end

  task automatic receive_half(logic [15:0] data, logic strobe);
    if (!aligned) begin
      if (strobe === 1'b1) begin
        aligned = 1;
        upper_half = data;
        upper_strobe = 1'b1;
        have_upper = 1;
      end
      return;
    end
    if (!have_upper) begin
      upper_half = data;
      upper_strobe = strobe;
      have_upper = 1;
      return;
    end
    have_upper = 0;
    expect_true("link_framing", strobe !== 1'b1, "frame strobe with a lower half word");
    receive_word({upper_half, data}, upper_strobe);
  endtask

  task automatic receive_word(logic [31:0] word, logic strobe);
    bit header;
    header = (word[31:28] == WORD_HEADER);
    expect_true("link_framing", (strobe === 1'b1) == header,
                $sformatf("word %08h with frame strobe %b", word, strobe));
    if (word == 32'h0)
      return;
    last_word_cycle = link_cycle;
    if (header) begin
      expect_true("link_framing", !in_frame || frame_cut,
                  $sformatf("header %08h before the trailer of the frame in progress", word));
      frame_words.delete();
      frame_words.push_back(word);
      in_frame = 1;
      frame_cut = 0;
      return;
    end
    if (!in_frame) begin
      expect_true("link_framing", frame_cut, $sformatf("word %08h outside a frame", word));
      return;
    end
    frame_words.push_back(word);
    if (word[31:28] == WORD_TRAILER) begin
      tally_frame(frame_words);
      check_frame(frame_words);
      frames_received++;
      frame_words.delete();
      in_frame = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic release_link_reset();
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (2) @(posedge clk_link);
    link_in_reset = 0;
  endtask

  // The clk_ro and clk_link resets end first, then clk_bx, whose first
  // crossing acts as a clear.
  task automatic startup();
    int unsigned seed_value;
    clear_settings();
    reset_all();
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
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

  // ------------------------------------------------------------------
  // sequence helpers

  task automatic wait_crossings(int count);
    repeat (count) @(posedge clk_bx);
    #(0.05);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_ro);
  endtask

  task automatic wait_crossing(int target);
    while (crossing < target)
      wait_crossings(1);
  endtask

  // trigger bit in the crossing now in progress
  task automatic send_trigger();
    trigger_request = 1;
    @(negedge clk_bx);
    @(posedge clk_bx);
    #(0.05);
  endtask

  task automatic write_register(int address, int data);
    logic [23:0] bits;
    bits = {address[7:0], data[15:0]};
    symbol_queue.push_back(3'b010);
    for (int i = 11; i >= 0; i--)
      symbol_queue.push_back({1'b1, bits[2 * i +: 2]});
    while (symbol_queue.size() > 0)
      @(posedge clk_bx);
    wait_crossings(2);
  endtask

  task automatic configure(int new_latency, int new_window, int new_settle, int new_age);
    write_register(4, new_latency);
    write_register(5, new_window);
    write_register(6, new_settle);
    write_register(7, new_age);
  endtask

  function automatic void saturate_partition(int p, bit on);
    for (int d = 0; d < 16; d++)
      saturate[p][d] = on;
  endfunction

  task automatic wait_link_quiet(int link_cycles);
    longint limit;
    limit = cycle + 60000;
    while (link_cycle - last_word_cycle < link_cycles && cycle < limit)
      wait_cycles(16);
  endtask

  // A few hits in every partition, all latched in one crossing, and a
  // trigger whose window starts there. They must all be sent.
  task automatic probe_hits(int first_region);
    int stamp;
    int start_hits;
    wait_crossings(1);
    wait_cycles(1);
    stamp = crossing - 1;
    start_hits = hits.size();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        hit(p, 4 * k + p, first_region + k, k, 8 * p + k);
    wait_crossing(stamp + latency);
    send_trigger();
    wait_crossings(window + settle + 8);
    for (int i = start_hits; i < hits.size(); i++)
      if (hits[i].state != HIT_SENT)
        fail("probe_hits", $sformatf("hit of partition %0d column %0d region %0d, stamp %0d, not sent with the trigger over it",
                                     hits[i].partition, hits[i].column, hits[i].region, hits[i].stamp));
  endtask

  // Every request must be served once the hits stop, and a last trigger
  // over fresh hits must send them. A merge that has stopped for good
  // fails both.
  task automatic finish_run();
    longint start;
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
    wait_crossings(4);
    probe_hits(8);
    begin
      longint limit;
      limit = cycle + 20000;
      while (unresolved_triggers() > 0 && cycle < limit)
        wait_cycles(32);
    end
    wait_link_quiet(200);
    expect_true("frame_sequence", unresolved_triggers() == 0,
                $sformatf("%0d triggers still without a frame at the end", unresolved_triggers()));
    final_checks();
  endtask

  task automatic end_run();
    print_summary();
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", total_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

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
