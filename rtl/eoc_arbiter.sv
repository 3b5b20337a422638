// First come first served arbiter of one double column.
// An age matrix keeps, for every pair of waiting regions, which one the arbiter saw first, and a
// region wins when no waiting region is older, checked for all 16 regions in parallel. A grant runs
// a fixed four-cycle handshake in which the bus register loads two edges after the acknowledge
// rises, and the region is then held off until its request has been seen low. The arbiter keeps its
// own copy of the mask, so that after the column clock restarts it turns every request that waited
// through the mask into one discarded grant.
module eoc_arbiter
  import eoc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mask,
  input  logic [REGIONS-1:0] req,
  input  logic               staging_room,
  input  logic               staging_empty,
  output logic [REGIONS-1:0] ack_next,
  output logic               capture_next,
  output logic [3:0]         capture_region,
  output logic               capture_discard,
  output logic               column_idle
);

  localparam int PAIRS = REGIONS * (REGIONS - 1) / 2;

  // bit of the pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * (2 * REGIONS - first - 1) / 2 + second - first - 1;
  endfunction

  logic [REGIONS-1:0] waiting_q;
  logic [REGIONS-1:0] blocked_q;
  logic [REGIONS-1:0] discard_q;
  logic [PAIRS-1:0]   older_q;
  logic               ack_cycle_1_q;
  logic               ack_cycle_2_q;
  logic               ack_cycle_3_q;
  logic               ack_done_q;
  logic [3:0]         region_q;
  logic               discard_grant_q;
  logic               mask_seen_q;

  logic [REGIONS-1:0] older [REGIONS];
  logic [REGIONS-1:0] pick;
  logic [REGIONS-1:0] grant;
  logic [REGIONS-1:0] arriving;
  logic [REGIONS-1:0] in_handshake;
  logic [REGIONS-1:0] granted;
  logic [3:0]         pick_region;
  logic [PAIRS-1:0]   older_next;
  logic               busy;
  logic               grant_allowed;
  logic               granting;
  logic               unmasking;

  // full age matrix, older[i][j] when i was seen before j
  for (genvar i = 0; i < REGIONS; i++) begin : g_row
    for (genvar j = 0; j < REGIONS; j++) begin : g_column
      if (i < j) begin : g_upper
        assign older[i][j] = older_q[pair_index(i, j)];
      end else if (i > j) begin : g_lower
        assign older[i][j] = !older_q[pair_index(j, i)];
      end else begin : g_diagonal
        assign older[i][j] = 1'b1;
      end
    end
  end

  // oldest waiting region
  for (genvar r = 0; r < REGIONS; r++) begin : g_pick
    assign pick[r] = waiting_q[r] & (&(older[r] | ~waiting_q));
  end

  always_comb begin
    pick_region = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (pick[r]) begin
        pick_region = pick_region | 4'(r);
      end
    end
  end

  // grant slot
  assign busy = ack_cycle_1_q | ack_cycle_2_q | ack_cycle_3_q;
  assign grant_allowed = !busy & staging_room & !mask & !mask_seen_q;
  assign grant = pick & {REGIONS{grant_allowed}};
  assign granting = |grant;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      granted[r] = region_q == 4'(r);
    end
  end

  // The acknowledge is driven in the grant cycle and the two after it, so the port register holds
  // it for three edges, and the bus register loads on the last of them.
  assign ack_next = grant | (granted & {REGIONS{ack_cycle_1_q | ack_cycle_2_q}});
  assign capture_next = ack_cycle_2_q;
  assign capture_region = region_q;
  assign capture_discard = discard_grant_q;

  // request arrival and age order
  assign arriving = req & ~waiting_q & ~blocked_q;

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      for (int j = i + 1; j < REGIONS; j++) begin
        if (arriving[i]) begin
          older_next[pair_index(i, j)] = arriving[j] | !waiting_q[j];
        end else if (arriving[j]) begin
          older_next[pair_index(i, j)] = waiting_q[i];
        end else begin
          older_next[pair_index(i, j)] = older_q[pair_index(i, j)];
        end
      end
    end
  end

  // A low request counts only once the matrix drove it after the acknowledge fell. The request
  // register lags the matrix by one edge, so the region stays held through the edge after the fall.
  assign in_handshake = granted & {REGIONS{busy | ack_done_q}};

  assign unmasking = mask_seen_q & !mask;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
      blocked_q <= '0;
      discard_q <= '0;
      older_q <= '0;
      mask_seen_q <= 1'b0;
    end else begin
      waiting_q <= (waiting_q & req & ~grant) | arriving;
      blocked_q <= grant | (blocked_q & (req | in_handshake));
      discard_q <= (discard_q | (req & ~blocked_q & {REGIONS{unmasking}})) & req & ~grant;
      older_q <= older_next;
      mask_seen_q <= mask;
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_cycle_1_q <= 1'b0;
      ack_cycle_2_q <= 1'b0;
      ack_cycle_3_q <= 1'b0;
      ack_done_q <= 1'b0;
    end else begin
      ack_cycle_1_q <= granting;
      ack_cycle_2_q <= ack_cycle_1_q;
      ack_cycle_3_q <= ack_cycle_2_q;
      ack_done_q <= ack_cycle_3_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_q <= '0;
      discard_grant_q <= 1'b0;
    end else if (granting) begin
      region_q <= pick_region;
      discard_grant_q <= |(grant & discard_q);
    end
  end

  // The arbiter must register the mask before its clock stops, or it would miss the unmasking.
  assign column_idle = mask_seen_q & !busy & !ack_done_q & !(|blocked_q) & staging_empty;

endmodule
