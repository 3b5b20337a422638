// Grayling-EOC top level. The four partitions read the matrix, and the top
// counts crossings, decodes commands, carries time, triggers and settings to
// clk_ro, builds one frame per accepted trigger and sends the frames through
// the derandomizer to the link. Each structure that joins two clock domains
// is reset with either of them.
module eoc_top
  import eoc_pkg::*;
(
  input  logic         clk_bx,
  input  logic         clk_ro,
  input  logic         clk_link,
  input  logic         clk_scan,
  input  logic         rst_bx_n,
  input  logic         rst_ro_n,
  input  logic         rst_link_n,

  // commands
  input  logic [3:0]   cmd,

  // link
  output logic [15:0]  link_data,
  output logic [5:0]   link_check,
  output logic         link_frame,
  output logic         link_clk,

  // matrix, one group per partition
  output logic         p0_mx_clk,
  output logic [7:0]   p0_mx_ts,
  input  logic [255:0] p0_mx_req,
  input  logic [303:0] p0_mx_bus,
  output logic [255:0] p0_mx_ack,

  output logic         p1_mx_clk,
  output logic [7:0]   p1_mx_ts,
  input  logic [255:0] p1_mx_req,
  input  logic [303:0] p1_mx_bus,
  output logic [255:0] p1_mx_ack,

  output logic         p2_mx_clk,
  output logic [7:0]   p2_mx_ts,
  input  logic [255:0] p2_mx_req,
  input  logic [303:0] p2_mx_bus,
  output logic [255:0] p2_mx_ack,

  output logic         p3_mx_clk,
  output logic [7:0]   p3_mx_ts,
  input  logic [255:0] p3_mx_req,
  input  logic [303:0] p3_mx_bus,
  output logic [255:0] p3_mx_ack,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // clock roots
  logic clk_bx_root;
  logic clk_ro_root;
  logic clk_link_root;

  eoc_clock_root u_clock_root (
    .clk_bx        (clk_bx),
    .clk_ro        (clk_ro),
    .clk_link      (clk_link),
    .clk_scan      (clk_scan),
    .test_mode     (test_mode),
    .clk_bx_root   (clk_bx_root),
    .clk_ro_root   (clk_ro_root),
    .clk_link_root (clk_link_root),
    .link_clk      (link_clk)
  );

  // domain resets
  logic rst_bx_sync_n;
  logic rst_ro_sync_n;
  logic rst_link_sync_n;

  eoc_reset_sync u_reset_bx (
    .clk       (clk_bx_root),
    .rst_in_n  (rst_bx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bx_sync_n)
  );

  eoc_reset_sync u_reset_ro (
    .clk       (clk_ro_root),
    .rst_in_n  (rst_ro_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ro_sync_n)
  );

  eoc_reset_sync u_reset_link (
    .clk       (clk_link_root),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_sync_n)
  );

  // Crossing resets. Each side of a crossing is held while either domain's
  // pad reset is low. The far domain's reset is synchronized into the near
  // clock and joined with the near domain's own synchronized reset, so a
  // reset of one domain alone releases the crossing in exactly the cycle
  // that releases that domain's own logic.
  logic rst_ro_in_bx_n;
  logic rst_bx_in_ro_n;
  logic rst_link_in_ro_n;
  logic rst_ro_in_link_n;

  eoc_reset_sync u_reset_ro_in_bx (
    .clk       (clk_bx_root),
    .rst_in_n  (rst_ro_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ro_in_bx_n)
  );

  eoc_reset_sync u_reset_bx_in_ro (
    .clk       (clk_ro_root),
    .rst_in_n  (rst_bx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bx_in_ro_n)
  );

  eoc_reset_sync u_reset_link_in_ro (
    .clk       (clk_ro_root),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_in_ro_n)
  );

  eoc_reset_sync u_reset_ro_in_link (
    .clk       (clk_link_root),
    .rst_in_n  (rst_ro_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ro_in_link_n)
  );

  logic rst_crossing_bx_n;
  logic rst_crossing_ro_joined_n;
  logic rst_derandomizer_ro_joined_n;
  logic rst_derandomizer_link_n;

  assign rst_crossing_bx_n = rst_bx_sync_n && rst_ro_in_bx_n;
  assign rst_crossing_ro_joined_n = rst_ro_sync_n && rst_bx_in_ro_n;
  assign rst_derandomizer_ro_joined_n = rst_ro_sync_n && rst_link_in_ro_n;
  assign rst_derandomizer_link_n = rst_link_sync_n && rst_ro_in_link_n;

  // Extra clk_ro reset stage. Each partition registers its clk_ro reset once
  // more, and the top's own clk_ro logic takes the same stage so that all of
  // clk_ro leaves reset in one cycle. In test mode the stage is bypassed to
  // keep scan shift from passing through it.
  logic rst_ro_stage_n;
  logic rst_crossing_ro_stage_n;
  logic rst_derandomizer_ro_stage_n;
  logic rst_ro_local_n;
  logic rst_crossing_ro_n;
  logic rst_derandomizer_ro_n;

  always_ff @(posedge clk_ro_root or negedge rst_ro_sync_n) begin
    if (!rst_ro_sync_n) begin
      rst_ro_stage_n <= 1'b0;
    end else begin
      rst_ro_stage_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_ro_root or negedge rst_crossing_ro_joined_n) begin
    if (!rst_crossing_ro_joined_n) begin
      rst_crossing_ro_stage_n <= 1'b0;
    end else begin
      rst_crossing_ro_stage_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_ro_root or negedge rst_derandomizer_ro_joined_n) begin
    if (!rst_derandomizer_ro_joined_n) begin
      rst_derandomizer_ro_stage_n <= 1'b0;
    end else begin
      rst_derandomizer_ro_stage_n <= 1'b1;
    end
  end

  assign rst_ro_local_n = test_mode ? rst_ro_sync_n : rst_ro_stage_n;
  assign rst_crossing_ro_n = test_mode ? rst_crossing_ro_joined_n : rst_crossing_ro_stage_n;
  assign rst_derandomizer_ro_n = test_mode ? rst_derandomizer_ro_joined_n : rst_derandomizer_ro_stage_n;

  // commands and crossing counter
  logic        command_trigger;
  logic        command_clear;
  logic [7:0]  config_address;
  logic [15:0] config_data;
  logic        config_toggle;
  logic [7:0]  crossing_count;
  logic        crossing_cleared;
  logic [7:0]  crossing_gray;

  eoc_command_decoder u_command_decoder (
    .clk            (clk_bx_root),
    .rst_n          (rst_bx_sync_n),
    .rst_crossing_n (rst_crossing_bx_n),
    .cmd            (cmd),
    .trigger        (command_trigger),
    .clear          (command_clear),
    .config_address (config_address),
    .config_data    (config_data),
    .config_toggle  (config_toggle)
  );

  eoc_crossing_counter u_crossing_counter (
    .clk           (clk_bx_root),
    .rst_n         (rst_bx_sync_n),
    .clear         (command_clear),
    .count         (crossing_count),
    .count_cleared (crossing_cleared),
    .gray          (crossing_gray)
  );

  // crossings into clk_ro
  logic       crossing_strobe;
  logic [7:0] crossing_now;
  logic       crossing_trigger;
  logic       crossing_clear;

  eoc_crossing_sync u_crossing_sync (
    .write_clk     (clk_bx_root),
    .write_rst_n   (rst_crossing_bx_n),
    .write_count   (crossing_count),
    .write_trigger (command_trigger),
    .write_clear   (crossing_cleared),
    .read_clk      (clk_ro_root),
    .read_rst_n    (rst_crossing_ro_n),
    .strobe        (crossing_strobe),
    .now           (crossing_now),
    .trigger       (crossing_trigger),
    .clear         (crossing_clear)
  );

  // configuration
  logic [PARTITIONS-1:0][15:0] cfg_mask;
  logic [7:0]                  cfg_latency;
  logic [7:0]                  cfg_window;
  logic [7:0]                  cfg_settle;
  logic [7:0]                  cfg_age_limit;

  eoc_config u_config (
    .clk            (clk_ro_root),
    .rst_n          (rst_ro_local_n),
    .rst_crossing_n (rst_crossing_ro_n),
    .write_address  (config_address),
    .write_data     (config_data),
    .write_toggle   (config_toggle),
    .mask           (cfg_mask),
    .latency        (cfg_latency),
    .window         (cfg_window),
    .settle         (cfg_settle),
    .age_limit      (cfg_age_limit)
  );

  // frame builder
  logic                        bx_strobe;
  logic [7:0]                  bx_now;
  logic                        bx_trigger;
  logic                        bx_clear;
  logic [PARTITIONS-1:0]       hit_valid;
  logic [PARTITIONS-1:0][31:0] hit_word;
  logic [PARTITIONS-1:0]       hit_last;
  logic [PARTITIONS-1:0]       hit_credit;
  logic                        frame_valid;
  logic [31:0]                 frame_word;
  logic                        frame_ready;

  eoc_frame_builder u_frame_builder (
    .clk              (clk_ro_root),
    .rst_n            (rst_ro_local_n),
    .crossing_strobe  (crossing_strobe),
    .crossing_now     (crossing_now),
    .crossing_trigger (crossing_trigger),
    .crossing_clear   (crossing_clear),
    .bx_strobe        (bx_strobe),
    .bx_now           (bx_now),
    .bx_trigger       (bx_trigger),
    .bx_clear         (bx_clear),
    .hit_valid        (hit_valid),
    .hit_word         (hit_word),
    .hit_last         (hit_last),
    .hit_credit       (hit_credit),
    .frame_valid      (frame_valid),
    .frame_word       (frame_word),
    .frame_ready      (frame_ready)
  );

  // derandomizer and link
  logic        link_word_valid;
  logic [31:0] link_word;
  logic        link_word_pop;

  eoc_derandomizer u_derandomizer (
    .write_clk   (clk_ro_root),
    .write_rst_n (rst_derandomizer_ro_n),
    .write_valid (frame_valid),
    .write_word  (frame_word),
    .write_ready (frame_ready),
    .read_clk    (clk_link_root),
    .read_rst_n  (rst_derandomizer_link_n),
    .read_valid  (link_word_valid),
    .read_word   (link_word),
    .read_pop    (link_word_pop)
  );

  eoc_link_tx u_link_tx (
    .clk        (clk_link_root),
    .rst_n      (rst_link_sync_n),
    .word_valid (link_word_valid),
    .word       (link_word),
    .word_pop   (link_word_pop),
    .link_data  (link_data),
    .link_check (link_check),
    .link_frame (link_frame)
  );

  // partitions
  eoc_partition u_partition_0 (
    .clk_ro        (clk_ro_root),
    .clk_bx        (clk_bx_root),
    .rst_ro_n      (rst_ro_sync_n),
    .rst_bx_n      (rst_bx_sync_n),
    .mx_clk        (p0_mx_clk),
    .mx_ts         (p0_mx_ts),
    .mx_req        (p0_mx_req),
    .mx_bus        (p0_mx_bus),
    .mx_ack        (p0_mx_ack),
    .cfg_mask      (cfg_mask[0]),
    .cfg_latency   (cfg_latency),
    .cfg_window    (cfg_window),
    .cfg_settle    (cfg_settle),
    .cfg_age_limit (cfg_age_limit),
    .bx_strobe     (bx_strobe),
    .bx_now        (bx_now),
    .bx_trigger    (bx_trigger),
    .bx_clear      (bx_clear),
    .bx_gray       (crossing_gray),
    .hit_valid     (hit_valid[0]),
    .hit_word      (hit_word[0]),
    .hit_last      (hit_last[0]),
    .hit_credit    (hit_credit[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  eoc_partition u_partition_1 (
    .clk_ro        (clk_ro_root),
    .clk_bx        (clk_bx_root),
    .rst_ro_n      (rst_ro_sync_n),
    .rst_bx_n      (rst_bx_sync_n),
    .mx_clk        (p1_mx_clk),
    .mx_ts         (p1_mx_ts),
    .mx_req        (p1_mx_req),
    .mx_bus        (p1_mx_bus),
    .mx_ack        (p1_mx_ack),
    .cfg_mask      (cfg_mask[1]),
    .cfg_latency   (cfg_latency),
    .cfg_window    (cfg_window),
    .cfg_settle    (cfg_settle),
    .cfg_age_limit (cfg_age_limit),
    .bx_strobe     (bx_strobe),
    .bx_now        (bx_now),
    .bx_trigger    (bx_trigger),
    .bx_clear      (bx_clear),
    .bx_gray       (crossing_gray),
    .hit_valid     (hit_valid[1]),
    .hit_word      (hit_word[1]),
    .hit_last      (hit_last[1]),
    .hit_credit    (hit_credit[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  eoc_partition u_partition_2 (
    .clk_ro        (clk_ro_root),
    .clk_bx        (clk_bx_root),
    .rst_ro_n      (rst_ro_sync_n),
    .rst_bx_n      (rst_bx_sync_n),
    .mx_clk        (p2_mx_clk),
    .mx_ts         (p2_mx_ts),
    .mx_req        (p2_mx_req),
    .mx_bus        (p2_mx_bus),
    .mx_ack        (p2_mx_ack),
    .cfg_mask      (cfg_mask[2]),
    .cfg_latency   (cfg_latency),
    .cfg_window    (cfg_window),
    .cfg_settle    (cfg_settle),
    .cfg_age_limit (cfg_age_limit),
    .bx_strobe     (bx_strobe),
    .bx_now        (bx_now),
    .bx_trigger    (bx_trigger),
    .bx_clear      (bx_clear),
    .bx_gray       (crossing_gray),
    .hit_valid     (hit_valid[2]),
    .hit_word      (hit_word[2]),
    .hit_last      (hit_last[2]),
    .hit_credit    (hit_credit[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  eoc_partition u_partition_3 (
    .clk_ro        (clk_ro_root),
    .clk_bx        (clk_bx_root),
    .rst_ro_n      (rst_ro_sync_n),
    .rst_bx_n      (rst_bx_sync_n),
    .mx_clk        (p3_mx_clk),
    .mx_ts         (p3_mx_ts),
    .mx_req        (p3_mx_req),
    .mx_bus        (p3_mx_bus),
    .mx_ack        (p3_mx_ack),
    .cfg_mask      (cfg_mask[3]),
    .cfg_latency   (cfg_latency),
    .cfg_window    (cfg_window),
    .cfg_settle    (cfg_settle),
    .cfg_age_limit (cfg_age_limit),
    .bx_strobe     (bx_strobe),
    .bx_now        (bx_now),
    .bx_trigger    (bx_trigger),
    .bx_clear      (bx_clear),
    .bx_gray       (crossing_gray),
    .hit_valid     (hit_valid[3]),
    .hit_word      (hit_word[3]),
    .hit_last      (hit_last[3]),
    .hit_credit    (hit_credit[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Top chains 16 to 19 are stitched in the layout.
  assign scan_out[19:16] = 4'b0000;

endmodule
