// Grayling-EOC self-checking top-level testbench
`timescale 1ns/1ps

module eoc_tb;

  import eoc_model::*;
  import eoc_stimulus::*;

  // ------------------------------------------------------------------
  // clocks and resets

  real period_ro = 8.474;
  logic clk_ro = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_link = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_bx_n = 1'b1;
  logic rst_ro_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [3:0] cmd = '0;

  wire [15:0] link_data;
  wire [5:0] link_check;
  wire link_frame;
  wire link_clk;
  wire [19:0] scan_out;
  wire p0_mx_clk;
  wire p1_mx_clk;
  wire p2_mx_clk;
  wire p3_mx_clk;
  wire [7:0] p0_mx_ts;
  wire [7:0] p1_mx_ts;
  wire [7:0] p2_mx_ts;
  wire [7:0] p3_mx_ts;
  wire [255:0] p0_mx_req;
  wire [255:0] p1_mx_req;
  wire [255:0] p2_mx_req;
  wire [255:0] p3_mx_req;
  wire [255:0] p0_mx_ack;
  wire [255:0] p1_mx_ack;
  wire [255:0] p2_mx_ack;
  wire [255:0] p3_mx_ack;
  wire [303:0] p0_mx_bus;
  wire [303:0] p1_mx_bus;
  wire [303:0] p2_mx_bus;
  wire [303:0] p3_mx_bus;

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

  real period_link = 10.0;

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
    .p0_mx_clk  (p0_mx_clk),
    .p0_mx_ts   (p0_mx_ts),
    .p0_mx_req  (p0_mx_req),
    .p0_mx_bus  (p0_mx_bus),
    .p0_mx_ack  (p0_mx_ack),
    .p1_mx_clk  (p1_mx_clk),
    .p1_mx_ts   (p1_mx_ts),
    .p1_mx_req  (p1_mx_req),
    .p1_mx_bus  (p1_mx_bus),
    .p1_mx_ack  (p1_mx_ack),
    .p2_mx_clk  (p2_mx_clk),
    .p2_mx_ts   (p2_mx_ts),
    .p2_mx_req  (p2_mx_req),
    .p2_mx_bus  (p2_mx_bus),
    .p2_mx_ack  (p2_mx_ack),
    .p3_mx_clk  (p3_mx_clk),
    .p3_mx_ts   (p3_mx_ts),
    .p3_mx_req  (p3_mx_req),
    .p3_mx_bus  (p3_mx_bus),
    .p3_mx_ack  (p3_mx_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  eoc_matrix_model u_matrix_0 (
    .partition (0),
    .mx_clk (p0_mx_clk),
    .mx_ts  (p0_mx_ts),
    .mx_ack (p0_mx_ack),
    .mx_req (p0_mx_req),
    .mx_bus (p0_mx_bus)
  );

  eoc_matrix_model u_matrix_1 (
    .partition (1),
    .mx_clk (p1_mx_clk),
    .mx_ts  (p1_mx_ts),
    .mx_ack (p1_mx_ack),
    .mx_req (p1_mx_req),
    .mx_bus (p1_mx_bus)
  );

  eoc_matrix_model u_matrix_2 (
    .partition (2),
    .mx_clk (p2_mx_clk),
    .mx_ts  (p2_mx_ts),
    .mx_ack (p2_mx_ack),
    .mx_req (p2_mx_req),
    .mx_bus (p2_mx_bus)
  );

  eoc_matrix_model u_matrix_3 (
    .partition (3),
    .mx_clk (p3_mx_clk),
    .mx_ts  (p3_mx_ts),
    .mx_ack (p3_mx_ack),
    .mx_req (p3_mx_req),
    .mx_bus (p3_mx_bus)
  );

  // ------------------------------------------------------------------
  // clk_ro time

  always @(posedge clk_ro)
    tick_ro();

  // ------------------------------------------------------------------
  // commands and crossing count

  logic [2:0] symbol_queue[$];
  bit trigger_request = 0;
  bit bx_checking = 0;
  bit command_driver_on = 1;

  // Symbols change in mid-crossing, away from the sampling edge.
  always @(negedge clk_bx) begin
    logic [2:0] symbol;
    if (command_driver_on) begin
      symbol = 3'b000;
      if (symbol_queue.size() > 0)
        symbol = symbol_queue.pop_front();
      cmd = {trigger_request, symbol};
      trigger_request = 0;
    end
  end

  // The model's count moves just after the edge, so a hit latched in the
  // same time step sees the old count, as it sees the old timestamp.
  always @(posedge clk_bx) begin
    logic [3:0] sampled;
    sampled = cmd;
    bx_edge_time = $realtime;
    #(0.01);
    command(sampled[3], sampled[2:0]);
  end

  // During crossing c the pixels see the count of crossing c - 1.
  always @(negedge clk_bx) begin
    if (bx_checking && crossing_valid && previous_valid) begin
      logic [7:0] expected;
      expected = gray_of(previous_crossing);
      if (p0_mx_ts === expected && p1_mx_ts === expected && p2_mx_ts === expected
          && p3_mx_ts === expected)
        pass("timestamp");
      else
        fail("timestamp", $sformatf("mx_ts %02h %02h %02h %02h in crossing %0d, expected %02h",
                                    p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts, crossing, expected));
    end
  end

  // The counter holds 0 through a clk_bx reset, so from the second edge
  // after the assertion until the count moves again the pixels see 0.
  int bx_reset_edges = -1;

  always @(posedge clk_bx)
    if (bx_reset_edges >= 0)
      bx_reset_edges++;

  always @(negedge clk_bx) begin
    if (bx_reset_edges >= 0 && crossing_valid && previous_valid)
      bx_reset_edges = -1;
    if (bx_reset_edges >= 2 && !test_mode) begin
      if ({p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts} === '0)
        pass("timestamp");
      else
        fail("timestamp", $sformatf("mx_ts %02h %02h %02h %02h %0d clk_bx edges after the clk_bx reset fell, expected 00",
                                    p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts, bx_reset_edges));
    end
  end

  // ------------------------------------------------------------------
  // forwarded clocks

  bit clock_checking = 0;

  always @(posedge clk_ro) begin
    #(0.5);
    if (clock_checking)
      expect_true("clocks", {p0_mx_clk, p1_mx_clk, p2_mx_clk, p3_mx_clk} === 4'b1111,
                  "mx_clk does not follow clk_ro");
  end

  always @(negedge clk_ro) begin
    #(0.5);
    if (clock_checking)
      expect_true("clocks", {p0_mx_clk, p1_mx_clk, p2_mx_clk, p3_mx_clk} === 4'b0000,
                  "mx_clk does not follow clk_ro");
  end

  always @(posedge clk_link) begin
    #(0.5);
    if (clock_checking)
      expect_true("clocks", link_clk === 1'b0, "link_clk is not clk_link inverted");
  end

  always @(negedge clk_link) begin
    #(0.5);
    if (clock_checking)
      expect_true("clocks", link_clk === 1'b1, "link_clk is not clk_link inverted");
  end

  // ------------------------------------------------------------------
  // link receiver

  localparam int WAIT_HEADER = 0;
  localparam int BETWEEN = 1;
  localparam int IN_FRAME = 2;

  bit link_active = 0;
  bit link_in_reset = 0;
  longint link_cycle = 0;
  longint link_reset_cycle = -1000;
  bit aligned = 0;
  bit have_upper = 0;
  logic [15:0] upper_half;
  logic upper_strobe;
  int receiver_state = WAIT_HEADER;
  bit after_link_reset = 0;
  logic [31:0] frame_words[$];
  bit frame_cut = 0;
  bit ro_reset_cut_frame = 0;
  int words_after_ro_reset = -1;
  int frames_received = 0;
  longint words_received = 0;
  longint last_word_cycle = 0;
  int busy_words = 0;
  int longest_busy_words = 0;
  bit link_measuring = 0;
  int link_measure_words = 0;
  int link_measure_cycles = 0;

  always @(posedge link_clk) begin
    link_cycle++;
    if (link_active) begin
      if (link_check === check_bits(link_data))
        pass("link_code");
      else
        fail("link_code", $sformatf("half word %04h has check bits %02h, expected %02h",
                                    link_data, link_check, check_bits(link_data)));
      if (link_in_reset) begin
        if (link_cycle - link_reset_cycle > 1)
          expect_true("resets", link_data === '0 && link_check === '0 && link_frame === 1'b0,
                      "link lanes not low during the clk_link reset");
      end else begin
        if (link_measuring)
          link_measure_cycles++;
        receive_half(link_data, link_frame);
      end
    end
  end

  task automatic receive_half(logic [15:0] data, logic strobe);
    if (!aligned) begin
      if (strobe === 1'b1) begin
        aligned = 1;
        upper_half = data;
        upper_strobe = 1'b1;
        have_upper = 1;
      end else if (data !== 16'h0000 && !after_link_reset) begin
        fail("link_framing", $sformatf("half word %04h before the first frame strobe", data));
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
    if (strobe === 1'b1)
      fail("link_framing", "frame strobe with a lower half word");
    receive_word({upper_half, data}, upper_strobe);
  endtask

  task automatic receive_word(logic [31:0] word, logic strobe);
    bit header;
    header = (word[31:28] == WORD_HEADER);
    if ((strobe === 1'b1) == header)
      pass("link_framing");
    else
      fail("link_framing", $sformatf("word %08h with frame strobe %b", word, strobe));
    if (word == 32'h0) begin
      busy_words = 0;
      return;
    end
    busy_words++;
    if (busy_words > longest_busy_words)
      longest_busy_words = busy_words;
    if (verbose && words_after_ro_reset >= 0)
      $display("word %08h at %0.1f ns after the clk_ro reset", word, $realtime);
    // After a clk_ro reset the link may finish the word it was sending;
    // anything else before the next header is stale.
    if (words_after_ro_reset >= 0 && !header) begin
      if (words_after_ro_reset > 0) begin
        words_after_ro_reset--;
        return;
      end
      fail("resets", $sformatf("word %08h sent after the clk_ro reset emptied the derandomizer", word));
      return;
    end
    words_after_ro_reset = -1;
    words_received++;
    last_word_cycle = link_cycle;
    if (link_measuring)
      link_measure_words++;
    if (header) begin
      if (receiver_state == IN_FRAME && !frame_cut)
        fail("link_framing", $sformatf("header %08h before the trailer of the frame in progress", word));
      frame_words.delete();
      frame_words.push_back(word);
      frame_cut = 0;
      receiver_state = IN_FRAME;
      after_link_reset = 0;
      return;
    end
    if (receiver_state == WAIT_HEADER)
      return;
    if (receiver_state == BETWEEN) begin
      fail("link_framing", $sformatf("word %08h outside a frame", word));
      return;
    end
    frame_words.push_back(word);
    if (word[31:28] == WORD_TRAILER) begin
      if (!frame_cut)
        check_frame(frame_words);
      frames_received++;
      frame_words.delete();
      receiver_state = BETWEEN;
    end
  endtask

  // ------------------------------------------------------------------
  // reset sequences

  task automatic assert_ro_reset();
    @(negedge clk_ro);
    rst_ro_n = 1'b0;
    if (verbose)
      $display("clk_ro reset asserted at %0.1f ns", $realtime);
    ro_reset_asserted();
    ro_reset_cut_frame = (receiver_state == IN_FRAME);
    if (receiver_state == IN_FRAME)
      frame_cut = 1;
    words_after_ro_reset = 2;
  endtask

  // two synchronizer stages and the partitions' own register
  task automatic release_ro_reset();
    @(negedge clk_ro);
    rst_ro_n = 1'b1;
    repeat (3) @(posedge clk_ro);
    ro_reset_released(cycle);
    matrix_active = 1;
  endtask

  task automatic assert_bx_reset();
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b0;
    bx_reset_edges = 0;
    bx_reset_asserted();
  endtask

  // The counter holds 0 from the second edge; the model moves after the
  // count tracker has passed that edge.
  task automatic release_bx_reset();
    @(negedge clk_bx);
    #(0.1);
    rst_bx_n = 1'b1;
    repeat (2) @(posedge clk_bx);
    #(0.02);
    bx_reset_released();
    #(0.03);
  endtask

  task automatic assert_link_reset();
    @(negedge clk_link);
    rst_link_n = 1'b0;
    link_in_reset = 1;
    link_reset_cycle = link_cycle;
    aligned = 0;
    have_upper = 0;
    frame_cut = 1;
    receiver_state = WAIT_HEADER;
    after_link_reset = 1;
    words_after_ro_reset = -1;
    link_reset();
  endtask

  task automatic release_link_reset();
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (2) @(posedge clk_link);
    link_in_reset = 0;
    link_active = 1;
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
    while (crossing != target)
      wait_crossings(1);
  endtask

  // trigger bit in the crossing now in progress
  task automatic send_trigger();
    trigger_request = 1;
    @(negedge clk_bx);
    @(posedge clk_bx);
    #(0.05);
  endtask

  task automatic queue_packet(int address, int data);
    logic [23:0] bits;
    bits = {address[7:0], data[15:0]};
    symbol_queue.push_back(3'b010);
    for (int i = 11; i >= 0; i--)
      symbol_queue.push_back({1'b1, bits[2 * i +: 2]});
  endtask

  task automatic drain_symbols();
    while (symbol_queue.size() > 0)
      @(posedge clk_bx);
    @(posedge clk_bx);
    #(0.05);
  endtask

  task automatic write_register(int address, int data);
    queue_packet(address, data);
    drain_symbols();
    wait_crossings(1);
  endtask

  task automatic configure(int new_latency, int new_window, int new_settle, int new_age);
    write_register(4, new_latency);
    write_register(5, new_window);
    write_register(6, new_settle);
    write_register(7, new_age);
  endtask

  task automatic send_clear();
    symbol_queue.push_back(3'b001);
    drain_symbols();
  endtask

  // one trigger every spacing crossings
  task automatic trigger_train(int count, int spacing);
    for (int i = 0; i < count; i++) begin
      send_trigger();
      if (spacing > 1)
        wait_crossings(spacing - 1);
    end
  endtask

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
    bx_reset_edges = 0;
    bx_reset_asserted();
    ro_reset_asserted();
    link_in_reset = 1;
    #(150.0);
    fork
      release_ro_reset();
      release_link_reset();
    join
    link_active = 1;
    clock_checking = 1;
    wait_cycles(4);
    release_bx_reset();
    bx_checking = 1;
    wait_crossings(3);
  endtask

  task automatic wait_matrix_idle(int limit, output bit idle);
    longint start;
    int pending;
    start = cycle;
    do begin
      wait_cycles(8);
      pending = 0;
      for (int p = 0; p < 4; p++)
        pending += pending_requests[p] + directed_waiting(p);
    end while (pending > 0 && cycle - start < limit);
    idle = (pending == 0);
    expect_true("matrix", idle, $sformatf("%0d requests still waiting after %0d cycles", pending, cycle - start));
  endtask

  task automatic background(int rate);
    set_all_rates(rate);
  endtask

  // Waits for the matrix to empty and every trigger to end, then sends one
  // more trigger in a quiet link, whose header and end words carry the
  // last refusals and counts.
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
    wait_crossings(70);
    wait_link_quiet(400);
    send_trigger();
    begin
      longint limit;
      limit = cycle + 20000;
      while (unresolved_triggers() > 0 && cycle < limit)
        wait_cycles(32);
    end
    wait_link_quiet(200);
    expect_true("frame_sequence", unresolved_triggers() == 0,
                $sformatf("%0d triggers still without frame at the end", unresolved_triggers()));
    expect_true("link_framing", receiver_state != IN_FRAME || frame_cut,
                "a frame on the link never got its trailer");
    final_checks();
  endtask

  task automatic wait_link_quiet(int link_cycles);
    longint limit;
    limit = cycle + 60000;
    while (link_cycle - last_word_cycle < link_cycles && cycle < limit)
      wait_cycles(16);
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

  string test_name = "workload";
  real workload_partition_figure = 0.0;
  real workload_column_figure = 0.0;
  real workload_link_figure = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_ro period %0.3f ns", test_name, period_ro);
    case (test_name)
      "workload": run_workload();
      "fifo_depth": run_fifo_depth();
      "reorder": run_reorder();
      "handover": run_handover();
      "reset_bx": run_reset_bx();
      "reset_ro": run_reset_ro();
      "reset_link": run_reset_link();
      "backlog": run_backlog();
      "mask": run_mask();
      "clear": run_clear();
      "late_quiet": run_late_quiet();
      "commands": run_commands();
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

  localparam int STAGING_SLACK = 4;

  // Sustained load. Partition 0 has every column saturated, so its merges
  // limit; partition 1 has four busy columns per merge, so their arbiters
  // limit. Captures at the matrix ports count the words each partition
  // accepts. Then wide windows over moderate hits back up the link.
  task automatic run_workload();
    int column_sum;
    int column_min;
    longint measure_start;
    startup();
    configure(20, 8, 56, 107);
    background(8);

    // A trigger over a saturated merge reads about (WINDOW + SETTLE) * 2.95
    // words per buffer, which can reach the age limit.
    truncation_allowed = 1;
    for (int d = 0; d < 16; d++) begin
      saturate[0][d] = 1;
      saturate[1][d] = (d % 8) < 4;
      hit_rate[2][d] = 26;
      hit_rate[3][d] = 26;
    end
    wait_crossings(60);
    fork
      begin
        wait_crossings(170);
        send_trigger();
      end
      begin
        measuring = 1;
        measure_start = cycle;
        wait_cycles(1000);
        measuring = 0;
      end
    join
    $display("capture interval %0d cycles: partition 0 %0d hits", cycle - measure_start,
             captures_partition[0]);

    // Each merge is round robin, so every saturated column is served once
    // in 8 cycles; its captures can lead that by its staging entries and
    // the grant in progress.
    for (int d = 0; d < 16; d++) begin
      real share;
      share = (cycle - measure_start) / 8.0;
      $display("  partition 0 column %0d: %0d hits", d, captures_column[0][d]);
      expect_true("fairness", captures_column[0][d] >= share - STAGING_SLACK
                              && captures_column[0][d] <= share + STAGING_SLACK,
                  $sformatf("partition 0 column %0d captured %0d hits in %0d cycles of a saturated merge, expected %0.1f",
                            d, captures_column[0][d], cycle - measure_start, share));
    end
    stop_all();
    background(8);
    truncation_allowed = 0;
    wait_crossings(120);

    write_register(5, 40);
    background(51);
    wait_crossings(20);
    fork
      trigger_train(8, 40);
      begin
        wait_crossings(90);
        @(posedge link_clk);
        link_measure_words = 0;
        link_measure_cycles = 0;
        link_measuring = 1;
        while (link_measure_cycles < 600)
          @(posedge link_clk);
        link_measuring = 0;
      end
    join
    finish_run();

    column_sum = 0;
    column_min = 1000000;
    for (int d = 0; d < 16; d++)
      if ((d % 8) < 4) begin
        column_sum += captures_column[1][d];
        if (captures_column[1][d] < column_min)
          column_min = captures_column[1][d];
      end
    workload_partition_figure = captures_partition[0];
    workload_column_figure = column_sum / 8.0;
    workload_link_figure = link_measure_words * 1000.0 / link_measure_cycles;
    $display("columns of partition 1: mean %0.1f, lowest %0d hits per 1000 cycles",
             workload_column_figure, column_min);
    for (int d = 0; d < 16; d++)
      if ((d % 8) < 4)
        $display("  column %0d: %0d hits", d, captures_column[1][d]);
    $display("link: %0d words in %0d clk_link cycles", link_measure_words, link_measure_cycles);
    $display("FIGURE partition_hits_per_1000_cycles %0d", $rtoi(workload_partition_figure + 0.5));
    $display("FIGURE column_hits_per_1000_cycles %0d", $rtoi(workload_column_figure + 0.5));
    $display("FIGURE link_words_per_1000_cycles %0d", $rtoi(workload_link_figure + 0.5));
  endtask

  // More in-window hits per partition than a frame-builder FIFO holds,
  // and a second window overlapping the first.
  task automatic run_fifo_depth();
    int base;
    startup();
    background(4);
    wait_crossings(5);
    base = crossing;
    for (int c = 0; c < 11; c++) begin
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 3; k++) begin
          int d;
          d = (4 * c + 5 * k + p) % 16;
          hit(p, d, (c + 7 * k) % 16, random_below(16), random_below(64));
        end
      wait_crossings(1);
    end
    wait_crossing(base + 100);
    send_trigger();
    wait_crossings(2);
    send_trigger();
    wait_crossings(20);
    finish_run();
  endtask

  // Three regions of column 0 hit at stamp 40, column 1 at 41, window
  // [40, 40]: the stamp order in the buffer is 40, 40, 41, 40.
  task automatic run_reorder();
    startup();
    write_register(5, 1);
    send_clear();
    wait_crossing(41);
    wait_cycles(2);
    for (int p = 0; p < 4; p++) begin
      int low;
      low = (p == 2) ? 8 : ((p == 3) ? 2 : 0);
      hit(p, low, 3, 1, 10 + p);
      hit(p, low, 7, 2, 20 + p);
      hit(p, low, 12, 3, 30 + p);
    end
    wait_crossing(42);
    wait_cycles(1);
    hit(0, 1, 5, 4, 40, 4);
    hit(1, 1, 5, 4, 41, 0);
    hit(2, 9, 5, 4, 42, 6);
    hit(3, 6, 5, 4, 43, 8);
    wait_crossing(140);
    send_trigger();
    send_trigger();
    wait_crossings(4);
    for (int p = 0; p < 4; p++) begin
      string order;
      int ids[$];
      order = "";
      foreach (hits[i])
        if (hits[i].partition == p && hits[i].state != HIT_WAITING)
          ids.push_back(i);
      ids.sort() with (hits[item].capture_cycle);
      foreach (ids[k])
        order = {order, $sformatf(" %0d", hits[ids[k]].stamp)};
      $display("partition %0d stamps in capture order:%s", p, order);
    end
    finish_run();
  endtask

  // Back-to-back handovers: all 16 regions of a column hit at once, every
  // hit distinct, in five columns, four rounds.
  task automatic run_handover();
    int start;
    startup();
    configure(60, 48, 56, 67);
    start = crossing;
    fork
      begin
        wait_crossing(start + 60);
        trigger_train(5, 48);
      end
      for (int round = 0; round < 4; round++) begin
        wait_crossing(start + 48 * round + 10);
        for (int r = 0; r < 16; r++) begin
          hit(0, 5, r, r, (round * 16 + r) % 64);
          hit(1, 4, r, 15 - r, (round * 16 + r + 3) % 64);
          hit(1, 12, r, r, (round * 16 + r + 5) % 64);
          hit(2, 0, r, (r + round) % 16, (round * 7 + r) % 64);
          hit(3, 9, r, (3 * r) % 16, (round * 5 + 2 * r) % 64);
        end
      end
    join
    wait_crossings(20);
    arrival_rounds();
    finish_run();
  endtask

  // First come, first served in all 64 double columns at once, and the
  // matrix model checks the order of every grant. In the first round all 16
  // regions ask in the same cycle. In each later round they ask one cycle
  // apart, along a path that visits every region once; the 8 zigzag paths
  // k, k+1, k-1, k+2, ... (modulo 16) and their reverses make every pair
  // of regions the two oldest requests of some grant, in both orders.
  task automatic arrival_rounds();
    bit idle;
    for (int round = 0; round < 17; round++) begin
      int order [16];
      wait_matrix_idle(1500, idle);
      if (!idle)
        return;
      if (round == 0) begin
        for (int r = 0; r < 16; r++)
          order[r] = 0;
      end else begin
        int start;
        start = (round - 1) % 8;
        for (int position = 0; position < 16; position++) begin
          int step;
          int region;
          step = (position + 1) / 2;
          region = (position % 2 == 1) ? start + step : start - step;
          region = (region + 16) % 16;
          order[region] = (round > 8) ? 15 - position : position;
        end
      end
      for (int p = 0; p < 4; p++)
        for (int d = 0; d < 16; d++)
          for (int r = 0; r < 16; r++)
            hit(p, d, r, (r + round) % 16, (4 * d + r + round) % 64, order[r]);
    end
    wait_matrix_idle(1500, idle);
  endtask

  // rst_bx_n alone in mid-traffic, with a packet in progress and a trigger
  // in the first crossing after the release.
  task automatic run_reset_bx();
    int first_index;
    startup();
    configure(90, 6, 56, 24);
    background(20);
    foreach (noise_rate[p, d])
      noise_rate[p][d] = 3;
    wait_crossings(20);
    trigger_train(8, 14);
    queue_packet(4, 50);
    wait_crossings(6);
    assert_bx_reset();
    repeat (3) begin
      trigger_request = 1;
      wait_crossings(2);
    end
    release_bx_reset();
    first_index = triggers.size();
    send_trigger();
    wait_crossings(5);
    trigger_train(12, 14);
    finish_run();
    expect_true("scenario", triggers[first_index].abs_crossing == 0
                            && triggers[first_index].state == TRIGGER_FRAMED,
                "the trigger in the first crossing after the clk_bx reset got no frame");
  endtask

  // rst_ro_n alone while a long frame is on the link; hits wait in the
  // matrix through the reset and a request rises in the first cycle after.
  task automatic run_reset_ro();
    int late_base;
    int after_reset_index;
    startup();
    windows_before_ro_reset();
    write_register(5, 5);
    background(20);
    wait_crossings(20);
    for (int c = 0; c < 5; c++) begin
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 6; k++)
          hit(p, (3 * k + c + p) % 16, (5 * c + k) % 16, random_below(16), random_below(64));
      wait_crossings(1);
    end
    // hits in the window of the trigger 24 crossings after the reset, which
    // the reset empties from the latency buffers
    wait_crossings(63);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        hit(p, 5 * k + p, 7 + k, k, 50 + k);
    wait_crossings(32);
    send_trigger();
    wait_crossings(40);
    // a hit latched now, held in the matrix past the reset
    late_base = crossing;
    hit(2, 6, 6, 6, 33, 40);
    wait_crossings(1);
    assert_ro_reset();
    wait_cycles(8);
    trigger_request = 1;
    wait_cycles(12);
    // The matrix takes the hit at the falling edge after the second
    // synchronizer edge and drives the request from the next one, so the
    // first register edge out of reset sees it.
    @(negedge clk_ro);
    rst_ro_n = 1'b1;
    repeat (2) @(posedge clk_ro);
    hit(0, 3, 3, 9, 17);
    @(posedge clk_ro);
    ro_reset_released(cycle);
    wait_crossings(1);
    send_trigger();
    // The window's end plus SETTLE lies before the reset, so the trigger
    // ends at once, with no hits and no truncation.
    wait_crossing(late_base + 24);
    after_reset_index = triggers.size();
    send_trigger();
    wait_crossing(late_base + 99);
    send_trigger();
    wait_crossings(3);
    trigger_train(8, 16);
    finish_run();
    expect_true("scenario", ro_reset_cut_frame, "the clk_ro reset found no frame on the link");
    expect_true("scenario", hit_sent(2, 6, 6, 33),
                "the hit that waited in the matrix through the clk_ro reset is missing");
    expect_true("scenario", hit_sent(0, 3, 3, 17),
                "the request raised in the first cycle after the clk_ro reset is missing");
    expect_true("scenario", triggers[after_reset_index].state == TRIGGER_FRAMED
                            && triggers[after_reset_index].truncated_ends == 4'b0000,
                $sformatf("the trigger 24 crossings after the clk_ro reset ended in state %0d, truncated %b",
                          triggers[after_reset_index].state, triggers[after_reset_index].truncated_ends));
  endtask

  // Triggers taken after a clk_ro reset whose window end plus SETTLE passed
  // before the reset end at once and send nothing, because no word was
  // written by then. Every buffer holds one hit of each window from before
  // the reset and gets nothing new until the triggers have ended, so a scan
  // that reached back into the old words would send them. LATENCY 177 with
  // AGE_LIMIT 10 puts a window end 114 crossings before its trigger, so one
  // round of eight triggers covers 64 crossings of window ends, and a
  // second round 192 crossings later covers the other 64 of every 128.
  task automatic windows_before_ro_reset();
    int base;
    base = crossing + 1;
    fork
      stale_round(base);
      begin
        wait_crossing(base + 192);
        stale_round(base + 192);
      end
    join
    write_register(4, 100);
    write_register(7, 80);
  endtask

  task automatic stale_round(int base);
    int first;
    for (int j = 0; j < 8; j++) begin
      wait_crossing(base + 8 * j);
      for (int p = 0; p < 4; p++)
        for (int h = 0; h < 2; h++)
          hit(p, 8 * h + j, 5 + h, j, 16 * p + 8 * h + j);
    end

    // hit j is stamped base + 8j - 1, and trigger k's window is
    // [base + 8k - 4, base + 8k + 3]
    wait_crossing(base + 130);
    assert_ro_reset();
    wait_cycles(8);
    release_ro_reset();
    write_register(7, 10);
    write_register(4, 177);
    first = triggers.size();
    for (int k = 0; k < 8; k++) begin
      wait_crossing(base + 173 + 8 * k);
      send_trigger();
    end
    wait_crossings(20);
    for (int i = first; i < first + 8; i++)
      expect_true("scenario", triggers[i].state == TRIGGER_FRAMED && triggers[i].truncated_ends == 4'b0000,
                  $sformatf("trigger at crossing %0d, whose window ended before the clk_ro reset, ended in state %0d, truncated %b",
                            triggers[i].abs_crossing, triggers[i].state, triggers[i].truncated_ends));
  endtask

  function automatic bit hit_sent(int p, int d, int r, int charge);
    foreach (hits[i])
      if (hits[i].partition == p && hits[i].column == d && hits[i].region == r
          && hits[i].charge == charge && hits[i].state == HIT_SENT)
        return 1;
    return 0;
  endfunction

  // rst_link_n alone with a backlog in the derandomizer and frames still
  // being built.
  task automatic run_reset_link();
    int first;
    startup();
    configure(60, 40, 56, 67);
    count_conservation = 0;
    background(51);
    wait_crossings(40);
    fork
      trigger_train(9, 40);
      begin
        wait_crossings(150);
        assert_link_reset();
        repeat (12) @(posedge clk_link);
        release_link_reset();
        begin
          longint limit;
          int frames_before;
          frames_before = frames_received;
          limit = link_cycle + 3000;
          while (frames_received == frames_before && link_cycle < limit)
            @(posedge clk_link);
          expect_true("resets", frames_received > frames_before,
                      "no frame within 3000 clk_link cycles of the link reset");
        end
      end
    join
    queued_past_age(first);
    finish_run();
    $display("triggers held behind the link reset: truncated end words %b and %b",
             triggers[first].truncated_ends, triggers[first + 1].truncated_ends);
    for (int i = first; i < first + 2; i++)
      expect_true("end_words", triggers[i].state == TRIGGER_FRAMED && triggers[i].truncated_ends == 4'b1111,
                  $sformatf("trigger %0d held behind the link reset ended in state %0d, truncated %b, expected 1111",
                            i - first, triggers[i].state, triggers[i].truncated_ends));
  endtask

  // A trigger that reaches its age limit while still queued ends truncated
  // and reads nothing. With the link in reset the frame builder waits, so
  // every partition runs out of credit inside the first of two triggers,
  // which then stays open past the age limit of the second.
  task automatic queued_past_age(output int first);
    longint limit;
    limit = cycle + 20000;
    while (unresolved_triggers() > 0 && cycle < limit)
      wait_cycles(32);
    wait_link_quiet(100);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 12; k++)
        hit(p, k, 3, k, 40 + k);
    wait_crossings(45);
    truncation_allowed = 1;
    assert_link_reset();
    wait_crossings(1);
    first = triggers.size();
    send_trigger();
    send_trigger();
    wait_crossings(age_limit + 12);
    release_link_reset();
    truncation_allowed = 0;
  endtask

  // Link backlogged for several hundred crossings: windows wrap while
  // partitions wait for credit.
  task automatic run_backlog();
    startup();
    exact_run = 0;
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 16; d++)
        hit_rate[p][d] = (d % 2 == 0) ? 400 : 60;
    wait_crossings(100);
    trigger_train(95, 9);

    // The link then runs at half its rate for a while. The derandomizer,
    // full by now, stays full, and its read pointer rests between reads, so
    // the write side decides full against a pointer that stands still.
    period_link = 20.0;
    trigger_train(40, 9);
    period_link = 10.0;
    finish_run();
    // a word takes 0.8 crossings on the link at its own rate
    $display("link busy for %0d words in a row; truncated end words %0d", longest_busy_words,
             truncated_ends);
    expect_true("scenario", longest_busy_words * 4 > 256 * 5,
                $sformatf("the link was backlogged for only %0d words", longest_busy_words));
  endtask

  int column_discards;

  // Masking a busy column and unmasking it 300 crossings later; a mask
  // that lands just after a grant.
  task automatic run_mask();
    int next_column;
    int masked_at;
    startup();
    truncation_allowed = 1;
    background(6);
    foreach (noise_rate[p, d])
      noise_rate[p][d] = 1;
    wait_crossings(10);
    fork
      trigger_train(11, 30);
      begin
        // merge 0 of partition 0 busy, so that staging buffers hold words
        for (int d = 0; d < 8; d++)
          saturate[0][d] = 1;
        wait_crossings(20);
        write_register(0, 16'h0020);
        masked_at = crossing;
        for (int d = 0; d < 8; d++)
          saturate[0][d] = (d == 5);
        wait_crossings(20);

        // Requests in partition 1 rise from 10 cycles before to 5 cycles
        // after the edge that ends the mask packet.
        queue_packet(1, 16'hffff);
        while (symbol_queue.size() > 4)
          @(negedge clk_bx);
        #(0.2);
        next_column = 0;
        repeat (16) begin
          hit(1, next_column, next_column, 5, 50 + next_column);
          next_column++;
          @(posedge clk_ro);
        end
        drain_symbols();
        wait_crossings(20);
        write_register(1, 16'h0000);
        wait_crossings(10);
        for (int d = 0; d < 16; d++)
          hit(1, d, d, 6, 20 + d);

        // unmask column 5 of partition 0 with all its regions waiting
        wait_crossing(masked_at + 290);
        freeze[0][5] = 1;
        saturate[0][5] = 0;
        wait_crossings(2);
        write_register(0, 16'h0000);
        wait_crossings(30);
        freeze[0][5] = 0;
        hit_rate[0][5] = 40;
      end
    join

    // Contiguous windows, so that a stale hit, whose stamp has wrapped,
    // would fall in one of them.
    trigger_train(16, 8);
    column_discards = discards[0];

    planned_triggers.delete();
    planning_done = 0;
    fork
      planned_trigger_sender();
      begin
        mask_patterns();
        mask_during_grants();
        planning_done = 1;
      end
    join
    finish_run();
    $display("discarded on unmask of column 5: partition 0 %0d", column_discards);
    $display("discarded in the run: %0d %0d %0d %0d", discards[0], discards[1], discards[2], discards[3]);
    expect_true("scenario", column_discards == 16,
                $sformatf("%0d regions of the masked column were waiting at the unmask, expected 16",
                          column_discards));
  endtask

  int planned_triggers[$];
  bit planning_done = 0;

  // one trigger in each crossing that the queue names, in order
  task automatic planned_trigger_sender();
    while (!planning_done || planned_triggers.size() > 0) begin
      if (planned_triggers.size() > 0 && crossing >= planned_triggers[0]) begin
        void'(planned_triggers.pop_front());
        send_trigger();
      end else begin
        wait_crossings(1);
      end
    end
  endtask

  // a trigger whose window holds the stamps of hits latched now
  task automatic plan_trigger_for_now();
    planned_triggers.push_back(crossing - 1 - window / 2 + latency);
  endtask

  // Clears a partition's mask with no new hit in its columns around the
  // moment the clock restarts, whose discards would be a race.
  task automatic clear_mask(int p);
    for (int d = 0; d < 16; d++)
      freeze[p][d] = 1;
    wait_crossings(2);
    write_register(p, 0);
    wait_crossings(4);
    for (int d = 0; d < 16; d++)
      freeze[p][d] = 0;
  endtask

  // A different mask in each partition and two requests in every double
  // column: masked columns never acknowledge, the others are served, and
  // the waiting regions are discarded once the mask is cleared. The mask
  // is cleared within SETTLE of the stamps, and a trigger covers them, so
  // that a discarded hit written to the latency buffer would be sent. The
  // higher region asks 3 cycles before the lower one. A masked column has
  // stopped its clock by then, so it sees both at once when unmasked and
  // discards them in region order.
  task automatic mask_patterns();
    logic [15:0] patterns [4];
    patterns = '{16'h5a3c, 16'ha5c3, 16'h0ff0, 16'hf00f};
    for (int p = 0; p < 4; p++)
      write_register(p, patterns[p]);
    wait_crossings(2);
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 16; d++) begin
        int first;
        int second;
        first = (d + p) % 16;
        second = (d + p + 8) % 16;
        hit(p, d, first, d % 16, (3 * d + p) % 64, (first < second) ? 3 : 0);
        hit(p, d, second, (d + 7) % 16, (5 * d + p) % 64, (second < first) ? 3 : 0);
      end
      plan_trigger_for_now();
      wait_crossings(4);
      clear_mask(p);
    end
    wait_crossings(20);
  endtask

  // A mask that lands while a column is granting, in every double column
  // in turn, two columns per merge at a time so that the staging buffers
  // drain at once. Every region asks twice, so the region granted last
  // asks again while its column is masked; it is discarded with the
  // others when the mask is cleared.
  task automatic mask_during_grants();
    for (int group = 0; group < 4; group++)
      for (int p = 0; p < 4; p++) begin
        queue_packet(p, 16'h1111 << group);
        while (symbol_queue.size() > 2)
          @(negedge clk_bx);
        #(0.2);
        for (int k = 0; k < 4; k++) begin
          int d;
          d = group + 4 * k;
          for (int r = 0; r < 16; r++) begin
            hit(p, d, r, r, (d + 3 * r + group) % 64);
            hit(p, d, r, (r + 5) % 16, (d + 5 * r + group) % 64);
          end
        end
        plan_trigger_for_now();
        drain_symbols();
        wait_crossings(4);
        clear_mask(p);
      end
    wait_crossings(30);
  endtask

  int old_hits [4] = '{70, 129, 64, 256};
  int old_hits_lost [4] = '{70, 129, 64, 255};

  // Hits latched at stamp 199 whose requests rise only after a clear are
  // written above bx_now + 2, so each is discarded and counted as lost in
  // the partition's next end word; 256 of them saturate the field.
  task automatic old_hits_after_clear(output int index);
    longint limit;
    bit idle;
    stop_all();
    wait_matrix_idle(6000, idle);
    limit = cycle + 20000;
    while (unresolved_triggers() > 0 && cycle < limit)
      wait_cycles(32);
    while ((crossing & 255) != 200)
      wait_crossings(1);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < old_hits[p]; n++)
        hit(p, n / 16, n % 16, n % 16, (7 * n + p) % 64, 60);
    send_clear();
    wait_crossings(80);
    index = triggers.size();
    send_trigger();
  endtask

  // Clears in mid-traffic: one while partition 1 still reads trigger 7 and
  // partition 0 has ended it, one sent with a trigger, and one that finds
  // old hits still in the matrix.
  task automatic run_clear();
    int base;
    int index7;
    int old_hits_index;
    startup();
    send_clear();
    background(10);
    base = crossing;
    wait_crossing(base + 10);
    fork
      trigger_train(7, 10);
      begin
        wait_crossing(base + 40);
        for (int d = 0; d < 16; d++)
          saturate[1][d] = 1;
      end
    join
    wait_crossing(base + 150);
    index7 = triggers.size();
    send_trigger();
    wait_crossings(6);
    for (int d = 0; d < 16; d++)
      saturate[1][d] = 0;
    send_clear();
    wait_crossing(110);
    trigger_train(10, 10);
    wait_crossings(10);
    trigger_request = 1;
    symbol_queue.push_back(3'b001);
    drain_symbols();
    wait_crossing(110);
    trigger_train(5, 10);
    old_hits_after_clear(old_hits_index);
    finish_run();
    $display("end words after the old hits: lost %0d %0d %0d %0d, empty %0d %0d %0d %0d",
             triggers[old_hits_index].lost_field[0], triggers[old_hits_index].lost_field[1],
             triggers[old_hits_index].lost_field[2], triggers[old_hits_index].lost_field[3],
             triggers[old_hits_index].empty_field[0], triggers[old_hits_index].empty_field[1],
             triggers[old_hits_index].empty_field[2], triggers[old_hits_index].empty_field[3]);
    for (int p = 0; p < 4; p++)
      expect_true("counts", triggers[old_hits_index].lost_field[p] == old_hits_lost[p]
                            && triggers[old_hits_index].empty_field[p] == 0,
                  $sformatf("partition %0d end word after %0d old hits counts %0d lost and %0d empty, expected %0d and 0",
                            p, old_hits[p], triggers[old_hits_index].lost_field[p],
                            triggers[old_hits_index].empty_field[p], old_hits_lost[p]));
    $display("trigger at crossing %0d got frame %0d, flushed end words %b; flushed end words in the run %0d",
             triggers[index7].abs_crossing, triggers[index7].frame_number,
             triggers[index7].flushed_ends, flushed_ends);
    expect_true("scenario", triggers[index7].frame_number == 7
                            && triggers[index7].flushed_ends[1] && !triggers[index7].flushed_ends[0],
                "the clear did not find partition 1 still sending frame 7 after partition 0 ended it");
  endtask

  // A late hit inside SETTLE, a later one outside it, quiet halves, a busy
  // half that must still end its trigger soon after the window end plus
  // SETTLE, and a scan at the full write rate with the reset settings.
  task automatic run_late_quiet();
    startup();
    configure(40, 8, 56, 60);
    for (int d = 0; d < 16; d++) begin
      hit_rate[0][d] = 12;
      hit_rate[1][d] = 12;
      hit_rate[2][d] = (d < 8) ? 30 : 0;
      hit_rate[3][d] = 0;
    end
    wait_crossings(10);
    fork
      trigger_train(16, 10);
      begin
        // requests raised 50 and 70 crossings after the latch
        wait_crossings(3);
        hit(0, 9, 4, 7, 61, $rtoi(50 * 25.0 / period_ro), 0, 1);
        wait_crossings(12);
        hit(1, 2, 11, 8, 62, $rtoi(70 * 25.0 / period_ro));
      end
    join
    wait_crossings(80);

    // Merge 0 of partition 3 writes a word every cycle from the trigger on.
    // By the window end plus SETTLE only 23 crossings of words are written,
    // so the trigger ends long before its age limit.
    for (int d = 0; d < 8; d++)
      saturate[3][d] = 1;
    send_trigger();
    wait_crossings(70);
    stop_all();
    wait_crossings(60);

    // Merge 1 of partition 2 writes a word every cycle from before the
    // window to after its end plus SETTLE: about 190 reads, which take 64
    // of the 80 crossings the trigger may stay open.
    configure(100, 8, 56, 80);
    for (int d = 8; d < 16; d++)
      saturate[2][d] = 1;
    wait_crossings(110);
    send_trigger();
    wait_crossings(20);
    stop_all();
    full_buffer();
    finish_run();
    expect_true("exact_set", hits[directed_ids[0]].state == HIT_SENT,
                "the hit requested 50 crossings after its stamp is missing");
    expect_true("hit_window", hits[directed_ids[1]].state != HIT_SENT,
                "the hit requested 70 crossings after its stamp was sent after its trigger ended");
  endtask

  // With LATENCY 150 an open trigger keeps every word from 152 crossings
  // before it, and a buffer holds 173 crossings at the full write rate, so a
  // busy buffer fills before the first trigger reaches its age limit (its
  // scan needs about 107 crossings). Hits then wait in the matrix, and the
  // second trigger's window, which lies in that time, must hold every hit
  // taken on time. SETTLE 99 keeps the settings legal.
  task automatic full_buffer();
    longint limit;
    int first_crossing;
    limit = cycle + 20000;
    while (unresolved_triggers() > 0 && cycle < limit)
      wait_cycles(32);
    write_register(6, 99);
    write_register(4, 150);
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 8; d++)
        saturate[p][8 * (p % 2) + d] = 1;
    wait_crossings(160);
    first_crossing = crossing;
    truncation_allowed = 1;
    send_trigger();
    truncation_allowed = 0;
    wait_crossing(first_crossing + 80);
    stop_all();
    wait_crossing(first_crossing + 175);
    send_trigger();
    wait_crossings(20);
  endtask

  // Configuration packets, abandoned ones among them, refused triggers and
  // a trigger sent with a clear.
  task automatic run_commands();
    int burst_first;
    int accepted;
    int refused_in_burst;
    startup();
    background(14);
    foreach (noise_rate[p, d])
      noise_rate[p][d] = 2;

    // abandoned by an idle symbol
    symbol_queue.push_back(3'b010);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b101);
    symbol_queue.push_back(3'b101);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b000);
    // data symbols outside a packet
    repeat (6) symbol_queue.push_back(3'b111);
    // abandoned by the reserved symbol
    symbol_queue.push_back(3'b010);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b011);
    // unlisted addresses
    queue_packet(8'h08, 16'h0001);
    queue_packet(8'hff, 16'h0001);
    queue_packet(8'h84, 16'h0001);
    // abandoned by a start symbol, then a full packet: WINDOW = 5
    symbol_queue.push_back(3'b010);
    symbol_queue.push_back(3'b100);
    symbol_queue.push_back(3'b101);
    queue_packet(5, 5);
    // triggers inside a packet
    fork
      drain_symbols();
      begin
        wait_crossings(60);
        send_trigger();
        wait_crossings(9);
        send_trigger();
      end
    join
    wait_crossings(110);
    trigger_train(6, 9);

    // abandoned by a clear, which still clears the counter
    symbol_queue.push_back(3'b010);
    repeat (6) symbol_queue.push_back(3'b111);
    symbol_queue.push_back(3'b001);
    drain_symbols();
    wait_crossings(105);
    trigger_train(4, 9);

    // refused triggers: each stays open about 62 crossings
    write_register(4, 1);
    write_register(7, 100);
    wait_crossings(70);
    burst_first = triggers.size();
    trigger_train(14, 1);
    wait_crossings(90);

    // a trigger and a clear in one crossing
    write_register(4, 100);
    write_register(7, 80);
    wait_crossings(80);
    trigger_request = 1;
    symbol_queue.push_back(3'b001);
    drain_symbols();
    wait_crossings(110);
    trigger_train(3, 9);
    finish_run();

    accepted = 0;
    refused_in_burst = 0;
    for (int i = burst_first; i < burst_first + 14; i++)
      if (triggers[i].state == TRIGGER_FRAMED)
        accepted++;
      else if (triggers[i].state == TRIGGER_REFUSED)
        refused_in_burst++;
    $display("burst of 14 triggers: %0d accepted, %0d refused", accepted, refused_in_burst);
    expect_true("counts", accepted >= 1 && accepted <= TRIGGER_QUEUE_DEPTH,
                $sformatf("%0d triggers of a burst accepted, at most %0d can be open", accepted,
                          TRIGGER_QUEUE_DEPTH));

    // In test mode clk_scan drives every root; only the test-mode checks
    // run after this.
    matrix_active = 0;
    link_active = 0;
    clock_checking = 0;
    bx_checking = 0;
    @(negedge clk_scan);
    test_mode = 1'b1;
    repeat (4) begin
      @(posedge clk_scan);
      #(1.0);
      expect_true("clocks", {p0_mx_clk, p1_mx_clk, p2_mx_clk, p3_mx_clk, link_clk} === 5'b11110,
                  "mx_clk and link_clk do not follow clk_scan in test mode");
      @(negedge clk_scan);
      #(1.0);
      expect_true("clocks", {p0_mx_clk, p1_mx_clk, p2_mx_clk, p3_mx_clk, link_clk} === 5'b00001,
                  "mx_clk and link_clk do not follow clk_scan in test mode");
    end
    test_mode_frame();
    test_mode = 1'b0;
  endtask

  // In test mode the resets bypass their synchronizers: the counter leaves
  // reset at the first clk_scan edge after the release, and the pixels see
  // count n from the second edge after the counter took it. A trigger then
  // gets a whole frame on the link, all of it clocked by clk_scan.
  task automatic test_mode_frame();
    int trigger_crossing;
    logic [31:0] words[$];
    logic [15:0] upper;
    bit aligned_here;
    bit have_upper_here;
    bit done;
    bit [3:0] ends_seen;
    logic [7:0] expected;

    trigger_crossing = 24;
    command_driver_on = 0;
    cmd = '0;
    @(negedge clk_scan);
    rst_bx_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (3) @(negedge clk_scan);
    expect_true("test_mode", {p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts} === '0,
                $sformatf("mx_ts %02h %02h %02h %02h while rst_bx_n is low in test mode",
                          p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts));
    rst_bx_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_link_n = 1'b1;
    for (int k = 1; k <= trigger_crossing; k++) begin
      @(negedge clk_scan);
      expected = gray_of(k - 1);
      if ({p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts} === {4{expected}})
        pass("test_mode");
      else
        fail("test_mode", $sformatf("mx_ts %02h %02h %02h %02h after clk_scan edge %0d of test mode, expected %02h",
                                    p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts, k, expected));
    end

    // trigger bit sampled at the next edge, in the crossing of count 24
    cmd = 4'b1000;
    @(negedge clk_scan);
    cmd = 4'b0000;

    // the link's lanes change on clk_scan's rising edge
    aligned_here = 0;
    have_upper_here = 0;
    done = 0;
    for (int i = 0; i < 400 && !done; i++) begin
      logic [31:0] word;
      @(posedge link_clk);
      if (link_check === check_bits(link_data))
        pass("link_code");
      else
        fail("link_code", $sformatf("half word %04h has check bits %02h in test mode", link_data, link_check));
      if (!aligned_here) begin
        if (link_frame === 1'b1) begin
          aligned_here = 1;
          upper = link_data;
          have_upper_here = 1;
        end
        continue;
      end
      if (!have_upper_here) begin
        upper = link_data;
        have_upper_here = 1;
        continue;
      end
      have_upper_here = 0;
      word = {upper, link_data};
      if (word == 32'h0)
        continue;
      words.push_back(word);
      if (word[31:28] == WORD_TRAILER)
        done = 1;
    end
    expect_true("test_mode", done, $sformatf("no whole frame within 400 clk_scan cycles of a trigger in test mode (%0d words)",
                                             words.size()));
    if (!done)
      return;

    // header, one end word from each partition, trailer
    ends_seen = '0;
    expect_true("test_mode", words[0] == {WORD_HEADER, 8'(trigger_crossing), 8'd0, 8'd0, 4'h0},
                $sformatf("test mode frame header %08h", words[0]));
    expect_true("test_mode", words.size() == 6, $sformatf("test mode frame of %0d words, expected 6", words.size()));
    for (int w = 1; w < words.size() - 1; w++) begin
      int p;
      p = int'(words[w][27:26]);
      if (words[w][31:28] == WORD_END && words[w][25:0] == {2'b00, 8'(trigger_crossing), 16'h0000}
          && !ends_seen[p]) begin
        ends_seen[p] = 1;
        pass("test_mode");
      end else begin
        fail("test_mode", $sformatf("test mode frame holds %08h", words[w]));
      end
    end
    expect_true("test_mode", ends_seen == 4'b1111, $sformatf("test mode frame has end words of partitions %b", ends_seen));
    expect_true("test_mode", words[words.size() - 1] == {WORD_TRAILER, 8'(trigger_crossing), 12'd0, 8'd0},
                $sformatf("test mode frame trailer %08h", words[words.size() - 1]));
  endtask

endmodule
