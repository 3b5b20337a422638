// Regression testbench for the trigger matcher's release rules
`timescale 1ns/1ps

module eoc_regress_tb;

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
      check_frame(frame_words);
      frames_received++;
      frame_words.delete();
      in_frame = 0;
    end
  endtask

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
