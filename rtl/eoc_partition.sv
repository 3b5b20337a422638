// One hardened partition: 16 double columns, two merges, two latency buffers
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

  // port list only; body follows
  assign scan_out = 4'b0000;

endmodule
