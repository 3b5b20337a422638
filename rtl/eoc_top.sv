// Grayling-EOC top level: four partitions, crossing logic, frame builder and link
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

  // port list only; body follows

endmodule
