// Grayling-EOC reference model, used by the testbench as its scoreboard
`timescale 1ns/1ps

package eoc_model;

  // word codes and settings after reset
  localparam logic [3:0] WORD_IDLE = 4'h0;
  localparam logic [3:0] WORD_HIT = 4'h1;
  localparam logic [3:0] WORD_END = 4'h2;
  localparam logic [3:0] WORD_HEADER = 4'hA;
  localparam logic [3:0] WORD_TRAILER = 4'hB;

  localparam int DEFAULT_LATENCY = 100;
  localparam int DEFAULT_WINDOW = 8;
  localparam int DEFAULT_SETTLE = 56;
  localparam int DEFAULT_AGE_LIMIT = 80;

  localparam int TRIGGER_QUEUE_DEPTH = 8;

  // A configuration write takes effect within this many clk_ro cycles.
  localparam int CONFIG_DELAY = 8;

  // A hit counts as on time when the DUT captured it at most SETTLE minus
  // this many crossings after its stamp. The margin covers the staging wait
  // after capture (two words at one per 8 cycles), the stamp offset and the
  // crossing synchronizer.
  localparam int TIMELY_MARGIN = 8;

  // Old hits are told apart after a clear only above bx_now + 2. The model
  // widens that bound by the write pipeline and the synchronizer.
  localparam int CLEAR_BOUND = 2;
  localparam int CLEAR_SLACK = 4;

  // hit states
  localparam int HIT_WAITING = 0;
  localparam int HIT_CAPTURED = 1;
  localparam int HIT_SENT = 2;
  localparam int HIT_DISCARDED = 3;
  localparam int HIT_LOST = 4;
  localparam int HIT_EMPTY = 5;

  // trigger states
  localparam int TRIGGER_SENT = 0;
  localparam int TRIGGER_FRAMED = 1;
  localparam int TRIGGER_REFUSED = 2;
  localparam int TRIGGER_UNSEEN = 3;
  localparam int TRIGGER_VOID = 4;

  typedef struct {
    int partition;
    int column;
    int region;
    int pixel;
    int charge;
    int stamp;
    int epoch;
    int abs_stamp;
    bit ambiguous;
    bit straddling;
    bit empty;
    bit must;
    int state;
    int capture_epoch;
    int capture_abs;
    longint capture_cycle;
    int ro_epoch;
    int frame;
  } hit_t;

  typedef struct {
    int epoch;
    int abs_crossing;
    int ro_epoch;
    int latency;
    int window;
    int settle;
    int age_limit;
    int state;
    bit optional;
    bit free;
    bit truncation_ok;
    bit flush_allowed;
    int frame_number;
    bit [3:0] flushed_ends;
    bit [3:0] truncated_ends;
    int lost_field [4];
    int empty_field [4];
  } trigger_t;

  // ------------------------------------------------------------------
  // check groups and reporting

  string group_names[$];
  int group_checks[string];
  int group_errors[string];
  int total_errors = 0;
  int printed_errors = 0;

  function automatic void add_group(string name);
    if (!group_checks.exists(name)) begin
      group_names.push_back(name);
      group_checks[name] = 0;
      group_errors[name] = 0;
    end
  endfunction

  function automatic void pass(string name);
    add_group(name);
    group_checks[name]++;
  endfunction

  function automatic void fail(string name, string message);
    add_group(name);
    group_checks[name]++;
    group_errors[name]++;
    total_errors++;
    if (printed_errors < 60) begin
      $display("ERROR at %0.1f ns, %s: %s", $realtime, name, message);
      printed_errors++;
    end
  endfunction

  function automatic void expect_true(string name, bit condition, string message);
    if (condition)
      pass(name);
    else
      fail(name, message);
  endfunction

  function automatic void print_summary();
    foreach (group_names[i]) begin
      string name;
      name = group_names[i];
      while (name.len() < 14)
        name = {name, " "};
      $display("SUMMARY %s checks %0d, failures %0d", name, group_checks[group_names[i]],
               group_errors[group_names[i]]);
    end
  endfunction

  // ------------------------------------------------------------------
  // time

  longint cycle = 0;            // clk_ro cycles since time 0
  int epoch = 0;                // bumped by every clear and clk_bx reset
  int crossing = 0;             // crossing in progress, counted from its epoch's start
  bit crossing_valid = 0;
  int previous_epoch = 0;
  int previous_crossing = 0;
  bit previous_valid = 0;
  realtime bx_edge_time = 0.0;

  int ro_epoch = 0;
  bit ro_in_reset = 1;
  longint ro_release_cycle = 0;
  longint ro_assert_cycle = -1000000;

  bit verbose = 0;
  bit truncation_allowed = 0;   // the load may back up the matchers
  bit exact_run = 1;            // load keeps delays under SETTLE
  bit count_conservation = 1;   // every end word and header is seen

  // ------------------------------------------------------------------
  // configuration

  int latency = DEFAULT_LATENCY;
  int window = DEFAULT_WINDOW;
  int settle = DEFAULT_SETTLE;
  int age_limit = DEFAULT_AGE_LIMIT;
  logic [15:0] mask [4];

  typedef struct {
    longint due;
    int address;
    int data;
  } write_t;

  write_t pending_writes[$];
  longint window_change_cycle = -1000000;

  // Per double column: no new acknowledge may rise inside
  // (strict_from, strict_until); an unmask at unmask_cycle discards the
  // waiting regions.
  longint mask_strict_from [4][16];
  longint mask_strict_until [4][16];
  longint unmask_cycle [4][16];

  // command decoder state
  bit packet_open = 0;
  int packet_symbols = 0;
  logic [23:0] packet_bits = 0;

  // ------------------------------------------------------------------
  // hits and triggers

  hit_t hits[$];
  int captured_by_key[int][$];
  int hits_by_stamp[longint][$];

  trigger_t triggers[$];
  int trigger_cursor = 0;

  typedef struct {
    int index;
    int number;
    int serial;
    longint checked_cycle;
    bit [3:0] exact;
  } checked_t;

  checked_t checked_frames[$];

  int expected_frame = 0;
  bit frame_gap_allowed = 0;
  int frames_checked = 0;
  int refused_reported[int];

  int empty_expected [4];
  int discards [4];
  int empty_reported [4];
  int lost_reported [4];
  int truncated_ends = 0;
  int flushed_ends = 0;

  function automatic void reset_all();
    for (int p = 0; p < 4; p++) begin
      mask[p] = '0;
      empty_expected[p] = 0;
      discards[p] = 0;
      empty_reported[p] = 0;
      lost_reported[p] = 0;
      for (int d = 0; d < 16; d++) begin
        mask_strict_from[p][d] = 64'h7fffffffffffffff;
        mask_strict_until[p][d] = 64'h7fffffffffffffff;
        unmask_cycle[p][d] = -1;
      end
    end
    latency = DEFAULT_LATENCY;
    window = DEFAULT_WINDOW;
    settle = DEFAULT_SETTLE;
    age_limit = DEFAULT_AGE_LIMIT;
  endfunction

  function automatic longint stamp_key(int stamp_epoch, int abs_stamp);
    return (longint'(stamp_epoch) << 32) | longint'(abs_stamp & 32'hffff_ffff);
  endfunction

  function automatic int binary_of_gray(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return int'(value);
  endfunction

  function automatic logic [7:0] gray_of(int value);
    logic [7:0] binary;
    binary = value[7:0];
    return binary ^ (binary >> 1);
  endfunction

  // ------------------------------------------------------------------
  // SEC-DED of a half word: data bit i sits at the i-th non-power-of-two
  // position from 3 upward; check bit i covers positions with bit i set.

  function automatic logic [5:0] check_bits(logic [15:0] data);
    logic [5:0] check;
    int position;
    int bit_index;
    check = '0;
    position = 3;
    bit_index = 0;
    while (bit_index < 16) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 5; i++)
          if (position[i])
            check[i] = check[i] ^ data[bit_index];
        bit_index++;
      end
      position++;
    end
    check[5] = ^{data, check[4:0]};
    return check;
  endfunction

  // ------------------------------------------------------------------
  // clk_ro time and configuration

  function automatic void tick_ro();
    cycle++;
    while (pending_writes.size() > 0 && pending_writes[0].due <= cycle) begin
      write_t w;
      w = pending_writes.pop_front();
      apply_write(w.address, w.data);
    end
  endfunction

  function automatic void apply_write(int address, int data);
    case (address)
      4: latency = data & 8'hff;
      5: window = data & 8'hff;
      6: settle = data & 8'hff;
      7: age_limit = data & 8'hff;
      default: ;
    endcase
  endfunction

  // A write to a trigger setting frees the outcome of every trigger that
  // may still be open. Mask writes leave trigger matching alone.
  function automatic void config_write(int address, int data);
    write_t w;
    if (address > 7)
      return;
    if (address < 4) begin
      for (int d = 0; d < 16; d++) begin
        bit was_masked;
        bit now_masked;
        was_masked = (mask_strict_from[address][d] != 64'h7fffffffffffffff)
                     && (mask_strict_until[address][d] == 64'h7fffffffffffffff);
        now_masked = data[d];
        if (now_masked && !was_masked) begin
          mask_strict_from[address][d] = cycle + CONFIG_DELAY + 1;
          mask_strict_until[address][d] = 64'h7fffffffffffffff;
        end else if (!now_masked && was_masked) begin
          mask_strict_until[address][d] = cycle;
          unmask_cycle[address][d] = cycle;
        end
      end
      mask[address] = data[15:0];
      return;
    end
    w.due = cycle + CONFIG_DELAY + 1;
    w.address = address;
    w.data = data;
    pending_writes.push_back(w);
    window_change_cycle = cycle;
    foreach (triggers[i])
      if (triggers[i].state == TRIGGER_SENT
          && triggers[i].ro_epoch == ro_epoch
          && (epoch != triggers[i].epoch
              || crossing - triggers[i].abs_crossing <= triggers[i].age_limit + 3))
        triggers[i].free = 1;
  endfunction

  function automatic bit column_masked_strict(int p, int d, longint at_cycle);
    return at_cycle > mask_strict_from[p][d] && at_cycle < mask_strict_until[p][d];
  endfunction

  function automatic bit column_masked(int p, int d);
    return mask[p][d];
  endfunction

  // ------------------------------------------------------------------
  // commands, decoded as the specification states

  function automatic void decoder_reset();
    packet_open = 0;
    packet_symbols = 0;
    packet_bits = '0;
  endfunction

  // Called once per crossing with the symbol sampled at the edge that ends
  // the crossing in progress.
  function automatic void command(logic trigger_bit, logic [2:0] symbol);
    bit clear;
    clear = 0;
    if (!crossing_valid)
      return;
    if (trigger_bit)
      note_trigger();
    if (symbol[2]) begin
      if (packet_open) begin
        packet_bits = {packet_bits[21:0], symbol[1:0]};
        packet_symbols++;
        if (packet_symbols == 12) begin
          config_write(int'(packet_bits[23:16]), int'(packet_bits[15:0]));
          packet_open = 0;
        end
      end
    end else begin
      packet_open = 0;
      if (symbol == 3'b010) begin
        packet_open = 1;
        packet_symbols = 0;
        packet_bits = '0;
      end
      if (symbol == 3'b001)
        clear = 1;
    end
    previous_epoch = epoch;
    previous_crossing = crossing;
    previous_valid = 1;
    if (clear) begin
      epoch++;
      crossing = 0;
      note_clear();
    end else begin
      crossing++;
    end
  endfunction

  // ------------------------------------------------------------------
  // resets of one domain

  function automatic void bx_reset_asserted();
    crossing_valid = 0;
    previous_valid = 0;
    decoder_reset();
  endfunction

  // The counter holds 0 from the edge that releases the synchronized
  // reset, and the first entry after it acts as a clear.
  function automatic void bx_reset_released();
    epoch++;
    crossing = 0;
    crossing_valid = 1;
    previous_valid = 0;
    note_clear();
  endfunction

  function automatic void ro_reset_asserted();
    ro_in_reset = 1;
    ro_assert_cycle = cycle;
    foreach (hits[i])
      if (hits[i].state == HIT_CAPTURED) begin
        hits[i].state = HIT_LOST;
        remove_captured(i);
      end
    foreach (triggers[i])
      if (triggers[i].state == TRIGGER_SENT && triggers[i].ro_epoch == ro_epoch)
        triggers[i].state = TRIGGER_VOID;
    trigger_cursor = triggers.size();
    pending_writes.delete();
    reset_all();
    ro_epoch++;
    expected_frame = 0;
    frame_gap_allowed = 0;
  endfunction

  function automatic void ro_reset_released(longint release_cycle);
    ro_in_reset = 0;
    ro_release_cycle = release_cycle;
  endfunction

  function automatic void link_reset();
    frame_gap_allowed = 1;
  endfunction

  // ------------------------------------------------------------------
  // clears

  function automatic void note_clear();
    foreach (hits[i]) begin
      if (hits[i].epoch < epoch && !hits[i].ambiguous
          && (hits[i].state == HIT_WAITING
              || (hits[i].state == HIT_CAPTURED && cycle - hits[i].capture_cycle < 48)))
        hits[i].straddling = 1;
    end
    foreach (triggers[i])
      if (triggers[i].epoch < epoch)
        triggers[i].flush_allowed = 1;
  endfunction

  // ------------------------------------------------------------------
  // hits, as the matrix model reports them

  function automatic int new_hit(int p, int d, int r, int pixel, int charge,
                                 logic [7:0] gray_stamp, bit empty);
    hit_t h;
    h.partition = p;
    h.column = d;
    h.region = r;
    h.pixel = pixel;
    h.charge = charge;
    h.stamp = binary_of_gray(gray_stamp);
    h.empty = empty;
    h.must = 0;
    h.state = HIT_WAITING;
    h.capture_epoch = 0;
    h.capture_abs = 0;
    h.capture_cycle = 0;
    h.ro_epoch = ro_epoch;
    h.frame = -1;
    h.straddling = 0;
    h.ambiguous = 0;
    h.epoch = previous_epoch;
    h.abs_stamp = previous_crossing;
    if (!crossing_valid || !previous_valid) begin
      h.ambiguous = 1;
    end else if (h.stamp == (crossing & 255) && $realtime - bx_edge_time < 0.05) begin
      // latched just after the edge, before the model's count moved
      h.epoch = epoch;
      h.abs_stamp = crossing;
    end else if (h.stamp != (previous_crossing & 255)) begin
      h.ambiguous = 1;
      fail("timestamp", $sformatf("partition %0d latched stamp %0d, crossing %0d expects %0d",
                                  p, h.stamp, crossing, previous_crossing & 255));
    end
    hits.push_back(h);
    return hits.size() - 1;
  endfunction

  function automatic int hit_key(int id);
    return (hits[id].partition << 26) | (hits[id].column << 22) | (hits[id].region << 18)
           | (hits[id].pixel << 14) | (hits[id].stamp << 6) | hits[id].charge;
  endfunction

  function automatic void remove_captured(int id);
    int key;
    int ids[$];
    key = hit_key(id);
    if (!captured_by_key.exists(key))
      return;
    ids = captured_by_key[key];
    foreach (ids[j])
      if (ids[j] == id) begin
        ids.delete(j);
        break;
      end
    captured_by_key[key] = ids;
  endfunction

  // The bus register took the hit's word in its capture slot.
  function automatic void note_capture(int id);
    if (hits[id].state != HIT_WAITING)
      return;
    hits[id].capture_epoch = epoch;
    hits[id].capture_abs = crossing;
    hits[id].capture_cycle = cycle;
    hits[id].ro_epoch = ro_epoch;
    if (hits[id].empty) begin
      hits[id].state = HIT_EMPTY;
      empty_expected[hits[id].partition]++;
      return;
    end
    hits[id].state = HIT_CAPTURED;
    if (hits[id].straddling && hits[id].epoch < epoch
        && hits[id].stamp <= crossing + CLEAR_BOUND + CLEAR_SLACK)
      hits[id].ambiguous = 1;
    captured_by_key[hit_key(id)].push_back(id);
    if (!hits[id].ambiguous)
      hits_by_stamp[stamp_key(hits[id].epoch, hits[id].abs_stamp)].push_back(id);
  endfunction

  // An unmask acknowledges the waiting region once and drops its hit.
  function automatic void note_discard(int id);
    if (hits[id].state != HIT_WAITING)
      return;
    hits[id].state = HIT_DISCARDED;
    empty_expected[hits[id].partition]++;
    discards[hits[id].partition]++;
  endfunction

  // A grant cut short by a reset.
  function automatic void note_lost(int id);
    if (hits[id].state == HIT_WAITING)
      hits[id].state = HIT_LOST;
  endfunction

  function automatic void force_member(int id);
    hits[id].must = 1;
  endfunction

  // ------------------------------------------------------------------
  // triggers

  function automatic void note_trigger();
    trigger_t t;
    t.epoch = epoch;
    t.abs_crossing = crossing;
    t.ro_epoch = ro_epoch;
    t.latency = latency;
    t.window = window;
    t.settle = settle;
    t.age_limit = age_limit;
    t.state = TRIGGER_SENT;
    t.optional = ro_in_reset || (cycle - ro_release_cycle < 40)
                 || (cycle - ro_assert_cycle < 40);
    t.free = (pending_writes.size() > 0) || (cycle - window_change_cycle <= CONFIG_DELAY + 2);
    t.truncation_ok = truncation_allowed;
    t.flush_allowed = 0;
    t.frame_number = -1;
    t.flushed_ends = '0;
    t.truncated_ends = '0;
    for (int p = 0; p < 4; p++) begin
      t.lost_field[p] = -1;
      t.empty_field[p] = -1;
    end
    if (ro_in_reset)
      t.state = TRIGGER_VOID;
    if (verbose) begin
      string note;
      note = "";
      if (t.state == TRIGGER_VOID)
        note = ", clk_ro in reset";
      else if (t.optional)
        note = ", may be dropped";
      $display("trigger in crossing %0d (%0d) at %0.1f ns%s", crossing, crossing & 255, $realtime, note);
    end
    triggers.push_back(t);
  endfunction

  function automatic int window_start(int index);
    return triggers[index].abs_crossing - triggers[index].latency;
  endfunction

  function automatic int window_end(int index);
    return triggers[index].abs_crossing - triggers[index].latency + triggers[index].window - 1;
  endfunction

  function automatic bit in_window(int index, int id);
    int start;
    int stop;
    start = window_start(index);
    stop = window_end(index);
    if (hits[id].ambiguous) begin
      int offset;
      offset = (hits[id].stamp - start) & 255;
      return offset < triggers[index].window;
    end
    return hits[id].epoch == triggers[index].epoch
           && hits[id].abs_stamp >= start && hits[id].abs_stamp <= stop;
  endfunction

  // Captured hits that no trigger selected stay in captured_by_key, so a key
  // can recur 256 crossings later. Take the candidate nearest the frame's
  // window, the oldest among equals.
  function automatic int take_captured(int key, int index);
    int best;
    int best_distance;
    int id;
    best = 0;
    best_distance = -1;
    if (index >= 0) begin
      foreach (captured_by_key[key][j]) begin
        int distance;
        id = captured_by_key[key][j];
        if (in_window(index, id))
          distance = 0;
        else if (hits[id].ambiguous || hits[id].epoch != triggers[index].epoch)
          distance = 1 << 30;
        else if (hits[id].abs_stamp < window_start(index))
          distance = window_start(index) - hits[id].abs_stamp;
        else
          distance = hits[id].abs_stamp - window_end(index);
        if (best_distance < 0 || distance < best_distance) begin
          best = j;
          best_distance = distance;
        end
      end
    end
    id = captured_by_key[key][best];
    captured_by_key[key].delete(best);
    return id;
  endfunction

  // The older accepted trigger of the same epoch that owns this hit, or -1.
  function automatic int older_owner(int index, int id);
    for (int i = index - 1; i >= 0; i--) begin
      if (triggers[i].ro_epoch != triggers[index].ro_epoch)
        break;
      if (triggers[i].epoch != triggers[index].epoch)
        continue;
      if (triggers[i].state != TRIGGER_FRAMED && triggers[i].state != TRIGGER_UNSEEN)
        continue;
      if (in_window(i, id))
        return i;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // frames, as the link receiver reassembles them

  function automatic int match_trigger(int stamp8);
    for (int i = trigger_cursor; i < triggers.size(); i++) begin
      if (triggers[i].state == TRIGGER_VOID)
        continue;
      if (triggers[i].ro_epoch != ro_epoch)
        continue;
      if ((triggers[i].abs_crossing & 255) == stamp8)
        return i;
    end
    return -1;
  endfunction

  function automatic void check_frame(logic [31:0] words[$]);
    logic [31:0] header;
    logic [31:0] trailer;
    int stamp8;
    int number;
    int refused;
    int index;
    int gap;
    int skipped;
    bit end_seen [4];
    bit truncated [4];
    bit flushed [4];
    int frame_hit_count;
    string end_text;

    end_text = "";
    header = words[0];
    trailer = words[words.size() - 1];
    frames_checked++;
    stamp8 = int'(header[27:20]);
    number = int'(header[19:12]);
    refused = int'(header[11:4]);

    expect_true("frame_format", header[31:28] == WORD_HEADER && header[3:0] == 4'h0,
                $sformatf("bad header %08h", header));
    expect_true("frame_format", trailer[31:28] == WORD_TRAILER,
                $sformatf("bad trailer %08h", trailer));
    expect_true("frame_format", trailer[27:20] == header[27:20] && trailer[7:0] == header[19:12],
                $sformatf("trailer %08h does not match header %08h", trailer, header));

    // frame number
    gap = (number - expected_frame) & 255;
    if (frame_gap_allowed) begin
      expect_true("frame_sequence", gap < 64,
                  $sformatf("frame %0d after a link reset, expected %0d or later", number, expected_frame));
    end else begin
      expect_true("frame_sequence", gap == 0,
                  $sformatf("frame number %0d, expected %0d", number, expected_frame));
    end
    expected_frame = (number + 1) & 255;

    // trigger of this frame; the ones passed over were refused, or were
    // accepted and lost with a link reset
    index = match_trigger(stamp8);
    if (index < 0) begin
      fail("frame_sequence", $sformatf("frame %0d names crossing %0d, which no pending trigger had",
                                       number, stamp8));
    end else begin
      pass("frame_sequence");
      skipped = 0;
      for (int i = trigger_cursor; i < index; i++) begin
        if (triggers[i].state != TRIGGER_SENT)
          continue;
        if (triggers[i].optional) begin
          triggers[i].state = TRIGGER_VOID;
        end else if (frame_gap_allowed && skipped < gap) begin
          triggers[i].state = TRIGGER_UNSEEN;
          skipped++;
        end else begin
          triggers[i].state = TRIGGER_REFUSED;
        end
      end
      if (frame_gap_allowed)
        expect_true("frame_sequence", skipped == gap,
                    $sformatf("frame %0d follows a gap of %0d frames but %0d triggers were passed over",
                              number, gap, skipped));
      triggers[index].state = TRIGGER_FRAMED;
      triggers[index].frame_number = number;
      trigger_cursor = index + 1;
    end
    frame_gap_allowed = 0;
    if (!refused_reported.exists(ro_epoch))
      refused_reported[ro_epoch] = 0;
    refused_reported[ro_epoch] += refused;

    // body
    for (int p = 0; p < 4; p++) begin
      end_seen[p] = 0;
      truncated[p] = 0;
      flushed[p] = 0;
    end
    frame_hit_count = 0;
    for (int w = 1; w < words.size() - 1; w++) begin
      logic [31:0] word;
      int p;
      word = words[w];
      p = int'(word[27:26]);
      if (word[31:28] == WORD_END) begin
        if (end_seen[p])
          fail("end_words", $sformatf("frame %0d has two end words of partition %0d", number, p));
        else
          pass("end_words");
        end_seen[p] = 1;
        expect_true("end_words", word[23:16] == header[27:20],
                    $sformatf("frame %0d end word %08h names another trigger", number, word));
        end_text = {end_text, $sformatf(" p%0d:%s%s lost %0d empty %0d", p, word[25] ? "T" : "-",
                                        word[24] ? "F" : "-", word[15:8], word[7:0])};
        truncated[p] = word[25];
        flushed[p] = word[24];
        lost_reported[p] += int'(word[15:8]);
        empty_reported[p] += int'(word[7:0]);
        if (word[25])
          truncated_ends++;
        if (word[24])
          flushed_ends++;
        if (index >= 0) begin
          triggers[index].flushed_ends[p] = word[24];
          triggers[index].truncated_ends[p] = word[25];
          triggers[index].lost_field[p] = int'(word[15:8]);
          triggers[index].empty_field[p] = int'(word[7:0]);
          if (word[24])
            expect_true("end_words", triggers[index].flush_allowed,
                        $sformatf("frame %0d partition %0d flushed without a clear", number, p));
          if (word[25])
            expect_true("end_words", !exact_run || triggers[index].free || triggers[index].truncation_ok,
                        $sformatf("frame %0d (crossing %0d) partition %0d truncated where the load keeps the trigger short",
                                  number, stamp8, p));
        end
      end else if (word[31:28] == WORD_HIT) begin
        int id;
        int key;
        frame_hit_count++;
        if (end_seen[p])
          fail("frame_format", $sformatf("frame %0d hit %08h after the end word of partition %0d",
                                         number, word, p));
        key = int'(word[27:0]);
        id = -1;
        if (captured_by_key.exists(key) && captured_by_key[key].size() > 0)
          id = take_captured(key, index);
        if (id < 0) begin
          fail("hit_identity", $sformatf("frame %0d carries hit %08h, which the matrix did not deliver or which was sent before",
                                         number, word));
          continue;
        end
        pass("hit_identity");
        hits[id].state = HIT_SENT;
        hits[id].frame = frames_checked;
        if (index >= 0 && !triggers[index].free) begin
          int owner;
          expect_true("hit_window", in_window(index, id),
                      $sformatf("frame %0d (crossing %0d, window %0d..%0d) carries hit %08h stamped at crossing %0d of epoch %0d",
                                number, stamp8, window_start(index), window_end(index), word,
                                hits[id].abs_stamp, hits[id].epoch));
          if (!hits[id].ambiguous) begin
            owner = older_owner(index, id);
            expect_true("hit_window", owner < 0,
                        $sformatf("frame %0d carries hit %08h that the older frame %0d owns",
                                  number, word, owner < 0 ? 0 : triggers[owner].frame_number));
          end
        end
      end else begin
        fail("frame_format", $sformatf("frame %0d holds word %08h of unknown type", number, word));
      end
    end
    for (int p = 0; p < 4; p++)
      expect_true("end_words", end_seen[p], $sformatf("frame %0d lacks the end word of partition %0d", number, p));
    expect_true("frame_format", int'(trailer[19:8]) == (frame_hit_count > 4095 ? 4095 : frame_hit_count),
                $sformatf("frame %0d trailer counts %0d hits, the frame holds %0d",
                          number, trailer[19:8], frame_hit_count));

    if (verbose)
      $display("frame %0d at %0.1f ns: crossing %0d (sent at crossing %0d, now %0d), %0d hits, refused %0d, ends %s",
               number, $realtime, stamp8, index >= 0 ? triggers[index].abs_crossing : -1, crossing,
               frame_hit_count, refused, end_text);

    // exactly the predicted hits, partition by partition
    if (index >= 0 && exact_run && !triggers[index].free) begin
      checked_t entry;
      check_exact(index, number, end_seen, truncated, flushed, -1);
      entry.index = index;
      entry.number = number;
      entry.serial = frames_checked;
      entry.checked_cycle = cycle;
      for (int p = 0; p < 4; p++)
        entry.exact[p] = end_seen[p] && !truncated[p] && !flushed[p];
      checked_frames.push_back(entry);
    end
  endfunction

  function automatic bit must_send(int index, int id);
    hit_t h;
    h = hits[id];
    if (h.ambiguous || h.empty || h.straddling)
      return 0;
    if (h.state != HIT_CAPTURED && h.state != HIT_SENT)
      return 0;
    if (h.ro_epoch != triggers[index].ro_epoch)
      return 0;
    if (h.capture_epoch != h.epoch)
      return 0;
    if (!h.must && h.capture_abs - h.abs_stamp > triggers[index].settle - TIMELY_MARGIN)
      return 0;
    return older_owner(index, id) < 0;
  endfunction

  // With after_cycle >= 0, only hits captured after that cycle are looked
  // at: an on-time hit captured after its frame was checked shows that the
  // partition ended the trigger too early.
  function automatic void check_exact(int index, int number, bit end_seen [4],
                                      bit truncated [4], bit flushed [4], longint after_cycle,
                                      int serial = -1);
    int start;
    int stop;
    start = window_start(index);
    stop = window_end(index);
    for (int s = start; s <= stop; s++) begin
      longint key;
      int ids[$];
      key = stamp_key(triggers[index].epoch, s);
      if (!hits_by_stamp.exists(key))
        continue;
      ids = hits_by_stamp[key];
      foreach (ids[j]) begin
        int id;
        int p;
        id = ids[j];
        p = hits[id].partition;
        if (!end_seen[p] || truncated[p] || flushed[p])
          continue;
        if (!must_send(index, id))
          continue;
        if (after_cycle >= 0 && hits[id].capture_cycle <= after_cycle)
          continue;
        if (hits[id].state == HIT_SENT && hits[id].frame == (serial < 0 ? frames_checked : serial))
          pass("exact_set");
        else
          fail("exact_set", $sformatf("frame %0d (crossing %0d) lacks hit p%0d c%0d r%0d px%0d stamp %0d charge %0d captured at crossing %0d",
                                      number, triggers[index].abs_crossing & 255, p,
                                      hits[id].column, hits[id].region, hits[id].pixel,
                                      hits[id].stamp, hits[id].charge, hits[id].capture_abs));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // end of run

  // Every trigger ends as a frame or a refusal; counted words add up.
  function automatic void final_checks();
    int unresolved [int];
    int lost_bound [4];
    foreach (checked_frames[i]) begin
      bit end_seen [4];
      bit truncated [4];
      bit flushed [4];
      for (int p = 0; p < 4; p++) begin
        end_seen[p] = checked_frames[i].exact[p];
        truncated[p] = 0;
        flushed[p] = 0;
      end
      check_exact(checked_frames[i].index, checked_frames[i].number, end_seen, truncated, flushed,
                  checked_frames[i].checked_cycle, checked_frames[i].serial);
    end
    if (count_conservation) begin
      foreach (triggers[i])
        if (triggers[i].state == TRIGGER_SENT && !triggers[i].optional) begin
          if (!unresolved.exists(triggers[i].ro_epoch))
            unresolved[triggers[i].ro_epoch] = 0;
          unresolved[triggers[i].ro_epoch]++;
        end
      begin
        int reported;
        int expected;
        reported = refused_reported.exists(ro_epoch) ? refused_reported[ro_epoch] : 0;
        expected = 0;
        foreach (triggers[i])
          if (triggers[i].ro_epoch == ro_epoch && triggers[i].state == TRIGGER_REFUSED)
            expected++;
        expect_true("counts", reported == expected,
                    $sformatf("headers report %0d refused triggers, %0d triggers got no frame",
                              reported, expected));
        expect_true("counts", !unresolved.exists(ro_epoch) || unresolved[ro_epoch] == 0,
                    $sformatf("%0d triggers after the last header have neither frame nor refusal",
                              unresolved.exists(ro_epoch) ? unresolved[ro_epoch] : 0));
      end
      for (int p = 0; p < 4; p++)
        expect_true("counts", empty_reported[p] == empty_expected[p],
                    $sformatf("partition %0d end words count %0d empty and discarded grants, the matrix saw %0d",
                              p, empty_reported[p], empty_expected[p]));
    end

    // lost counts never exceed the in-window hits that were not sent
    for (int p = 0; p < 4; p++)
      lost_bound[p] = 0;
    foreach (hits[i]) begin
      if (hits[i].state != HIT_CAPTURED || hits[i].ro_epoch != ro_epoch)
        continue;
      if (hits[i].straddling) begin
        lost_bound[hits[i].partition]++;
        continue;
      end
      foreach (triggers[t])
        if ((triggers[t].state == TRIGGER_FRAMED || triggers[t].state == TRIGGER_UNSEEN)
            && triggers[t].ro_epoch == ro_epoch && in_window(t, i)) begin
          lost_bound[hits[i].partition]++;
          break;
        end
    end
    for (int p = 0; p < 4; p++)
      expect_true("counts", lost_reported[p] <= lost_bound[p],
                  $sformatf("partition %0d end words count %0d lost hits, at most %0d in-window hits went unsent",
                            p, lost_reported[p], lost_bound[p]));
  endfunction

  function automatic int unresolved_triggers();
    int count;
    count = 0;
    foreach (triggers[i])
      if (triggers[i].state == TRIGGER_SENT && !triggers[i].optional
          && triggers[i].ro_epoch == ro_epoch)
        count++;
    return count;
  endfunction

endpackage
