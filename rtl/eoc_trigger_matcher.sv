// Trigger matcher of one partition.
// Accepted triggers wait in a queue, and the oldest is matched in both latency buffers at once. Each buffer is read
// ahead from its release pointer through a three-stage pipeline, in-window words go out, and the scan ends at the
// first word stamped past the window end plus the settling time, or once it has read every word written by the time
// that crossing has passed. A word that finds its output slot taken is read again later. Once both buffers have
// finished, the end word follows with the lost and empty grant counts since the previous one.
module eoc_trigger_matcher
  import eoc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // settings
  input  logic [7:0]       latency,
  input  logic [7:0]       window,
  input  logic [7:0]       settle,
  input  logic [7:0]       age_limit,

  // crossings
  input  logic             bx_strobe,
  input  logic [7:0]       bx_now,
  input  logic             bx_trigger,
  input  logic             bx_clear,

  // empty and discarded grants of all columns in this cycle
  input  logic [4:0]       grant_count,

  // latency buffers
  input  logic [1:0][9:0]  write_pointer,
  input  logic [1:0][9:0]  release_pointer,
  input  logic [1:0][31:0] read_word,
  input  logic [1:0]       stale_drop,
  output logic [1:0]       read_enable,
  output logic [1:0][8:0]  read_address,
  output logic [7:0]       release_crossing,
  output logic             release_enable,

  // hit port
  output logic             hit_valid,
  output logic [31:0]      hit_word,
  output logic             hit_last,
  input  logic             hit_credit
);

  localparam int QUEUE_BITS = $clog2(TRIGGER_QUEUE_DEPTH);
  localparam int BUFFERS = 2;
  localparam int PAYLOAD_BITS = 26;

  // Crossings between a stamp and the bx_now at which its word can be written
  localparam logic [7:0] STAMP_MARGIN = 8'd2;

  // Oldest release point that a trigger within its age limit can need, as LATENCY + AGE_LIMIT <= 230
  localparam logic [7:0] OLDEST_NEEDED = 8'd232;

  // cycles in START while the release pointer settles on the new head
  localparam logic [1:0] START_CYCLES = 2'd2;

  // Write pointers are noted every 8 crossings over the last 128. A scan at the full write rate reads up to one
  // step more than it needs, and a step of 16 makes it outlast the age limit at the reset settings.
  localparam int RECORD_STEP = 8;
  localparam int STEP_BITS = $clog2(RECORD_STEP);
  localparam int RECORDS = 128 / RECORD_STEP;

  typedef enum logic [1:0] {
    IDLE,
    START,
    SCAN,
    FINISH
  } state_t;

  // queue
  logic [7:0]                     queue_crossing_q [TRIGGER_QUEUE_DEPTH];
  logic [TRIGGER_QUEUE_DEPTH-1:0] queue_expired_q;
  logic [TRIGGER_QUEUE_DEPTH-1:0] queue_flushed_q;
  logic [QUEUE_BITS-1:0]          head_q;
  logic [QUEUE_BITS-1:0]          tail_q;
  logic [QUEUE_BITS:0]            count_q;
  logic                           strobe_q;
  logic [7:0]                     expire_crossing_q;

  // head trigger
  state_t                         state_q;
  logic [1:0]                     start_count_q;
  logic [7:0]                     head_start_q;
  logic [7:0]                     head_finish_q;
  logic                           passed_q;
  logic                           too_old_q;
  logic                           head_stopped_q;
  logic                           truncated_q;
  logic [7:0]                     window_settle_q;
  logic [7:0]                     release_crossing_q;
  logic                           release_enable_q;

  // last ended trigger
  logic                           previous_valid_q;
  logic [7:0]                     previous_start_q;
  logic [9:0]                     stop_pointer_q [BUFFERS];

  // scan pipeline
  logic [9:0]                     read_pointer_q [BUFFERS];
  logic [9:0]                     check_pointer_q [BUFFERS];
  logic [9:0]                     end_pointer_q [BUFFERS];
  logic                           end_known_q;
  logic [BUFFERS-1:0]             fetch_valid_q;
  logic [BUFFERS-1:0]             load_valid_q;
  logic [BUFFERS-1:0]             check_valid_q;
  logic [PAYLOAD_BITS-1:0]        check_word_q [BUFFERS];
  logic [7:0]                     window_offset_q [BUFFERS];
  logic [7:0]                     previous_offset_q [BUFFERS];
  logic [BUFFERS-1:0]             scan_done_q;
  logic [BUFFERS-1:0]             hold_q;
  logic [BUFFERS-1:0]             lost_q;

  // write pointer record
  logic [9:0]                     record_q [BUFFERS][RECORDS];
  logic [9:0]                     recorded_pointer_q [BUFFERS];
  logic                           recorded_q;

  // output
  logic [BUFFERS-1:0]             outgoing_valid_q;
  logic [PAYLOAD_BITS-1:0]        outgoing_word_q [BUFFERS];
  logic                           prefer_second_q;
  logic [3:0]                     credit_q;
  logic [7:0]                     lost_count_q;
  logic [7:0]                     grant_total_q;
  logic                           hit_valid_q;
  logic                           hit_last_q;
  logic [PAYLOAD_BITS-1:0]        hit_payload_q;

  logic                           push;
  logic                           pop;
  logic                           clear;
  logic                           queue_empty;
  logic [7:0]                     head_crossing;
  logic                           head_expired;
  logic                           head_flushed;
  logic                           start_done;
  logic                           abort;
  logic                           head_retired;
  logic [7:0]                     finish_distance;
  logic [7:0]                     previous_age;
  logic [BUFFERS-1:0]             scanning;
  logic [9:0]                     read_limit [BUFFERS];
  logic [9:0]                     read_gap [BUFFERS];
  logic [9:0]                     end_gap [BUFFERS];
  logic                           record_now;
  logic [7:0]                     record_crossing;
  logic [7:0]                     record_age;
  logic [BUFFERS-1:0]             issue;
  logic [BUFFERS-1:0]             checking;
  logic [BUFFERS-1:0]             in_previous;
  logic [BUFFERS-1:0]             in_window;
  logic [BUFFERS-1:0]             beyond;
  logic [BUFFERS-1:0]             after_stop;
  logic [BUFFERS-1:0]             found;
  logic [BUFFERS-1:0]             send;
  logic [BUFFERS-1:0]             rewind;
  logic [BUFFERS-1:0]             stop;
  logic [BUFFERS-1:0]             consume;
  logic [BUFFERS-1:0]             flush;
  logic [BUFFERS-1:0]             drained;
  logic [BUFFERS-1:0]             outgoing_free;
  logic [BUFFERS-1:0]             pick;
  logic [BUFFERS-1:0]             taken;
  logic [9:0]                     stop_distance [BUFFERS];
  logic [9:0]                     stop_lag [BUFFERS];
  logic                           credit_available;
  logic                           end_offer;
  logic                           end_sent;
  logic                           send_word;
  logic [PAYLOAD_BITS-1:0]        end_payload;
  logic [PAYLOAD_BITS-1:0]        chosen_payload;
  logic [2:0]                     lost_increment;
  logic [8:0]                     lost_sum;
  logic [8:0]                     grant_sum;

  // trigger queue
  assign push = bx_strobe & bx_trigger;
  assign clear = bx_strobe & bx_clear;
  assign pop = end_sent;
  assign queue_empty = count_q == '0;
  assign head_crossing = queue_crossing_q[head_q];
  assign head_expired = queue_expired_q[head_q];
  assign head_flushed = queue_flushed_q[head_q];

  // The age limit is checked once per crossing by equality, since bx_now steps by one between clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      expire_crossing_q <= '0;
    end else begin
      strobe_q <= bx_strobe;
      expire_crossing_q <= bx_now - age_limit;
    end
  end

  for (genvar e = 0; e < TRIGGER_QUEUE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_crossing_q[e] <= '0;
        queue_expired_q[e] <= 1'b0;
        queue_flushed_q[e] <= 1'b0;
      end else if (push && (tail_q == QUEUE_BITS'(e))) begin
        queue_crossing_q[e] <= bx_now;
        queue_expired_q[e] <= age_limit == 8'd0;
        queue_flushed_q[e] <= 1'b0;
      end else begin
        if (strobe_q && !queue_flushed_q[e] && (queue_crossing_q[e] == expire_crossing_q)) begin
          queue_expired_q[e] <= 1'b1;
        end
        if (clear) begin
          queue_flushed_q[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + {{QUEUE_BITS{1'b0}}, push} - {{QUEUE_BITS{1'b0}}, pop};
    end
  end

  // release point
  // The oldest crossing still needed is the head's window start, or with no trigger waiting the window start of
  // a trigger in this crossing. A head that reads no more words hands over to the oldest start any later trigger
  // can have, because its own start may be more than 256 crossings old while it waits for credit. Flushed heads
  // hold the release pointer, as their stamps belong to the old count.
  assign head_retired = head_expired | (state_q == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_crossing_q <= '0;
      release_enable_q <= 1'b0;
    end else begin
      if (queue_empty) begin
        release_crossing_q <= bx_now - latency - STAMP_MARGIN;
      end else if (head_retired) begin
        release_crossing_q <= bx_now - OLDEST_NEEDED;
      end else begin
        release_crossing_q <= head_crossing - latency - STAMP_MARGIN;
      end
      release_enable_q <= queue_empty | !head_flushed;
    end
  end

  assign release_crossing = release_crossing_q;
  assign release_enable = release_enable_q;

  // head window
  assign finish_distance = bx_now - head_finish_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_settle_q <= '0;
      head_start_q <= '0;
      head_finish_q <= '0;
      passed_q <= 1'b0;
      too_old_q <= 1'b0;
      head_stopped_q <= 1'b0;
    end else begin
      window_settle_q <= window + settle;
      if (state_q == START) begin
        head_start_q <= head_crossing - latency;
        head_finish_q <= head_crossing - latency + window_settle_q;
      end
      passed_q <= !finish_distance[7];
      // Every comparison with bx_now stays inside 128 crossings, whatever the settings.
      too_old_q <= finish_distance[7:2] == 6'b011111;
      head_stopped_q <= head_flushed | head_expired;
    end
  end

  // head control
  assign start_done = (state_q == START) && (start_count_q == START_CYCLES);
  assign abort = head_stopped_q | too_old_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      start_count_q <= '0;
      truncated_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          start_count_q <= '0;
          truncated_q <= 1'b0;
          if (!queue_empty) begin
            state_q <= START;
          end
        end
        START: begin
          start_count_q <= start_count_q + 1'b1;
          if (start_done) begin
            if (abort) begin
              truncated_q <= !head_flushed;
              state_q <= FINISH;
            end else begin
              state_q <= SCAN;
            end
          end
        end
        SCAN: begin
          if (abort) begin
            truncated_q <= !head_flushed;
            state_q <= FINISH;
          end else if (&scan_done_q) begin
            state_q <= FINISH;
          end
        end
        default: begin
          if (end_sent) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // write pointer record
  // A clear sets every entry to the write pointer, so a crossing of the old count never reaches back into words
  // that the buffers have already flushed.
  assign record_now = bx_strobe && (bx_now[STEP_BITS-1:0] == '0);

  for (genvar b = 0; b < BUFFERS; b++) begin : g_record
    for (genvar r = 0; r < RECORDS; r++) begin : g_entry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          record_q[b][r] <= '0;
        end else if (clear || (record_now && (bx_now[6:STEP_BITS] == (7 - STEP_BITS)'(r)))) begin
          record_q[b][r] <= write_pointer[b];
        end
      end
    end
  end

  // The head's entry is the first one noted after bx_now has passed its window end plus the settling time. It is
  // used only from the next crossing on, because the entry is written in the strobe cycle itself.
  assign record_crossing = {head_finish_q[7:STEP_BITS] + {{(7 - STEP_BITS){1'b0}}, |head_finish_q[STEP_BITS-1:0]},
                            {STEP_BITS{1'b0}}};
  assign record_age = bx_now - record_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_q <= 1'b0;
    end else begin
      recorded_q <= !record_age[7] && (record_age != 8'd0);
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_recorded
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recorded_pointer_q[b] <= '0;
      end else begin
        recorded_pointer_q[b] <= record_q[b][record_crossing[6:STEP_BITS]];
      end
    end
  end

  // scan end
  // Each buffer's scan ends at the write pointer of the moment bx_now passed the window end plus the settling time.
  // A head that starts after that moment takes the record entry, or the live pointers while that entry is not yet
  // written. Otherwise the pointers are taken live in the first cycle after the moment. Words written later are
  // stamped later or are late, so they belong to later triggers, and a merge that writes every cycle cannot hold
  // the scan open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_known_q <= 1'b0;
    end else if (start_done) begin
      end_known_q <= passed_q;
    end else if (state_q == SCAN) begin
      end_known_q <= end_known_q | passed_q;
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_end
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_pointer_q[b] <= '0;
      end else if (start_done && recorded_q) begin
        end_pointer_q[b] <= recorded_pointer_q[b];
      end else if (start_done || !end_known_q) begin
        end_pointer_q[b] <= write_pointer[b];
      end
    end
  end

  // scan
  // A word is classified against the last ended window first, then against the head's window, and words past the
  // head's window and its settling time stop the scan without being consumed.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      scanning[b] = (state_q == SCAN) && !scan_done_q[b];
      read_limit[b] = end_known_q ? end_pointer_q[b] : write_pointer[b];
      read_gap[b] = read_pointer_q[b] - read_limit[b];
      end_gap[b] = check_pointer_q[b] - end_pointer_q[b];
      issue[b] = scanning[b] && !(hold_q[b] && outgoing_valid_q[b]) && read_gap[b][9];
      checking[b] = check_valid_q[b] && scanning[b] && !abort;
      stop_distance[b] = check_pointer_q[b] - stop_pointer_q[b];
      stop_lag[b] = stop_pointer_q[b] - release_pointer[b];
      after_stop[b] = !stop_distance[b][9];
      in_previous[b] = previous_valid_q && (previous_offset_q[b] < window);
      in_window[b] = window_offset_q[b] < window;
      beyond[b] = !window_offset_q[b][7] && (window_offset_q[b] >= window_settle_q);
      outgoing_free[b] = !outgoing_valid_q[b] || taken[b];
      found[b] = checking[b] && !in_previous[b] && in_window[b];
      send[b] = found[b] && outgoing_free[b];
      rewind[b] = found[b] && !outgoing_free[b];
      stop[b] = checking[b] && !in_previous[b] && !in_window[b] && beyond[b];
      consume[b] = checking[b] && !rewind[b] && !stop[b];
      flush[b] = rewind[b] || stop[b] || abort || (state_q != SCAN);
      drained[b] = scanning[b] && end_known_q && !end_gap[b][9];
      read_enable[b] = issue[b];
      read_address[b] = read_pointer_q[b][8:0];
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_scan
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer_q[b] <= '0;
        check_pointer_q[b] <= '0;
        scan_done_q[b] <= 1'b0;
        hold_q[b] <= 1'b0;
      end else if (start_done) begin
        read_pointer_q[b] <= release_pointer[b];
        check_pointer_q[b] <= release_pointer[b];
        scan_done_q[b] <= 1'b0;
        hold_q[b] <= 1'b0;
      end else begin
        if (rewind[b]) begin
          read_pointer_q[b] <= check_pointer_q[b];
        end else if (issue[b] && !flush[b]) begin
          read_pointer_q[b] <= read_pointer_q[b] + 1'b1;
        end
        if (consume[b]) begin
          check_pointer_q[b] <= check_pointer_q[b] + 1'b1;
        end
        scan_done_q[b] <= scan_done_q[b] | stop[b] | drained[b];
        hold_q[b] <= (rewind[b] & !credit_available) | (hold_q[b] & outgoing_valid_q[b]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_valid_q[b] <= 1'b0;
        load_valid_q[b] <= 1'b0;
        check_valid_q[b] <= 1'b0;
        check_word_q[b] <= '0;
        window_offset_q[b] <= '0;
        previous_offset_q[b] <= '0;
        lost_q[b] <= 1'b0;
      end else begin
        fetch_valid_q[b] <= issue[b] & !flush[b];
        load_valid_q[b] <= fetch_valid_q[b] & !flush[b];
        check_valid_q[b] <= load_valid_q[b] & !flush[b];
        check_word_q[b] <= read_word[b][PAYLOAD_BITS-1:0];
        window_offset_q[b] <= read_word[b][13:6] - head_start_q;
        previous_offset_q[b] <= read_word[b][13:6] - previous_start_q;
        lost_q[b] <= checking[b] & in_previous[b] & after_stop[b];
      end
    end

    // Stop pointers only move forward, so a word sent by an earlier trigger is never counted as lost.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stop_pointer_q[b] <= '0;
      end else if (pop && !head_flushed) begin
        if (!previous_valid_q || after_stop[b]) begin
          stop_pointer_q[b] <= check_pointer_q[b];
        end
      end else if (stop_lag[b][9]) begin
        stop_pointer_q[b] <= release_pointer[b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outgoing_valid_q[b] <= 1'b0;
        outgoing_word_q[b] <= '0;
      end else if (send[b]) begin
        outgoing_valid_q[b] <= 1'b1;
        outgoing_word_q[b] <= check_word_q[b];
      end else if (taken[b]) begin
        outgoing_valid_q[b] <= 1'b0;
      end
    end
  end

  // last ended window
  // The record is dropped long before its start could alias with a stamp 256 crossings later.
  assign previous_age = bx_now - previous_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
      previous_start_q <= '0;
    end else if (clear) begin
      previous_valid_q <= 1'b0;
    end else if (pop && !head_flushed) begin
      previous_valid_q <= 1'b1;
      previous_start_q <= head_start_q;
    end else if (previous_age[7:5] == 3'b111) begin
      previous_valid_q <= 1'b0;
    end
  end

  // output choice
  assign credit_available = credit_q != 4'd0;
  assign end_offer = (state_q == FINISH) && !(|outgoing_valid_q);
  assign pick[0] = outgoing_valid_q[0] && (!outgoing_valid_q[1] || !prefer_second_q);
  assign pick[1] = outgoing_valid_q[1] && (!outgoing_valid_q[0] || prefer_second_q);
  assign taken = pick & {BUFFERS{credit_available}};
  assign end_sent = end_offer & credit_available;
  assign send_word = (|taken) | end_sent;

  assign end_payload = {truncated_q, head_flushed, head_crossing, lost_count_q, grant_total_q};
  assign chosen_payload = end_offer ? end_payload : (pick[1] ? outgoing_word_q[1] : outgoing_word_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_second_q <= 1'b0;
      credit_q <= 4'(HIT_FIFO_DEPTH);
      hit_valid_q <= 1'b0;
      hit_last_q <= 1'b0;
      hit_payload_q <= '0;
    end else begin
      if (taken[0]) begin
        prefer_second_q <= 1'b1;
      end else if (taken[1]) begin
        prefer_second_q <= 1'b0;
      end
      credit_q <= credit_q - {3'd0, send_word} + {3'd0, hit_credit};
      hit_valid_q <= send_word;
      hit_last_q <= end_sent;
      if (send_word) begin
        hit_payload_q <= chosen_payload;
      end
    end
  end

  // end word counts
  assign lost_increment = {2'b00, lost_q[0]} + {2'b00, lost_q[1]} + {2'b00, stale_drop[0]} + {2'b00, stale_drop[1]};
  assign lost_sum = {1'b0, lost_count_q} + {6'd0, lost_increment};
  assign grant_sum = {1'b0, grant_total_q} + {4'd0, grant_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count_q <= '0;
      grant_total_q <= '0;
    end else if (end_sent) begin
      lost_count_q <= {5'd0, lost_increment};
      grant_total_q <= {3'd0, grant_count};
    end else begin
      lost_count_q <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
      grant_total_q <= grant_sum[8] ? 8'hFF : grant_sum[7:0];
    end
  end

`ifndef SYNTHESIS
  // Registers hold random values until the first reset, so the checks wait until a reset has been seen.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top passes a trigger only while the queue has room, and returns no more credit than it was given.
  queue_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && (count_q == (QUEUE_BITS + 1)'(TRIGGER_QUEUE_DEPTH))));
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credit_q <= 4'(HIT_FIFO_DEPTH));
`endif

  // hit port
  assign hit_valid = hit_valid_q;
  assign hit_last = hit_last_q;
  assign hit_word = {hit_last_q ? TYPE_END : TYPE_HIT, 2'b00, hit_payload_q};

endmodule
