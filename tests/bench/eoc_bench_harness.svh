// Harness of the extra benches: the design at its ports with the matrix model,
// command packets, the link receiver and sequence helpers. Each bench defines
// frame_received(), called with every whole frame before it is checked.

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
      frame_received(frame_words);
      check_frame(frame_words);
      frames_received++;
      frame_words.delete();
      in_frame = 0;
    end
  endtask

  task automatic release_link_reset();
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (2) @(posedge clk_link);
    link_in_reset = 0;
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
