// Frame builder and trigger acceptance. Each partition's words land in a FIFO
// of its own, and one frame per accepted trigger is written in order: the
// header, then the four FIFOs round robin until every partition's end word
// for the trigger is in, then the trailer. A trigger is passed to the
// partitions only while each of them has fewer than TRIGGER_QUEUE_DEPTH
// triggers without an end word taken and the frame queue has room, and a
// refused trigger is counted for the next header.
module eoc_frame_builder
  import eoc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // crossings from the crossing FIFO
  input  logic                        crossing_strobe,
  input  logic [7:0]                  crossing_now,
  input  logic                        crossing_trigger,
  input  logic                        crossing_clear,

  // crossings to the partitions
  output logic                        bx_strobe,
  output logic [7:0]                  bx_now,
  output logic                        bx_trigger,
  output logic                        bx_clear,

  // hit ports
  input  logic [PARTITIONS-1:0]       hit_valid,
  input  logic [PARTITIONS-1:0][31:0] hit_word,
  input  logic [PARTITIONS-1:0]       hit_last,
  output logic [PARTITIONS-1:0]       hit_credit,

  // frame words
  output logic                        frame_valid,
  output logic [31:0]                 frame_word,
  input  logic                        frame_ready
);

  localparam int FIFO_INDEX_BITS = 3;
  localparam int QUEUE_INDEX_BITS = 3;

  // trigger acceptance
  logic [PARTITIONS-1:0][3:0] open_triggers;
  logic [PARTITIONS-1:0]      partition_room;
  logic                       trigger_request;
  logic                       accept;
  logic                       refuse;
  logic [7:0]                 refused;
  logic [7:0]                 refused_kept;

  // frame queue
  logic [TRIGGER_QUEUE_DEPTH-1:0][7:0] queue_crossing;
  logic [QUEUE_INDEX_BITS-1:0]         queue_write_index;
  logic [QUEUE_INDEX_BITS-1:0]         queue_read_index;
  logic [3:0]                          queue_count;
  logic                                queue_room;

  // hit port registers and FIFOs
  logic [PARTITIONS-1:0]                           port_valid;
  logic [PARTITIONS-1:0][29:0]                     port_word;
  logic [PARTITIONS-1:0]                           port_last;
  logic [PARTITIONS-1:0][HIT_FIFO_DEPTH-1:0][30:0] fifo_entry;
  logic [PARTITIONS-1:0][FIFO_INDEX_BITS-1:0]      fifo_write_index;
  logic [PARTITIONS-1:0][FIFO_INDEX_BITS-1:0]      fifo_read_index;
  logic [PARTITIONS-1:0][3:0]                      fifo_count;
  logic [PARTITIONS-1:0][30:0]                     fifo_head;
  logic [PARTITIONS-1:0]                           pop;
  logic [PARTITIONS-1:0]                           end_popped;

  // frame state
  logic                   in_frame;
  logic [PARTITIONS-1:0]  end_seen;
  logic [PARTITIONS-1:0]  eligible;
  logic [1:0]             last_served;
  logic                   grant_valid;
  logic [1:0]             grant_index;
  logic [1:0]             candidate;
  logic [30:0]            granted_entry;
  logic                   advance;
  logic                   produce;
  logic [31:0]            produced_word;
  logic                   skid_valid;
  logic [31:0]            skid_word;
  logic                   write_header;
  logic                   write_trailer;
  logic                   write_word;
  logic [7:0]             frame_crossing;
  logic [7:0]             frame_number;
  logic [11:0]            hit_count;

  // trigger acceptance
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_room
    assign partition_room[partition] = open_triggers[partition] < 4'(TRIGGER_QUEUE_DEPTH);
  end

  assign queue_room = queue_count < 4'(TRIGGER_QUEUE_DEPTH);
  assign trigger_request = crossing_strobe && crossing_trigger;
  assign accept = trigger_request && queue_room && &partition_room;
  assign refuse = trigger_request && !accept;

  // The four partitions take each crossing in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_strobe <= 1'b0;
      bx_now <= 8'd0;
      bx_trigger <= 1'b0;
      bx_clear <= 1'b0;
    end else begin
      bx_strobe <= crossing_strobe;
      bx_now <= crossing_now;
      bx_trigger <= accept;
      bx_clear <= crossing_strobe && crossing_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_triggers <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        open_triggers[partition] <= open_triggers[partition] + 4'(accept) - 4'(end_popped[partition]);
      end
    end
  end

  // refused triggers, cleared by each header
  assign refused_kept = write_header ? 8'd0 : refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 8'd0;
    end else if (refuse && refused_kept != 8'hFF) begin
      refused <= refused_kept + 8'd1;
    end else begin
      refused <= refused_kept;
    end
  end

  // frame queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_crossing <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= 4'd0;
    end else begin
      if (accept) begin
        queue_crossing[queue_write_index] <= crossing_now;
        queue_write_index <= queue_write_index + 1'b1;
      end
      if (write_header) begin
        queue_read_index <= queue_read_index + 1'b1;
      end
      queue_count <= queue_count + 4'(accept) - 4'(write_header);
    end
  end

  // Hit port registers. The partition field is zero at the port and is
  // filled in on the way out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_word <= '0;
      port_last <= '0;
    end else begin
      port_valid <= hit_valid;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        port_word[partition] <= {hit_word[partition][31:28], hit_word[partition][25:0]};
      end
      port_last <= hit_last;
    end
  end

  // Partition FIFOs. A partition sends only against credit, so its FIFO and
  // the port register together never hold more than HIT_FIFO_DEPTH words.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_fifo
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_entry[partition] <= '0;
        fifo_write_index[partition] <= '0;
        fifo_read_index[partition] <= '0;
        fifo_count[partition] <= 4'd0;
        hit_credit[partition] <= 1'b0;
      end else begin
        if (port_valid[partition]) begin
          fifo_entry[partition][fifo_write_index[partition]] <= {port_last[partition], port_word[partition]};
          fifo_write_index[partition] <= fifo_write_index[partition] + 1'b1;
        end
        if (pop[partition]) begin
          fifo_read_index[partition] <= fifo_read_index[partition] + 1'b1;
        end
        fifo_count[partition] <= fifo_count[partition] + 4'(port_valid[partition]) - 4'(pop[partition]);
        hit_credit[partition] <= pop[partition];
      end
    end

    assign fifo_head[partition] = fifo_entry[partition][fifo_read_index[partition]];
    assign eligible[partition] = fifo_count[partition] != 4'd0 && !end_seen[partition];
    assign pop[partition] = write_word && grant_index == 2'(partition);
    assign end_popped[partition] = pop[partition] && fifo_head[partition][30];
  end

  // round robin, starting after the partition served last
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last_served;
    for (int step = 1; step <= PARTITIONS; step++) begin
      candidate = last_served + 2'(step);
      if (!grant_valid && eligible[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign granted_entry = fifo_head[grant_index];

  // frame sequence
  assign advance = !skid_valid;
  assign write_header = advance && !in_frame && queue_count != 4'd0;
  assign write_trailer = advance && in_frame && &end_seen;
  assign write_word = advance && in_frame && !(&end_seen) && grant_valid;
  assign produce = write_header || write_trailer || write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      end_seen <= '0;
      last_served <= 2'd0;
      frame_crossing <= 8'd0;
      frame_number <= 8'd0;
      hit_count <= 12'd0;
    end else if (write_header) begin
      in_frame <= 1'b1;
      end_seen <= '0;
      frame_crossing <= queue_crossing[queue_read_index];
      hit_count <= 12'd0;
    end else if (write_trailer) begin
      in_frame <= 1'b0;
      frame_number <= frame_number + 8'd1;
    end else if (write_word) begin
      last_served <= grant_index;
      end_seen[grant_index] <= end_seen[grant_index] | granted_entry[30];
      if (!granted_entry[30] && hit_count != 12'hFFF) begin
        hit_count <= hit_count + 12'd1;
      end
    end
  end

  always_comb begin
    if (write_header) begin
      produced_word = {TYPE_HEADER, queue_crossing[queue_read_index], frame_number, refused, 4'd0};
    end else if (write_trailer) begin
      produced_word = {TYPE_TRAILER, frame_crossing, hit_count, frame_number};
    end else begin
      produced_word = {granted_entry[29:26], grant_index, granted_entry[25:0]};
    end
  end

  // Output register with a skid word behind it. The selection logic above
  // waits only on the skid word, never on the derandomizer's ready, which
  // keeps that ready off the long selection path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_word <= 32'd0;
      skid_valid <= 1'b0;
      skid_word <= 32'd0;
    end else if (!frame_valid || frame_ready) begin
      frame_valid <= skid_valid || produce;
      frame_word <= skid_valid ? skid_word : produced_word;
      skid_valid <= 1'b0;
    end else if (produce) begin
      skid_valid <= 1'b1;
      skid_word <= produced_word;
    end
  end

endmodule
