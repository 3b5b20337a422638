// One hardened partition: 16 double columns, two merges, two latency buffers
// The matrix port registers, column clock gates, arbiters and packers of the 16 double columns feed two merges,
// each merge writes one latency buffer, and the trigger matcher reads both buffers and drives the hit port. The
// resets from the top are registered once more here, and in test mode the port resets bypass that register.
module eoc_partition
  import eoc_pkg::*;
(
  input  logic         clk_ro,
  input  logic         clk_bx,
  input  logic         rst_ro_n,
  input  logic         rst_bx_n,

  // matrix
  output logic         mx_clk,
  output logic [7:0]   mx_ts,
  input  logic [255:0] mx_req,
  input  logic [303:0] mx_bus,
  output logic [255:0] mx_ack,

  // configuration
  input  logic [15:0]  cfg_mask,
  input  logic [7:0]   cfg_latency,
  input  logic [7:0]   cfg_window,
  input  logic [7:0]   cfg_settle,
  input  logic [7:0]   cfg_age_limit,

  // crossings
  input  logic         bx_strobe,
  input  logic [7:0]   bx_now,
  input  logic         bx_trigger,
  input  logic         bx_clear,
  input  logic [7:0]   bx_gray,

  // hits
  output logic         hit_valid,
  output logic [31:0]  hit_word,
  output logic         hit_last,
  input  logic         hit_credit,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                ro_retimed_q;
  logic                bx_retimed_q;
  logic                ro_reset_n;
  logic                bx_reset_n;
  logic [7:0]          timestamp_q;

  logic                bx_strobe_q;
  logic [7:0]          bx_now_q;
  logic                bx_trigger_q;
  logic                bx_clear_q;
  logic                hit_credit_q;
  logic [7:0]          latency_q;
  logic [7:0]          window_q;
  logic [7:0]          settle_q;
  logic [7:0]          age_limit_q;
  logic [4:0]          grant_count_q;

  logic [255:0]        req_q;
  logic [255:0]        ack_q;
  logic [BUS_BITS-1:0] bus_q [COLUMNS];
  logic [COLUMNS-1:0]  mask_q;

  logic [COLUMNS-1:0]  column_clk;
  logic [COLUMNS-1:0]  column_idle;
  logic [COLUMNS-1:0]  capture_next;
  logic [3:0]          capture_region [COLUMNS];
  logic [COLUMNS-1:0]  capture_discard;
  logic [255:0]        ack_next;
  logic [COLUMNS-1:0]  staging_room;
  logic [COLUMNS-1:0]  staging_empty;
  logic [COLUMNS-1:0]  staged_valid;
  logic [511:0]        staged_word;
  logic [COLUMNS-1:0]  pop;
  logic [COLUMNS-1:0]  empty_grant;
  logic [COLUMNS-1:0]  discarded;
  logic [4:0]          grant_count;

  logic [1:0]          merged_valid;
  logic [1:0][31:0]    merged_word;
  logic [1:0]          buffer_ready;
  logic [1:0]          stale_drop;
  logic [1:0][9:0]     write_pointer;
  logic [1:0][9:0]     release_pointer;
  logic [1:0][31:0]    read_word;
  logic [1:0]          read_enable;
  logic [1:0][8:0]     read_address;
  logic [7:0]          release_crossing;
  logic                release_enable;

  // reset retiming
  // In test mode the port reset bypasses this register, so a scan shift never passes through it.
  always_ff @(posedge clk_ro or negedge rst_ro_n) begin
    if (!rst_ro_n) begin
      ro_retimed_q <= 1'b0;
    end else begin
      ro_retimed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      bx_retimed_q <= 1'b0;
    end else begin
      bx_retimed_q <= 1'b1;
    end
  end

  assign ro_reset_n = test_mode ? rst_ro_n : ro_retimed_q;
  assign bx_reset_n = test_mode ? rst_bx_n : bx_retimed_q;

  // timestamp to the matrix
  always_ff @(posedge clk_bx or negedge bx_reset_n) begin
    if (!bx_reset_n) begin
      timestamp_q <= '0;
    end else begin
      timestamp_q <= bx_gray;
    end
  end

  assign mx_ts = timestamp_q;

  // Matrix clock from a gate that is always open, so the tree treats it as a leaf like the port registers
  eoc_clock_gate u_mx_clk_gate (
    .clk         (clk_ro),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (mx_clk)
  );

  // registers toward the top
  always_ff @(posedge clk_ro or negedge ro_reset_n) begin
    if (!ro_reset_n) begin
      bx_strobe_q <= 1'b0;
      bx_now_q <= '0;
      bx_trigger_q <= 1'b0;
      bx_clear_q <= 1'b0;
      hit_credit_q <= 1'b0;
      latency_q <= '0;
      window_q <= '0;
      settle_q <= '0;
      age_limit_q <= '0;
    end else begin
      bx_strobe_q <= bx_strobe;
      bx_now_q <= bx_now;
      bx_trigger_q <= bx_trigger;
      bx_clear_q <= bx_clear;
      hit_credit_q <= hit_credit;
      latency_q <= cfg_latency;
      window_q <= cfg_window;
      settle_q <= cfg_settle;
      age_limit_q <= cfg_age_limit;
    end
  end

  // double columns
  for (genvar d = 0; d < COLUMNS; d++) begin : g_column
    always_ff @(posedge clk_ro or negedge ro_reset_n) begin
      if (!ro_reset_n) begin
        req_q[REGIONS*d +: REGIONS] <= '0;
        ack_q[REGIONS*d +: REGIONS] <= '0;
        mask_q[d] <= 1'b0;
      end else begin
        req_q[REGIONS*d +: REGIONS] <= mx_req[REGIONS*d +: REGIONS];
        ack_q[REGIONS*d +: REGIONS] <= ack_next[REGIONS*d +: REGIONS];
        mask_q[d] <= cfg_mask[d];
      end
    end

    always_ff @(posedge clk_ro or negedge ro_reset_n) begin
      if (!ro_reset_n) begin
        bus_q[d] <= '0;
      end else if (capture_next[d]) begin
        bus_q[d] <= mx_bus[BUS_BITS*d +: BUS_BITS];
      end
    end

    eoc_clock_gate u_column_gate (
      .clk         (clk_ro),
      .enable      (!mask_q[d] || !column_idle[d]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[d])
    );

    eoc_arbiter u_arbiter (
      .clk             (column_clk[d]),
      .rst_n           (ro_reset_n),
      .mask            (mask_q[d]),
      .req             (req_q[REGIONS*d +: REGIONS]),
      .staging_room    (staging_room[d]),
      .staging_empty   (staging_empty[d]),
      .ack_next        (ack_next[REGIONS*d +: REGIONS]),
      .capture_next    (capture_next[d]),
      .capture_region  (capture_region[d]),
      .capture_discard (capture_discard[d]),
      .column_idle     (column_idle[d])
    );

    eoc_packer u_packer (
      .clk             (column_clk[d]),
      .rst_n           (ro_reset_n),
      .column          (4'(d)),
      .capture_next    (capture_next[d]),
      .capture_region  (capture_region[d]),
      .capture_discard (capture_discard[d]),
      .bus             (bus_q[d]),
      .pop             (pop[d]),
      .staged_valid    (staged_valid[d]),
      .staged_word     (staged_word[32*d +: 32]),
      .staging_room    (staging_room[d]),
      .staging_empty   (staging_empty[d]),
      .empty_grant     (empty_grant[d]),
      .discarded       (discarded[d])
    );
  end

  assign mx_ack = ack_q;

  // empty and discarded grants in this cycle
  always_comb begin
    grant_count = '0;
    for (int d = 0; d < COLUMNS; d++) begin
      grant_count = grant_count + {4'd0, empty_grant[d] | discarded[d]};
    end
  end

  always_ff @(posedge clk_ro or negedge ro_reset_n) begin
    if (!ro_reset_n) begin
      grant_count_q <= '0;
    end else begin
      grant_count_q <= grant_count;
    end
  end

  // merges and latency buffers, west half then east half
  for (genvar h = 0; h < 2; h++) begin : g_half
    eoc_merge u_merge (
      .clk       (clk_ro),
      .rst_n     (ro_reset_n),
      .in_valid  (staged_valid[8*h +: 8]),
      .in_word   (staged_word[256*h +: 256]),
      .in_pop    (pop[8*h +: 8]),
      .out_valid (merged_valid[h]),
      .out_word  (merged_word[h]),
      .out_ready (buffer_ready[h])
    );

    eoc_latency_buffer u_buffer (
      .clk              (clk_ro),
      .rst_n            (ro_reset_n),
      .bx_strobe        (bx_strobe_q),
      .bx_now           (bx_now_q),
      .bx_clear         (bx_clear_q),
      .write_valid      (merged_valid[h]),
      .write_word       (merged_word[h]),
      .write_ready      (buffer_ready[h]),
      .stale_drop       (stale_drop[h]),
      .release_crossing (release_crossing),
      .release_enable   (release_enable),
      .write_pointer    (write_pointer[h]),
      .release_pointer  (release_pointer[h]),
      .read_enable      (read_enable[h]),
      .read_address     (read_address[h]),
      .read_word        (read_word[h])
    );
  end

  // trigger matching and hit port
  eoc_trigger_matcher u_matcher (
    .clk              (clk_ro),
    .rst_n            (ro_reset_n),
    .latency          (latency_q),
    .window           (window_q),
    .settle           (settle_q),
    .age_limit        (age_limit_q),
    .bx_strobe        (bx_strobe_q),
    .bx_now           (bx_now_q),
    .bx_trigger       (bx_trigger_q),
    .bx_clear         (bx_clear_q),
    .grant_count      (grant_count_q),
    .write_pointer    (write_pointer),
    .release_pointer  (release_pointer),
    .read_word        (read_word),
    .stale_drop       (stale_drop),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .release_crossing (release_crossing),
    .release_enable   (release_enable),
    .hit_valid        (hit_valid),
    .hit_word         (hit_word),
    .hit_last         (hit_last),
    .hit_credit       (hit_credit_q)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

endmodule
