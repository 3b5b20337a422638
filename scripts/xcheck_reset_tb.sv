// Four-state check of the RTL top: every output known from reset on
`timescale 1ns/1ps
module xcheck_reset_tb;

  // ports
  logic clk_bx = 1'b0;
  logic clk_ro = 1'b0;
  logic clk_link = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_bx_n = 1'b0;
  logic rst_ro_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic [3:0] cmd = 4'b0000;
  wire [15:0] link_data;
  wire [5:0] link_check;
  wire link_frame;
  wire link_clk;
  wire p0_mx_clk, p1_mx_clk, p2_mx_clk, p3_mx_clk;
  wire [7:0] p0_mx_ts, p1_mx_ts, p2_mx_ts, p3_mx_ts;
  wire [255:0] p0_mx_ack, p1_mx_ack, p2_mx_ack, p3_mx_ack;
  logic [255:0] p0_mx_req = '0, p1_mx_req = '0, p2_mx_req = '0, p3_mx_req = '0;
  logic [303:0] p0_mx_bus = '0, p1_mx_bus = '0, p2_mx_bus = '0, p3_mx_bus = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  eoc_top u_dut (.*);

  always #12.5 clk_bx = ~clk_bx;
  always #4.237 clk_ro = ~clk_ro;
  always #5.0 clk_link = ~clk_link;

  // outputs
  int unknown_samples = 0;
  int samples = 0;
  int frame_strobes = 0;
  bit checking = 1'b0;
  bit reported [string];

  task automatic check(string name, logic [303:0] value);
    if ($isunknown(value)) begin
      if (!reported.exists(name))
        $display("unknown output %s from %0t ps", name, $time);
      reported[name] = 1'b1;
      unknown_samples++;
    end
  endtask

  always @(posedge link_clk)
    if (link_frame === 1'b1)
      frame_strobes++;

  always #1 if (checking) begin
    samples++;
    check("link_data", link_data);
    check("link_check", link_check);
    check("link_frame", link_frame);
    check("link_clk", link_clk);
    check("p0_mx_clk", p0_mx_clk);
    check("p1_mx_clk", p1_mx_clk);
    check("p2_mx_clk", p2_mx_clk);
    check("p3_mx_clk", p3_mx_clk);
    check("p0_mx_ts", p0_mx_ts);
    check("p1_mx_ts", p1_mx_ts);
    check("p2_mx_ts", p2_mx_ts);
    check("p3_mx_ts", p3_mx_ts);
    check("p0_mx_ack", p0_mx_ack);
    check("p1_mx_ack", p1_mx_ack);
    check("p2_mx_ack", p2_mx_ack);
    check("p3_mx_ack", p3_mx_ack);
    check("scan_out", scan_out);
  end

  // Resets are asserted at time 0 and checking starts once every clock has
  // toggled under reset. One trigger follows the release, so that a frame
  // runs through the frame builder, derandomizer and link.
  initial begin
    #200;
    checking = 1'b1;
    #300;
    rst_bx_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (20) @(negedge clk_bx);
    cmd = 4'b1000;
    @(negedge clk_bx);
    cmd = 4'b0000;
    #20000;
    $display("reset check: %0d samples of every output, %0d with an unknown bit, %0d frame strobes", samples, unknown_samples, frame_strobes);
    $display("reset check: %0d passed, %0d failed", unknown_samples == 0, unknown_samples != 0);
    if (unknown_samples != 0)
      $error("outputs unknown after reset");
    $finish;
  end

endmodule
