// Pixel matrix above one partition: regions, handshake and column buses
`timescale 1ns/1ps

module eoc_matrix_model (
  input  int           partition,
  input  logic         mx_clk,
  input  logic [7:0]   mx_ts,
  input  logic [255:0] mx_ack,
  output logic [255:0] mx_req,
  output logic [303:0] mx_bus
);

  import eoc_model::*;
  import eoc_stimulus::*;

  localparam int IDLE = 0;
  localparam int COOL = 1;
  localparam int HOLD = 2;
  localparam int REQUEST = 3;
  localparam int GRANTED = 4;

  // A masked column stops its clock once its staging buffer has drained,
  // which takes well under this many cycles after its last acknowledge.
  localparam int STOP_SLACK = 32;

  // Loop bounds are variables, so that the region loops stay loops when
  // the simulator compiles them.
  int column_count = 16;
  int region_count = 16;
  int cell_count = 256;

  int state [256];
  int hit_id [256];
  int high_samples [256];
  int hold_count [256];
  longint raise_index [256];
  bit tied [256];
  bit exempt [256];
  bit unseen [256];
  int previous_high [16];
  int column_highs [16];
  longint unmask_seen [16];
  longint quiet_from [16];
  longint sample_index;
  int seen_ro_epoch;
  bit seen_ro_reset;

  logic [255:0] request_drive;
  logic [303:0] bus_drive;

  assign mx_req = request_drive;
  assign mx_bus = bus_drive;

  initial begin
    for (int r = 0; r < cell_count; r++) begin
      state[r] = IDLE;
      hit_id[r] = -1;
      high_samples[r] = 0;
      hold_count[r] = 0;
      raise_index[r] = 0;
      tied[r] = 0;
      exempt[r] = 0;
      unseen[r] = 0;
    end
    for (int d = 0; d < column_count; d++) begin
      previous_high[d] = -1;
      column_highs[d] = 0;
      unmask_seen[d] = -1;
      quiet_from[d] = 0;
    end
    sample_index = 0;
    seen_ro_epoch = 0;
    seen_ro_reset = 1;
    request_drive = '0;
    bus_drive = '0;
  end

  // The matrix registers the acknowledges on the falling edge, which sees
  // what the next rising edge would, and answers one cycle later: with the
  // stated port delays the bus register still holds the previous region's
  // word in the first cycle of the next grant.
  always @(negedge mx_clk) begin
    if (matrix_active) begin
      sample_index++;
      drive_outputs();
      track_resets();
      sample_acknowledges();
      handle_unmask();
      track_stopped_columns();
      make_hits();
    end else begin
      request_drive <= '0;
      bus_drive <= '0;
    end
  end

  // outputs from the state of the previous sample
  task automatic drive_outputs();
    logic [255:0] requests;
    logic [303:0] buses;
    int pending;
    requests = '0;
    pending = 0;
    for (int d = 0; d < column_count; d++) begin
      logic [18:0] word;
      int unsigned noise;
      noise = random32();
      word = {1'b0, noise[17:0]};
      for (int r = 0; r < region_count; r++) begin
        int i;
        i = 16 * d + r;
        if (state[i] == REQUEST || state[i] == GRANTED)
          requests[i] = 1'b1;
        if (state[i] == GRANTED) begin
          int id;
          id = hit_id[i];
          word = {~hits[id].empty, 6'(hits[id].charge), gray_of(hits[id].stamp), 4'(hits[id].pixel)};
        end
        if (state[i] == COOL)
          state[i] = IDLE;
        if (state[i] != IDLE && !column_masked(partition, d))
          pending++;
      end
      buses[19 * d +: 19] = word;
    end
    request_drive <= requests;
    bus_drive <= buses;
    pending_requests[partition] = pending;
  endtask

  // Requests waiting through a clk_ro reset are first seen together after
  // it, so their order is free.
  task automatic track_resets();
    if (ro_in_reset) begin
      seen_ro_reset = 1;
    end else if (seen_ro_reset || seen_ro_epoch != ro_epoch) begin
      seen_ro_reset = 0;
      seen_ro_epoch = ro_epoch;
      for (int i = 0; i < cell_count; i++)
        if (state[i] == REQUEST)
          tied[i] = 1;
    end
  endtask

  task automatic sample_acknowledges();
    bit cut;
    cut = ro_in_reset || (cycle - ro_assert_cycle < 4);
    for (int d = 0; d < column_count; d++) begin
      int highs;
      int high_region;
      highs = 0;
      high_region = -1;
      for (int r = 0; r < region_count; r++)
        if (mx_ack[16 * d + r] === 1'b1) begin
          highs++;
          high_region = r;
        end
      if (highs > 1)
        fail("handshake", $sformatf("partition %0d column %0d has %0d acknowledges high", partition, d, highs));
      if (ro_in_reset && cycle - ro_assert_cycle > 2 && highs != 0)
        fail("resets", $sformatf("partition %0d column %0d acknowledges during the clk_ro reset", partition, d));
      if (!cut && $isunknown(mx_ack[16 * d +: 16]))
        fail("handshake", $sformatf("partition %0d column %0d acknowledges unknown", partition, d));
      for (int r = 0; r < region_count; r++) begin
        int i;
        bit ack;
        i = 16 * d + r;
        ack = (mx_ack[i] === 1'b1);
        case (state[i])
          GRANTED: begin
            if (ack) begin
              high_samples[i]++;
              if (high_samples[i] == 3)
                captured(i, d);
              if (high_samples[i] == 4)
                fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledge high for more than 3 cycles",
                                            partition, d, r));
            end else begin
              if (!cut && high_samples[i] != 3)
                fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledge high for %0d cycles",
                                            partition, d, r, high_samples[i]));
              if (high_samples[i] < 3)
                note_lost(hit_id[i]);
              state[i] = COOL;
              hit_id[i] = -1;
            end
          end
          REQUEST: begin
            if (ack) begin
              granted(i, d, r);
              state[i] = GRANTED;
              high_samples[i] = 1;
            end
          end
          default: begin
            if (ack && !cut)
              fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledged without a request",
                                          partition, d, r));
          end
        endcase
      end
      previous_high[d] = high_region;
      column_highs[d] = highs;
    end
  endtask

  task automatic granted(int i, int d, int r);
    if (column_masked_strict(partition, d, cycle))
      fail("masking", $sformatf("partition %0d column %0d region %0d acknowledged while masked",
                                partition, d, r));
    else
      pass("masking");
    if (previous_high[d] >= 0 && previous_high[d] != r)
      fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledged in the cycle after region %0d",
                                  partition, d, r, previous_high[d]));
    else if (sample_index - raise_index[i] < 2 && !tied[i])
      fail("handshake", $sformatf("partition %0d column %0d region %0d acknowledged before its request was registered",
                                  partition, d, r));
    else
      pass("handshake");
    if (!column_masked(partition, d) && !tied[i] && !exempt[i]) begin
      bit in_order;
      in_order = 1;
      for (int q = 0; q < region_count; q++) begin
        int k;
        k = 16 * d + q;
        if (q == r || state[k] != REQUEST || tied[k] || exempt[k])
          continue;
        if ((raise_index[k] < raise_index[i] && raise_index[k] <= sample_index - 3)
            || (raise_index[k] == raise_index[i] && q < r)) begin
          in_order = 0;
          fail("fcfs", $sformatf("partition %0d column %0d granted region %0d (request %0d) before region %0d (request %0d)",
                                 partition, d, r, raise_index[i], q, raise_index[k]));
        end
      end
      if (in_order)
        pass("fcfs");
    end
    // Requests raised after a masked column stopped its clock are first seen
    // together when it restarts, so their discards go in region order.
    if (exempt[i] && unseen[i]) begin
      bit in_order;
      in_order = 1;
      for (int q = 0; q < r; q++) begin
        int k;
        k = 16 * d + q;
        if (state[k] == REQUEST && exempt[k] && unseen[k]) begin
          in_order = 0;
          fail("masking", $sformatf("partition %0d column %0d discarded region %0d before region %0d, though both asked while its clock was stopped",
                                    partition, d, r, q));
        end
      end
      if (in_order)
        pass("masking");
    end
    tied[i] = 0;
    exempt[i] = 0;
    unseen[i] = 0;
  endtask

  task automatic captured(int i, int d);
    int id;
    id = hit_id[i];
    note_capture(id);
    if (measuring && !hits[id].empty) begin
      captures_partition[partition]++;
      captures_column[partition][d]++;
    end
  endtask

  // Regions waiting when a column is unmasked are served once and dropped.
  task automatic handle_unmask();
    for (int d = 0; d < column_count; d++) begin
      if (unmask_cycle[partition][d] >= 0 && unmask_cycle[partition][d] != unmask_seen[d]) begin
        unmask_seen[d] = unmask_cycle[partition][d];
        for (int r = 0; r < region_count; r++) begin
          int i;
          i = 16 * d + r;
          if (state[i] == REQUEST) begin
            note_discard(hit_id[i]);
            exempt[i] = 1;
            unseen[i] = raise_index[i] > quiet_from[d];
          end
        end
      end
    end
  endtask

  // the earliest sample from which a masked column's clock has stopped
  task automatic track_stopped_columns();
    for (int d = 0; d < column_count; d++)
      if (!column_masked_strict(partition, d, cycle) || column_highs[d] != 0)
        quiet_from[d] = sample_index + STOP_SLACK;
  endtask

  task automatic start_hit(int i, int pixel, int charge, int delay, bit empty, bit must);
    int d;
    int r;
    d = i / 16;
    r = i % 16;
    hit_id[i] = new_hit(partition, d, r, pixel, charge, mx_ts, empty);
    if (must)
      force_member(hit_id[i]);
    if (delay > 0) begin
      state[i] = HOLD;
      hold_count[i] = delay;
    end else begin
      state[i] = REQUEST;
      raise_index[i] = sample_index + 1;
    end
    tied[i] = 0;
    exempt[i] = 0;
    unseen[i] = 0;
  endtask

  task automatic make_hits();
    // late requests
    for (int i = 0; i < cell_count; i++)
      if (state[i] == HOLD) begin
        hold_count[i]--;
        if (hold_count[i] <= 0) begin
          state[i] = REQUEST;
          raise_index[i] = sample_index + 1;
        end
      end

    // directed hits, each waiting for its region to be free
    for (int k = 0; k < directed.size(); k++) begin
      int i;
      if (directed[k].partition != partition)
        continue;
      i = 16 * directed[k].column + directed[k].region;
      if (state[i] != IDLE)
        continue;
      start_hit(i, directed[k].pixel, directed[k].charge, directed[k].delay,
                directed[k].empty, directed[k].must);
      directed_ids.push_back(hit_id[i]);
      directed.delete(k);
      k--;
    end

    // random hits
    for (int d = 0; d < column_count; d++) begin
      if (freeze[partition][d])
        continue;
      if (!saturate[partition][d] && hit_rate[partition][d] == 0 && noise_rate[partition][d] == 0)
        continue;
      for (int r = 0; r < region_count; r++) begin
        int i;
        int unsigned draw;
        i = 16 * d + r;
        if (state[i] != IDLE)
          continue;
        draw = random32();
        if (saturate[partition][d] || int'(draw[15:0]) < hit_rate[partition][d])
          start_hit(i, int'(draw[19:16]), int'(draw[25:20]), 0, 0, 0);
        else if (int'(draw[31:16]) < noise_rate[partition][d])
          start_hit(i, int'(draw[19:16]), int'(draw[25:20]), 0, 1, 0);
      end
    end
  endtask

endmodule
