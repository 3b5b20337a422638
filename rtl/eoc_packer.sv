// Hit packer and staging buffer of one double column.
// The packer notes each capture slot of the arbiter, and in the cycle after the bus register has
// loaded it turns the bus into a hit word (Gray timestamp to binary, column and region added) or
// counts an empty or discarded grant. Words wait in a shift register of STAGING_DEPTH entries whose
// entry 0 is the head that the merge sees.
module eoc_packer
  import eoc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          column,
  input  logic                capture_next,
  input  logic [3:0]          capture_region,
  input  logic                capture_discard,
  input  logic [BUS_BITS-1:0] bus,
  input  logic                pop,
  output logic                staged_valid,
  output logic [31:0]         staged_word,
  output logic                staging_room,
  output logic                staging_empty,
  output logic                empty_grant,
  output logic                discarded
);

  // region, pixel, timestamp and charge; the constant fields are added at the output
  localparam int ENTRY_BITS = 22;

  logic                  captured_q;
  logic [3:0]            captured_region_q;
  logic                  captured_discard_q;
  logic [ENTRY_BITS-1:0] entry_q [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_valid_q;
  logic                  empty_grant_q;
  logic                  discarded_q;

  logic [7:0]            timestamp;
  logic [ENTRY_BITS-1:0] hit;
  logic                  write;
  logic                  popping;
  logic                  in_flight;
  logic [ENTRY_BITS-1:0] shifted [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] shifted_valid;
  logic [STAGING_DEPTH-1:0] write_slot;

  // capture slot, taken at the edge where the bus register loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
    end else begin
      captured_q <= capture_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_region_q <= '0;
      captured_discard_q <= 1'b0;
    end else if (capture_next) begin
      captured_region_q <= capture_region;
      captured_discard_q <= capture_discard;
    end
  end

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      timestamp[i] = ^(bus[11:4] >> i);
    end
  end

  assign hit = {captured_region_q, bus[3:0], timestamp, bus[17:12]};
  assign write = captured_q & !captured_discard_q & bus[18];

  // grant counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_grant_q <= 1'b0;
      discarded_q <= 1'b0;
    end else begin
      empty_grant_q <= captured_q & !captured_discard_q & !bus[18];
      discarded_q <= captured_q & captured_discard_q;
    end
  end

  assign empty_grant = empty_grant_q;
  assign discarded = discarded_q;

  // staging shift register, the pop moves every entry down by one
  assign popping = pop & entry_valid_q[0];

  for (genvar e = 0; e < STAGING_DEPTH; e++) begin : g_entry
    if (e == STAGING_DEPTH - 1) begin : g_last
      assign shifted_valid[e] = entry_valid_q[e] & !popping;
      assign shifted[e] = entry_q[e];
    end else begin : g_inner
      assign shifted_valid[e] = popping ? entry_valid_q[e + 1] : entry_valid_q[e];
      assign shifted[e] = popping ? entry_q[e + 1] : entry_q[e];
    end

    if (e == 0) begin : g_head
      assign write_slot[e] = write & !shifted_valid[e];
    end else begin : g_tail
      assign write_slot[e] = write & !shifted_valid[e] & shifted_valid[e - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[e] <= '0;
      end else if (write_slot[e]) begin
        entry_q[e] <= hit;
      end else if (popping) begin
        entry_q[e] <= shifted[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= shifted_valid | write_slot;
    end
  end

  // A capture is counted from its slot on, before the packer knows whether it holds a word.
  assign in_flight = capture_next | captured_q;

  if (STAGING_DEPTH == 1) begin : g_room_single
    assign staging_room = !entry_valid_q[0] & !in_flight;
  end else begin : g_room
    assign staging_room = !entry_valid_q[STAGING_DEPTH - 1]
                          & !(entry_valid_q[STAGING_DEPTH - 2] & in_flight);
  end

  assign staging_empty = !entry_valid_q[0] & !in_flight & !empty_grant_q & !discarded_q;

  assign staged_valid = entry_valid_q[0];
  assign staged_word = {TYPE_HIT, 2'b00, column, entry_q[0]};

endmodule
