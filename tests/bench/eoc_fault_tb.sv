// Failing runs of the two known losses of the speed grade G140
`timescale 1ns/1ps

module eoc_fault_tb;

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
      note_shared_keys(frame_words);
      check_frame(frame_words);
      frames_received++;
      frame_words.delete();
      in_frame = 0;
    end
  endtask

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

  task automatic wait_link_quiet(int link_cycles);
    longint limit;
    limit = cycle + 60000;
    while (link_cycle - last_word_cycle < link_cycles && cycle < limit)
      wait_cycles(16);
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
