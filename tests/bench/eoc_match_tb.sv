// Trigger matching at the ports: where each hit goes, and what the end words count
`timescale 1ns/1ps

module eoc_match_tb;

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
  // design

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

  // The model's count moves just after the edge, so a hit made in the same
  // time step keeps the old count, as the pixels do.
  always @(posedge clk_bx) begin
    logic [3:0] sampled;
    sampled = cmd;
    bx_edge_time = $realtime;
    #(0.01);
    command(sampled[3], sampled[2:0]);
  end

  // ------------------------------------------------------------------
  // pixel matrix

  // Every region keeps the hits of its 16 pixels in arrival order and
  // offers one per grant, so a region hit in several pixels requests again
  // after each acknowledge falls. Random hits go to a free pixel, so hits
  // pile up in a region that waits. The stamp is the mx_ts value when the
  // pixel is hit, and the bench keeps the true crossing beside it.
  typedef struct {
    int partition;
    int column;
    int region;
    int pixel;
    int charge;
    int stamp;
    int epoch;
    int abs_stamp;
    bit captured;
    bit cut;
    bit discard;
    int capture_abs;
    longint capture_cycle;
    int capture_ro_epoch;
    int sends;
    int sent_with;
  } pixel_hit_t;

  localparam int REGION_IDLE = 0;
  localparam int REGION_COOL = 1;
  localparam int REGION_REQUEST = 2;
  localparam int REGION_GRANTED = 3;

  pixel_hit_t pixel_hits[$];
  int hit_by_key [int];
  int hits_at_stamp [longint][$];
  int region_queue [4][256][$];
  int region_state [4][256];
  int high_samples [4][256];
  int next_pixel [4][256];
  int column_pixels [4][16];
  int key_clashes = 0;

  // Loop bounds are variables, so that the simulator keeps the region loops
  // as loops instead of unrolling them.
  int column_count = 16;
  int region_count = 16;
  int cell_count = 256;

  logic [255:0] request_drive [4];
  logic [303:0] bus_drive [4];

  for (genvar p = 0; p < 4; p++) begin : g_matrix
    assign mx_req[p] = request_drive[p];
    assign mx_bus[p] = bus_drive[p];

    initial begin
      request_drive[p] = '0;
      bus_drive[p] = '0;
    end

    // The acknowledges are sampled on the falling edge, which sees what the
    // next rising edge would, and the matrix answers one cycle later.
    always @(negedge mx_clk[p])
      matrix_sample(p);
  end

  task automatic matrix_sample(int p);
    if (!matrix_active) begin
      request_drive[p] <= '0;
      bus_drive[p] <= '0;
      return;
    end
    drive_matrix(p);
    sample_acknowledges(p);
    make_hits(p);
  endtask

  task automatic drive_matrix(int p);
    logic [255:0] requests;
    logic [303:0] buses;
    requests = '0;
    for (int d = 0; d < column_count; d++) begin
      logic [18:0] word;
      int unsigned noise;
      noise = random32();
      word = {1'b0, noise[17:0]};
      for (int r = 0; r < region_count; r++) begin
        int i;
        i = 16 * d + r;
        if (region_state[p][i] == REGION_REQUEST || region_state[p][i] == REGION_GRANTED)
          requests[i] = 1'b1;
        if (region_state[p][i] == REGION_GRANTED) begin
          int id;
          id = region_queue[p][i][0];
          word = {1'b1, 6'(pixel_hits[id].charge), gray_of(pixel_hits[id].stamp), 4'(pixel_hits[id].pixel)};
        end
        if (region_state[p][i] == REGION_COOL)
          region_state[p][i] = REGION_IDLE;
      end
      buses[19 * d +: 19] = word;
    end
    request_drive[p] <= requests;
    bus_drive[p] <= buses;
  endtask

  // The bus register takes the word in the third cycle of the acknowledge.
  // A grant cut short by a reset loses its hit, because the falling
  // acknowledge resets the pixel.
  task automatic sample_acknowledges(int p);
    for (int i = 0; i < cell_count; i++) begin
      bit ack;
      ack = (mx_ack[p][i] === 1'b1);
      case (region_state[p][i])
        REGION_GRANTED: begin
          if (ack) begin
            high_samples[p][i]++;
            if (high_samples[p][i] == 3)
              note_capture_of(region_queue[p][i][0]);
          end else begin
            int id;
            id = region_queue[p][i].pop_front();
            if (high_samples[p][i] < 3)
              pixel_hits[id].cut = 1;
            region_state[p][i] = REGION_COOL;
          end
        end
        REGION_REQUEST: begin
          if (ack) begin
            region_state[p][i] = REGION_GRANTED;
            high_samples[p][i] = 1;
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic make_hits(int p);
    for (int d = 0; d < column_count; d++) begin
      if (column_pixels[p][d] > 0) begin
        for (int r = 0; r < region_count; r++)
          for (int k = 0; k < column_pixels[p][d]; k++)
            add_hit(p, d, r);
        column_pixels[p][d] = 0;
      end
      if (hit_rate[p][d] > 0)
        for (int r = 0; r < region_count; r++) begin
          int i;
          int unsigned draw;
          i = 16 * d + r;
          if (region_queue[p][i].size() >= region_count)
            continue;
          draw = random32();
          if (int'(draw[15:0]) < hit_rate[p][d])
            add_hit(p, d, r);
        end
    end
    for (int i = 0; i < cell_count; i++)
      if (region_state[p][i] == REGION_IDLE && region_queue[p][i].size() > 0)
        region_state[p][i] = REGION_REQUEST;
  endtask

  // Each hit gets a charge that makes its 28-bit word unique in the run, so
  // that a word on the link names exactly one hit.
  function automatic void add_hit(int p, int d, int r);
    pixel_hit_t h;
    int key;
    int charge;
    bit found;
    if (!crossing_valid || crossing < 2)
      return;
    h.partition = p;
    h.column = d;
    h.region = r;
    h.pixel = next_pixel[p][16 * d + r] & 15;
    next_pixel[p][16 * d + r]++;
    h.stamp = binary_of_gray(mx_ts[p]);
    h.epoch = epoch;
    h.abs_stamp = crossing - ((crossing - h.stamp) & 255);
    charge = random_below(64);
    found = 0;
    for (int k = 0; k < 64 && !found; k++) begin
      key = (p << 26) | (d << 22) | (r << 18) | (h.pixel << 14) | (h.stamp << 6) | ((charge + k) & 63);
      if (!hit_by_key.exists(key)) begin
        h.charge = (charge + k) & 63;
        found = 1;
      end
    end
    if (!found) begin
      key_clashes++;
      return;
    end
    h.captured = 0;
    h.cut = 0;
    h.discard = 0;
    h.capture_abs = 0;
    h.capture_cycle = 0;
    h.capture_ro_epoch = -1;
    h.sends = 0;
    h.sent_with = -1;
    pixel_hits.push_back(h);
    hit_by_key[key] = pixel_hits.size() - 1;
    region_queue[p][16 * d + r].push_back(pixel_hits.size() - 1);
  endfunction

  function automatic void note_capture_of(int id);
    pixel_hits[id].captured = 1;
    pixel_hits[id].capture_abs = crossing;
    pixel_hits[id].capture_cycle = cycle;
    pixel_hits[id].capture_ro_epoch = ro_in_reset ? -1 : ro_epoch;
    hits_at_stamp[stamp_key(pixel_hits[id].epoch, pixel_hits[id].abs_stamp)].push_back(id);
  endfunction

  function automatic int queued_hits();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < cell_count; i++)
        count += region_queue[p][i].size();
    return count;
  endfunction

  // chance per idle region and clk_ro cycle for a rate in hits per 1000
  // region-crossings
  function automatic int rate_per_cycle(real per_thousand);
    return int'(per_thousand / 1000.0 * 65536.0 * period_ro / 25.0);
  endfunction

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

  always @(posedge link_clk) begin
    link_cycle++;
    if (link_active && !link_in_reset) begin
      expect_true("link", link_check === check_bits(link_data),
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
    expect_true("link", strobe !== 1'b1, "frame strobe with a lower half word");
    receive_word({upper_half, data}, upper_strobe);
  endtask

  task automatic receive_word(logic [31:0] word, logic strobe);
    bit header;
    header = (word[31:28] == WORD_HEADER);
    expect_true("link", (strobe === 1'b1) == header, $sformatf("word %08h with frame strobe %b", word, strobe));
    if (word == 32'h0)
      return;
    last_word_cycle = link_cycle;
    if (header) begin
      expect_true("frames", !in_frame || frame_cut,
                  $sformatf("header %08h before the trailer of the frame in progress", word));
      frame_words.delete();
      frame_words.push_back(word);
      in_frame = 1;
      frame_cut = 0;
      return;
    end
    if (!in_frame) begin
      expect_true("frames", frame_cut, $sformatf("word %08h outside a frame", word));
      return;
    end
    frame_words.push_back(word);
    if (word[31:28] == WORD_TRAILER) begin
      judge_frame(frame_words);
      frame_words.delete();
      in_frame = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // frames

  // Frames follow the accepted triggers in order. A trigger passed over by
  // the next frame was refused, which the headers must report.
  int frame_cursor = 0;
  int framed[$];
  int refused_seen = 0;
  int refused_reported = 0;
  int frame_hits [int];

  function automatic int frame_trigger(int stamp8);
    for (int i = frame_cursor; i < triggers.size(); i++) begin
      if (triggers[i].state == TRIGGER_VOID || triggers[i].ro_epoch != ro_epoch)
        continue;
      if ((triggers[i].abs_crossing & 255) == stamp8)
        return i;
    end
    return -1;
  endfunction

  function automatic void judge_frame(logic [31:0] words[$]);
    logic [31:0] header;
    logic [31:0] trailer;
    int index;
    int hit_count;
    bit end_seen [4];
    header = words[0];
    trailer = words[words.size() - 1];
    expect_true("frames", trailer[27:20] == header[27:20] && trailer[7:0] == header[19:12],
                $sformatf("trailer %08h does not match header %08h", trailer, header));
    index = frame_trigger(int'(header[27:20]));
    if (index < 0) begin
      fail("frames", $sformatf("header %08h names crossing %0d, which no pending trigger had", header, header[27:20]));
      return;
    end
    for (int i = frame_cursor; i < index; i++)
      if (triggers[i].state == TRIGGER_SENT && triggers[i].ro_epoch == ro_epoch) begin
        triggers[i].state = triggers[i].optional ? TRIGGER_VOID : TRIGGER_REFUSED;
        if (!triggers[i].optional)
          refused_seen++;
      end
    refused_reported += int'(header[11:4]);
    triggers[index].state = TRIGGER_FRAMED;
    frame_cursor = index + 1;
    framed.push_back(index);

    hit_count = 0;
    for (int p = 0; p < 4; p++)
      end_seen[p] = 0;
    for (int w = 1; w < words.size() - 1; w++) begin
      logic [31:0] word;
      int p;
      word = words[w];
      p = int'(word[27:26]);
      if (word[31:28] == WORD_END) begin
        expect_true("frames", !end_seen[p] && word[23:16] == header[27:20],
                    $sformatf("end word %08h of partition %0d in the frame of crossing %0d", word, p, header[27:20]));
        end_seen[p] = 1;
        triggers[index].truncated_ends[p] = word[25];
        triggers[index].flushed_ends[p] = word[24];
        triggers[index].lost_field[p] = int'(word[15:8]);
        triggers[index].empty_field[p] = int'(word[7:0]);
      end else if (word[31:28] == WORD_HIT) begin
        hit_count++;
        expect_true("frames", !end_seen[p], $sformatf("hit %08h after the end word of partition %0d", word, p));
        judge_hit(index, word);
      end else begin
        fail("frames", $sformatf("word %08h of unknown type", word));
      end
    end
    frame_hits[index] = hit_count;
    for (int p = 0; p < 4; p++)
      expect_true("frames", end_seen[p], $sformatf("frame of crossing %0d lacks the end word of partition %0d",
                                                   header[27:20], p));
    expect_true("frames", int'(trailer[19:8]) == (hit_count > 4095 ? 4095 : hit_count),
                $sformatf("trailer %08h counts %0d hits, the frame holds %0d", trailer, trailer[19:8], hit_count));
    if (verbose)
      $display("frame of the trigger at crossing %0d (window %0d..%0d) at crossing %0d: %0d hits, ends %s",
               triggers[index].abs_crossing, window_start(index), window_end(index), crossing, hit_count,
               end_text(index));
  endfunction

  function automatic string end_text(int index);
    string text;
    text = "";
    for (int p = 0; p < 4; p++)
      text = {text, $sformatf(" p%0d:%s%s lost %0d", p, triggers[index].truncated_ends[p] ? "T" : "-",
                              triggers[index].flushed_ends[p] ? "F" : "-", triggers[index].lost_field[p])};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // where each hit goes

  // The partition learns a hit's age modulo 256 at its capture, which is
  // exact while the hit waited less than 256 crossings in the matrix.
  function automatic bit knowable(int id);
    return pixel_hits[id].captured && pixel_hits[id].capture_ro_epoch >= 0
           && pixel_hits[id].capture_abs - pixel_hits[id].abs_stamp < 256;
  endfunction

  function automatic bit holds(int index, int id);
    return triggers[index].epoch == pixel_hits[id].epoch
           && pixel_hits[id].abs_stamp >= window_start(index) && pixel_hits[id].abs_stamp <= window_end(index);
  endfunction

  // oldest framed trigger of the hit's clk_ro epoch whose window holds it
  function automatic int owner_of(int id);
    foreach (framed[k]) begin
      int index;
      index = framed[k];
      if (triggers[index].ro_epoch == pixel_hits[id].capture_ro_epoch && holds(index, id))
        return index;
    end
    return -1;
  endfunction

  function automatic string hit_text(int id);
    return $sformatf("p%0d c%0d r%0d px%0d stamp %0d (crossing %0d, captured at %0d after %0d crossings)",
                     pixel_hits[id].partition, pixel_hits[id].column, pixel_hits[id].region,
                     pixel_hits[id].pixel, pixel_hits[id].stamp, pixel_hits[id].abs_stamp,
                     pixel_hits[id].capture_abs, pixel_hits[id].capture_abs - pixel_hits[id].abs_stamp);
  endfunction

  function automatic string trigger_text(int index);
    return $sformatf("trigger at crossing %0d (window %0d..%0d)", triggers[index].abs_crossing,
                     window_start(index), window_end(index));
  endfunction

  int beyond_sent = 0;

  function automatic void judge_hit(int index, logic [31:0] word);
    int key;
    int id;
    int owner;
    key = int'(word[27:0]);
    if (!hit_by_key.exists(key)) begin
      fail("hit_identity", $sformatf("%s sent hit word %08h, which no pixel made", trigger_text(index), word));
      return;
    end
    id = hit_by_key[key];
    pixel_hits[id].sends++;
    if (pixel_hits[id].sends > 1) begin
      fail("sent_once", $sformatf("%s sent hit %s again, first sent with the %s", trigger_text(index), hit_text(id),
                                  trigger_text(pixel_hits[id].sent_with)));
      return;
    end
    pass("sent_once");
    pixel_hits[id].sent_with = index;
    if (!knowable(id)) begin
      beyond_sent++;
      return;
    end
    if (!holds(index, id)) begin
      fail("window", $sformatf("%s sent hit %s", trigger_text(index), hit_text(id)));
      return;
    end
    pass("window");
    owner = owner_of(id);
    expect_true("oldest_window", owner == index,
                $sformatf("%s sent hit %s, which lies in the window of the ended %s", trigger_text(index),
                          hit_text(id), trigger_text(owner)));
  endfunction

  // ------------------------------------------------------------------
  // completeness and lost counts, once every frame is in

  // A hit is timely for a trigger when it was captured at most SETTLE less
  // the model's margin after its stamp, in the trigger's clk_ro epoch.
  function automatic bit timely(int index, int id);
    return pixel_hits[id].captured && !pixel_hits[id].cut && !pixel_hits[id].discard
           && pixel_hits[id].capture_ro_epoch == triggers[index].ro_epoch
           && pixel_hits[id].capture_abs - pixel_hits[id].abs_stamp <= triggers[index].settle - TIMELY_MARGIN;
  endfunction

  function automatic bit whole_end(int index, int p);
    return !triggers[index].truncated_ends[p] && !triggers[index].flushed_ends[p];
  endfunction

  // Every untruncated end word comes after every timely hit of its window
  // that no older trigger owns.
  function automatic void check_complete();
    foreach (framed[k]) begin
      int index;
      index = framed[k];
      for (int s = window_start(index); s <= window_end(index); s++) begin
        longint key;
        key = stamp_key(triggers[index].epoch, s);
        if (!hits_at_stamp.exists(key))
          continue;
        foreach (hits_at_stamp[key][j]) begin
          int id;
          id = hits_at_stamp[key][j];
          if (!whole_end(index, pixel_hits[id].partition) || !timely(index, id) || owner_of(id) != index)
            continue;
          expect_true("complete", pixel_hits[id].sent_with == index,
                      $sformatf("%s ended partition %0d untruncated without hit %s", trigger_text(index),
                                pixel_hits[id].partition, hit_text(id)));
        end
      end
    end
  endfunction

  // Each in-window word of an ended window that its trigger did not send is
  // counted once. The next trigger's scan reads every word of its own
  // window, so an untruncated end word counts at least the unsent hits of
  // the previous window that lie in its window. Over the run a partition
  // counts no more than the unsent hits of all windows.
  int counted_pairs = 0;

  function automatic void check_lost(bit any_clear);
    int lost_total [4];
    int unsent_total [4];
    for (int p = 0; p < 4; p++) begin
      lost_total[p] = 0;
      unsent_total[p] = 0;
    end
    for (int k = 1; k < framed.size(); k++) begin
      int older;
      int index;
      int owed_count [4];
      older = framed[k - 1];
      index = framed[k];
      if (triggers[older].ro_epoch != triggers[index].ro_epoch || triggers[older].epoch != triggers[index].epoch)
        continue;
      for (int p = 0; p < 4; p++)
        owed_count[p] = 0;
      for (int s = window_start(index); s <= window_end(index); s++) begin
        longint key;
        key = stamp_key(triggers[index].epoch, s);
        if (!hits_at_stamp.exists(key))
          continue;
        foreach (hits_at_stamp[key][j]) begin
          int id;
          id = hits_at_stamp[key][j];
          if (pixel_hits[id].sends == 0 && timely(index, id) && owner_of(id) == older)
            owed_count[pixel_hits[id].partition]++;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (owed_count[p] == 0 || !whole_end(index, p))
          continue;
        counted_pairs++;
        $display("%s ended partition %0d %s; %0d of its unsent timely hits lie in the window of the next %s, whose end word counts %0d lost",
                 trigger_text(older), p, triggers[older].truncated_ends[p] ? "truncated" : "untruncated",
                 owed_count[p], trigger_text(index), triggers[index].lost_field[p]);
        expect_true("lost_count", triggers[index].lost_field[p] >= owed_count[p] || triggers[index].lost_field[p] == 255,
                    $sformatf("%s counts %0d lost hits in partition %0d, but its window holds %0d unsent hits of the ended %s",
                              trigger_text(index), triggers[index].lost_field[p], p, owed_count[p],
                              trigger_text(older)));
      end
    end
    if (any_clear)
      return;
    foreach (framed[k])
      if (triggers[framed[k]].ro_epoch == ro_epoch)
        for (int p = 0; p < 4; p++)
          lost_total[p] += triggers[framed[k]].lost_field[p];
    foreach (pixel_hits[id])
      if (pixel_hits[id].captured && !pixel_hits[id].cut && pixel_hits[id].sends == 0
          && pixel_hits[id].capture_ro_epoch == ro_epoch && owner_of(id) >= 0)
        unsent_total[pixel_hits[id].partition]++;
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d: end words count %0d lost hits, %0d captured hits of ended windows went unsent",
               p, lost_total[p], unsent_total[p]);
      expect_true("lost_count", lost_total[p] <= unsent_total[p],
                  $sformatf("partition %0d end words count %0d lost hits, more than the %0d unsent hits of all windows",
                            p, lost_total[p], unsent_total[p]));
    end
  endfunction

  // Hits that a trigger's scan meets and whose stamp an 8-bit compare puts
  // in its window although their true crossing is 256 crossings earlier:
  // captured at most 255 crossings after their stamp, from the scan's start
  // note on and before its end moment.
  function automatic int alias_candidates();
    int count;
    count = 0;
    foreach (framed[k]) begin
      int index;
      int note;
      int finish;
      index = framed[k];
      note = (triggers[index].abs_crossing - triggers[index].latency - 2) & ~7;
      finish = window_end(index) + triggers[index].settle;
      foreach (pixel_hits[id]) begin
        if (!knowable(id) || pixel_hits[id].capture_ro_epoch != triggers[index].ro_epoch || holds(index, id))
          continue;
        if (pixel_hits[id].capture_abs < note + 1 || pixel_hits[id].capture_abs > finish - 2)
          continue;
        if (((pixel_hits[id].stamp - window_start(index)) & 255) < triggers[index].window)
          count++;
      end
    end
    return count;
  endfunction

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

  // trigger bit in the crossing now in progress; returns its index
  task automatic send_trigger(output int index);
    index = triggers.size();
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
    wait_crossings(3);
  endtask

  // AGE_LIMIT goes to 1 first and to its value last, so that the settings
  // stay legal between the packets.
  task automatic configure(int new_latency, int new_window, int new_settle, int new_age);
    write_register(7, 1);
    if (new_window != window)
      write_register(5, new_window);
    if (new_settle != settle)
      write_register(6, new_settle);
    if (new_latency != latency)
      write_register(4, new_latency);
    write_register(7, new_age);
    $display("settings LATENCY %0d WINDOW %0d SETTLE %0d AGE_LIMIT %0d", latency, window, settle, age_limit);
  endtask

  task automatic wait_frame(int index, int limit);
    int start;
    start = crossing;
    while (triggers[index].state == TRIGGER_SENT && crossing - start < limit)
      wait_crossings(1);
    expect_true("frames", triggers[index].state == TRIGGER_FRAMED,
                $sformatf("%s got no frame within %0d crossings", trigger_text(index), limit));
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
    $display("seed %0d", seed_value);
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
    frame_cursor = triggers.size();
  endtask

  // rst_ro_n alone for a few cycles: the frame on the link ends without its
  // trailer and the settings return to their reset values.
  task automatic reset_ro(int cycles);
    @(negedge clk_ro);
    rst_ro_n = 1'b0;
    ro_reset_asserted();
    frame_cut = 1;
    frame_cursor = triggers.size();
    wait_cycles(cycles);
    @(negedge clk_ro);
    rst_ro_n = 1'b1;
    repeat (3) @(posedge clk_ro);
    ro_reset_released(cycle);
  endtask

  // Hits stop, the matrix drains and the link goes quiet. A trigger refused
  // after the last header is never reported, so the headers may report
  // fewer refusals than there are triggers without a frame, but only by
  // those after the last framed trigger.
  task automatic finish_run();
    longint limit;
    int unframed;
    int trailing;
    stop_all();
    limit = cycle + 40000;
    while (queued_hits() > 0 && cycle < limit)
      wait_cycles(16);
    expect_true("frames", queued_hits() == 0,
                $sformatf("%0d hits still wait in the matrix after the hits stopped", queued_hits()));
    limit = cycle + 60000;
    do
      wait_cycles(64);
    while ((unresolved_triggers() > 0 || link_cycle - last_word_cycle < 400)
           && link_cycle - last_word_cycle < 3000 && cycle < limit);
    unframed = 0;
    trailing = 0;
    foreach (triggers[i])
      if (triggers[i].state != TRIGGER_FRAMED && triggers[i].state != TRIGGER_VOID && !triggers[i].optional
          && triggers[i].ro_epoch == ro_epoch) begin
        unframed++;
        if (framed.size() == 0 || i > framed[framed.size() - 1])
          trailing++;
      end
    expect_true("frames", refused_reported <= unframed && unframed - refused_reported <= trailing,
                $sformatf("headers report %0d refused triggers, %0d triggers got no frame, %0d of them after the last frame",
                          refused_reported, unframed, trailing));
  endtask

  function automatic void report(int first);
    int truncated;
    int sent;
    int captured;
    truncated = 0;
    sent = 0;
    captured = 0;
    foreach (framed[k])
      if (framed[k] >= first && triggers[framed[k]].truncated_ends != 4'b0000)
        truncated++;
    foreach (pixel_hits[id])
      if (pixel_hits[id].sends > 0)
        sent++;
    foreach (pixel_hits[id])
      if (pixel_hits[id].captured)
        captured++;
    $display("RESULT %s at %0.3f ns, staging depth %0d: %0d hits made, %0d captured, %0d sent; %0d triggers framed, %0d truncated, %0d refused; %0d hits sent after waiting 256 crossings or more",
             test_name, period_ro, eoc_pkg::STAGING_DEPTH, pixel_hits.size(), captured, sent, framed.size(), truncated,
             refused_seen, beyond_sent);
    if (key_clashes > 0)
      $display("%0d hits not made because every charge of their word was taken", key_clashes);
  endfunction

  task automatic end_run();
    string failed;
    print_summary();
    failed = "";
    foreach (group_names[i])
      if (group_errors[group_names[i]] > 0)
        failed = {failed, " ", group_names[i]};
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL in%s", failed);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // runs

  string test_name = "alias_burst";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "alias_burst";
    $display("run %s, clk_ro period %0.3f ns, staging depth %0d", test_name, period_ro, eoc_pkg::STAGING_DEPTH);
    case (test_name)
      "alias_backlog": run_alias_backlog();
      "alias_burst": run_alias_burst(0);
      "alias_unmask": run_alias_unmask();
      "alias_reset": run_alias_burst(1);
      "window_raise": run_window_raise();
      "window_lower": run_window_lower();
      "lost_overlap": run_lost_overlap();
      "k1_latency_restore": run_k1_latency_restore();
      "k2_window_lower": run_k2_window_lower();
      "overlap_after_quiet": run_overlap_after_quiet();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  initial begin
    #(1_000_000.0);
    fail("bench", "watchdog: the run did not end in 1 ms");
    end_run();
  end

  function automatic void expect_aliases(int least);
    int count;
    count = alias_candidates();
    $display("%0d captured hits met a scan whose 8-bit window holds their stamp but not their crossing", count);
    expect_true("scenario", count >= least,
                $sformatf("%0d hits were in reach of a scan by their stamp alone, the load needs %0d", count, least));
  endfunction

  // Every column at 20 to 50 hits per 1000 region-crossings and triggers 4
  // to 23 crossings apart at LATENCY 173. The link falls behind, triggers
  // wait at their end words, the latency buffers stay full and hits wait
  // in the matrix until their stamps are far behind.
  localparam int BACKLOG_TRIGGERS = 60;

  task automatic run_alias_backlog();
    int first;
    int index;
    int count;
    count = BACKLOG_TRIGGERS;
    void'($value$plusargs("triggers=%d", count));
    startup();
    configure(173, 70, 57, 57);
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 16; d++)
        hit_rate[p][d] = rate_per_cycle(20.0 + real'(random_below(31)));
    wait_crossings(200);
    first = triggers.size();
    for (int i = 0; i < count; i++) begin
      send_trigger(index);
      wait_crossings(3 + random_below(20));
    end
    finish_run();
    report(first);
    expect_aliases(1);
  endtask

  // All 256 pixels of double column 5 of partition 0 hit in one crossing
  // S. The column delivers one hit every 4 cycles, about 345 crossings for
  // the lot, so the last ones are captured more than 240 crossings after
  // their stamp. A lone trigger over S sends the early ones, and a lone
  // trigger whose window holds S + 256 follows. With reset set, rst_ro_n
  // is asserted while the column still holds most of its hits, and the
  // settings are written again after it.
  localparam int BURST_COLUMN = 5;

  task automatic run_alias_burst(bit with_reset);
    int first;
    int burst;
    int index;
    startup();
    configure(100, 71, 56, 87);
    for (int d = 0; d < 16; d++)
      if (d != BURST_COLUMN)
        hit_rate[1][d] = rate_per_cycle(2.0);
    wait_crossings(120);
    column_pixels[0][BURST_COLUMN] = 16;
    wait_cycles(2);
    burst = pixel_hits[region_queue[0][16 * BURST_COLUMN][$]].abs_stamp;
    $display("burst of 256 hits in double column %0d of partition 0 at crossing %0d", BURST_COLUMN, burst);
    first = triggers.size();
    wait_crossing(burst + 65);
    send_trigger(index);
    if (with_reset) begin
      wait_crossing(burst + 160);
      $display("rst_ro_n at crossing %0d with %0d hits waiting in the matrix", crossing, queued_hits());
      reset_ro(20);
      wait_crossings(4);
      configure(100, 71, 56, 87);
    end
    wait_crossing(burst + 186 + 100);
    send_trigger(index);
    wait_crossings(120);
    finish_run();
    report(first);
    expect_aliases(10);
  endtask

  // Double column 3 of partition 0 is masked, and each of its regions is
  // hit in 6 pixels 12 crossings apart. 200 crossings after the first, the
  // column is unmasked: the first hit of each region is discarded and the
  // others are captured 180 to 270 crossings after their stamps, while a
  // lone trigger's window holds their stamps plus 256.
  localparam int MASK_COLUMN = 3;

  task automatic run_alias_unmask();
    int first;
    int start;
    int index;
    startup();
    configure(100, 71, 56, 87);
    for (int d = 0; d < 16; d++)
      if (d != MASK_COLUMN)
        hit_rate[2][d] = rate_per_cycle(2.0);
    write_register(0, 1 << MASK_COLUMN);
    wait_crossings(20);
    start = crossing;
    for (int k = 0; k < 6; k++) begin
      column_pixels[0][MASK_COLUMN] = 1;
      wait_crossings(12);
    end
    wait_crossing(start + 200);
    for (int r = 0; r < 16; r++)
      if (region_queue[0][16 * MASK_COLUMN + r].size() > 0)
        pixel_hits[region_queue[0][16 * MASK_COLUMN + r][0]].discard = 1;
    write_register(0, 0);
    $display("double column %0d of partition 0 unmasked at crossing %0d, hit from crossing %0d", MASK_COLUMN,
             crossing, start);
    first = triggers.size();
    wait_crossing(start + 250 + 100);
    send_trigger(index);
    wait_crossings(120);
    finish_run();
    report(first);
    expect_aliases(10);
  endtask

  // Every column at 1.5 hits per 1000 region-crossings at LATENCY 100.
  // Trigger A with WINDOW 8 ends and its frame leaves, WINDOW goes to 71,
  // and trigger B, 44 crossings after A, has its window start 44 crossings
  // after A's. B must end untruncated with every timely hit of its window.
  // WINDOW returns to 8 before the next round.
  localparam int RAISE_ROUNDS = 3;

  task automatic run_window_raise();
    int first;
    int a;
    int b;
    startup();
    set_all_rates(rate_per_cycle(1.5));
    wait_crossings(160);
    first = triggers.size();
    for (int round = 0; round < RAISE_ROUNDS; round++) begin
      int a_crossing;
      send_trigger(a);
      a_crossing = crossing - 1;
      wait_frame(a, 60);
      write_register(5, 71);
      wait_crossing(a_crossing + 44);
      send_trigger(b);
      $display("round %0d: A %s, B %s", round, trigger_text(a), trigger_text(b));
      wait_frame(b, 200);
      expect_true("scenario", triggers[b].truncated_ends == 4'b0000,
                  $sformatf("round %0d: B ended truncated in partitions %b", round, triggers[b].truncated_ends));
      write_register(5, 8);
      wait_crossings(160);
    end
    finish_run();
    report(first);
    check_complete();
  endtask

  // All 256 pixels of double column 5 of partition 0 hit in crossing S at
  // LATENCY 120 and WINDOW 71. Trigger A's window ends at S, and A sends
  // the hits captured in time. WINDOW then goes to 8, and trigger B's
  // window starts at S: B must send none of the column's hits, because
  // they belong to A.
  task automatic run_window_lower();
    int first;
    int burst;
    int a;
    int b;
    int a_burst_sent;
    startup();
    configure(120, 71, 56, 67);
    burst = 246;
    void'($value$plusargs("burst=%d", burst));
    wait_crossing(burst + 1);
    column_pixels[0][BURST_COLUMN] = 16;
    wait_cycles(2);
    burst = pixel_hits[region_queue[0][16 * BURST_COLUMN][$]].abs_stamp;
    first = triggers.size();
    wait_crossing(burst + 50);
    send_trigger(a);
    wait_frame(a, 120);
    write_register(5, 8);
    expect_true("scenario", crossing <= burst + 120,
                $sformatf("WINDOW was written at crossing %0d, too late for B at crossing %0d", crossing, burst + 120));
    wait_crossing(burst + 120);
    send_trigger(b);
    $display("burst at crossing %0d; A %s, B %s", burst, trigger_text(a), trigger_text(b));
    wait_frame(b, 200);
    finish_run();
    report(first);
    check_complete();
    a_burst_sent = 0;
    foreach (pixel_hits[id])
      if (pixel_hits[id].partition == 0 && pixel_hits[id].column == BURST_COLUMN && pixel_hits[id].sent_with == a)
        a_burst_sent++;
    $display("A sent %0d of the column's 256 hits", a_burst_sent);
    expect_true("scenario", a_burst_sent > 0, "A sent none of the column's hits");
  endtask

  // LATENCY 19, WINDOW 52, SETTLE 73 and AGE_LIMIT 119, every third double
  // column of every partition at 5 hits per 1000 region-crossings and
  // triggers at random spacings up to 40 crossings. Frames carry about 100
  // hits, more than the link sends between two triggers, so the link falls
  // behind, scans wait for credit and some triggers end truncated while
  // the next one's window overlaps theirs.
  localparam int OVERLAP_TRIGGERS = 60;

  task automatic run_lost_overlap();
    int first;
    int index;
    int rate;
    int gap;
    int count;
    rate = 5;
    gap = 40;
    count = OVERLAP_TRIGGERS;
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("triggers=%d", count));
    startup();
    configure(19, 52, 73, 119);
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 16; d += 3)
        hit_rate[p][d] = rate_per_cycle(real'(rate));
    wait_crossings(60);
    first = triggers.size();
    for (int i = 0; i < count; i++) begin
      send_trigger(index);
      wait_crossings(1 + random_below(gap));
    end
    finish_run();
    report(first);
    check_lost(0);
    expect_true("scenario", counted_pairs > 0,
                "no untruncated trigger had unsent hits of the previous window in its own window");
  endtask

  // End words are watched where the partitions hand them to the frame
  // builder, because a frame trails its trigger's end by up to 50 crossings
  // on the link, longer than a settings write may wait.
  int end_crossings [256][$];

  always @(posedge clk_ro)
    for (int p = 0; p < 4; p++)
      if (dut.hit_valid[p] === 1'b1 && dut.hit_word[p][31:28] == WORD_END)
        end_crossings[dut.hit_word[p][23:16]].push_back(crossing);

  function automatic int ends_of(int index);
    int count;
    count = 0;
    foreach (end_crossings[triggers[index].abs_crossing & 255][k])
      if (end_crossings[triggers[index].abs_crossing & 255][k] >= triggers[index].abs_crossing)
        count++;
    return count;
  endfunction

  task automatic wait_ended(int index, int limit);
    int start;
    start = crossing;
    while (ends_of(index) < 4 && crossing - start < limit)
      wait_crossings(1);
    expect_true("scenario", ends_of(index) == 4,
                $sformatf("%s ended in %0d partitions within %0d crossings", trigger_text(index), ends_of(index),
                          limit));
  endtask

  function automatic bit windows_meet(int first_index, int second_index);
    return window_start(first_index) <= window_end(second_index)
           && window_start(second_index) <= window_end(first_index);
  endfunction

  function automatic int sent_in_window(int sender, int index);
    int count;
    count = 0;
    foreach (pixel_hits[id])
      if (pixel_hits[id].sent_with == sender && holds(index, id))
        count++;
    return count;
  endfunction

  // LATENCY 20, WINDOW 8, SETTLE 56 and AGE_LIMIT 44, every column at 2
  // hits per 1000 region-crossings. Triggers Z and A, 50 crossings apart,
  // both end, Z and A at their age limit. LATENCY then goes to 143 and
  // trigger B follows A by 73 crossings, so that B's window is Z's and does
  // not meet A's. B must send none of the hits that Z sent. LATENCY returns
  // to 20 before the next round. AGE_LIMIT 44 is the largest that keeps
  // LATENCY + AGE_LIMIT - WINDOW - SETTLE within 123 at B; +age_limit=N
  // overrides it.
  localparam int RESTORE_ROUNDS = 3;

  task automatic run_k1_latency_restore();
    int first;
    int z;
    int a;
    int b;
    int owed;
    int age;
    age = 44;
    void'($value$plusargs("age_limit=%d", age));
    startup();
    configure(20, 8, 56, age);
    set_all_rates(rate_per_cycle(2.0));
    wait_crossings(160);
    first = triggers.size();
    owed = 0;
    for (int round = 0; round < RESTORE_ROUNDS; round++) begin
      send_trigger(z);
      wait_crossing(triggers[z].abs_crossing + 50);
      send_trigger(a);
      wait_ended(z, 120);
      wait_ended(a, 120);
      write_register(4, 143);
      expect_true("scenario", crossing <= triggers[a].abs_crossing + 73,
                  $sformatf("round %0d: LATENCY was written at crossing %0d, too late for B at crossing %0d", round,
                            crossing, triggers[a].abs_crossing + 73));
      wait_crossing(triggers[a].abs_crossing + 73);
      send_trigger(b);
      $display("round %0d: Z %s, A %s, B %s", round, trigger_text(z), trigger_text(a), trigger_text(b));
      expect_true("scenario", triggers[a].abs_crossing - triggers[z].abs_crossing == 50
                              && triggers[b].abs_crossing - triggers[a].abs_crossing == 73,
                  $sformatf("round %0d: triggers at crossings %0d, %0d and %0d", round, triggers[z].abs_crossing,
                            triggers[a].abs_crossing, triggers[b].abs_crossing));
      expect_true("scenario", triggers[b].latency == 143 && !triggers[b].free
                              && window_start(b) == window_start(z) && window_end(b) == window_end(z)
                              && !windows_meet(a, b),
                  $sformatf("round %0d: B's window is not Z's, or meets A's", round));
      wait_frame(z, 200);
      wait_frame(a, 200);
      wait_frame(b, 200);
      owed += sent_in_window(z, b);
      write_register(4, 20);
      wait_crossings(100);
    end
    finish_run();
    report(first);
    $display("Z sent %0d hits of B's windows", owed);
    expect_true("scenario", owed > 0, "Z sent no hit, so B had none to send again");
  endtask

  // LATENCY 143, WINDOW 71, SETTLE 56 and AGE_LIMIT 44, every column at 0.5
  // hits per 1000 region-crossings. Trigger Z ends, WINDOW goes to 8, and
  // triggers A and B follow 10 crossings apart. Both windows lie inside
  // Z's and do not meet, so A's window ends before Z's. B must send none of
  // Z's hits. WINDOW returns to 71 before the next round. AGE_LIMIT 44 is
  // the largest that keeps the settings legal at A and B; +age_limit=N
  // overrides it.
  localparam int LOWER_ROUNDS = 4;

  task automatic run_k2_window_lower();
    int first;
    int z;
    int a;
    int b;
    int owed;
    int age;
    age = 44;
    void'($value$plusargs("age_limit=%d", age));
    startup();
    configure(143, 71, 56, age);
    set_all_rates(rate_per_cycle(0.5));
    wait_crossings(200);
    first = triggers.size();
    owed = 0;
    for (int round = 0; round < LOWER_ROUNDS; round++) begin
      send_trigger(z);
      wait_ended(z, 120);
      write_register(5, 8);
      expect_true("scenario", crossing <= triggers[z].abs_crossing + 40,
                  $sformatf("round %0d: WINDOW was written at crossing %0d, too late for A at crossing %0d", round,
                            crossing, triggers[z].abs_crossing + 40));
      wait_crossing(triggers[z].abs_crossing + 40);
      send_trigger(a);
      wait_crossing(triggers[a].abs_crossing + 10);
      send_trigger(b);
      $display("round %0d: Z %s, A %s, B %s", round, trigger_text(z), trigger_text(a), trigger_text(b));
      expect_true("scenario", triggers[b].abs_crossing - triggers[a].abs_crossing == 10
                              && triggers[a].window == 8 && triggers[b].window == 8
                              && !triggers[a].free && !triggers[b].free,
                  $sformatf("round %0d: A and B at crossings %0d and %0d with WINDOW %0d and %0d", round,
                            triggers[a].abs_crossing, triggers[b].abs_crossing, triggers[a].window,
                            triggers[b].window));
      expect_true("scenario", window_start(a) >= window_start(z) && window_end(b) <= window_end(z)
                              && !windows_meet(a, b),
                  $sformatf("round %0d: A's and B's windows are not inside Z's, or meet", round));
      wait_frame(z, 200);
      wait_frame(a, 200);
      wait_frame(b, 200);
      owed += sent_in_window(z, b);
      write_register(5, 71);
      wait_crossings(120);
    end
    finish_run();
    report(first);
    $display("Z sent %0d hits of B's windows", owed);
    expect_true("scenario", owed > 0, "Z sent no hit in B's window, so B had none to send again");
  endtask

  // Trigger T0 ends alone at the reset settings, and no trigger follows for
  // 540 crossings. The queue entry that T0 left has by then noted 512
  // crossings since T0, although it no longer holds a trigger. Triggers T1
  // and T2 go into the next two entries, 2 crossings apart, and one double
  // column is hit in each crossing around both windows, in partition k mod 4
  // for the k-th crossing. T1's age must be its own, so T1 ends untruncated
  // and becomes the record, and T2 sends none of the hits in the 6 crossings
  // it shares with T1.
  localparam int QUIET_CROSSINGS = 540;
  localparam int QUIET_SPACING = 2;
  localparam int HIT_CROSSINGS = 13;

  task automatic run_overlap_after_quiet();
    int first;
    int t0;
    int t1;
    int t2;
    int planned;
    int lowest;
    int highest;
    int shared;
    int shared_sent;
    int shared_again;
    startup();
    wait_crossing(120);
    first = triggers.size();
    send_trigger(t0);
    wait_frame(t0, 200);

    planned = triggers[t0].abs_crossing + QUIET_CROSSINGS;
    lowest = -1;
    highest = -1;
    for (int k = 0; k < HIT_CROSSINGS; k++) begin
      wait_crossing(planned - latency - 1 + k);
      column_pixels[k % 4][k] = 1;
      wait_cycles(2);
      if (lowest < 0)
        lowest = pixel_hits[region_queue[k % 4][16 * k][$]].abs_stamp;
      highest = pixel_hits[region_queue[k % 4][16 * k][$]].abs_stamp;
    end

    wait_crossing(planned);
    send_trigger(t1);
    wait_crossing(planned + QUIET_SPACING);
    send_trigger(t2);
    $display("T0 %s, T1 %s, T2 %s; hits stamped %0d to %0d", trigger_text(t0), trigger_text(t1), trigger_text(t2),
             lowest, highest);
    expect_true("scenario", triggers[t1].abs_crossing - triggers[t0].abs_crossing == QUIET_CROSSINGS
                            && triggers[t2].abs_crossing - triggers[t1].abs_crossing == QUIET_SPACING
                            && !triggers[t1].free && !triggers[t2].free && windows_meet(t1, t2),
                $sformatf("triggers at crossings %0d, %0d and %0d, or T1's and T2's windows do not meet",
                          triggers[t0].abs_crossing, triggers[t1].abs_crossing, triggers[t2].abs_crossing));
    expect_true("scenario", lowest <= window_start(t1) && highest >= window_end(t2),
                $sformatf("hits stamped %0d to %0d do not cover both windows", lowest, highest));
    wait_frame(t1, 200);
    wait_frame(t2, 200);
    expect_true("scenario", triggers[t1].truncated_ends == 4'b0000 && triggers[t2].truncated_ends == 4'b0000,
                $sformatf("T1 ended truncated in partitions %b, T2 in %b", triggers[t1].truncated_ends,
                          triggers[t2].truncated_ends));
    finish_run();
    report(first);
    check_complete();

    shared = 0;
    shared_sent = 0;
    shared_again = 0;
    foreach (pixel_hits[id])
      if (holds(t1, id) && holds(t2, id)) begin
        shared++;
        if (pixel_hits[id].sent_with == t1)
          shared_sent++;
        if (pixel_hits[id].sends > 1)
          shared_again++;
      end
    $display("T1 sent %0d of the %0d hits stamped in both windows, %0d of them were sent again", shared_sent, shared,
             shared_again);
    expect_true("scenario", shared_sent > 0, "T1 sent no hit that T2's window also holds");
  endtask

endmodule
