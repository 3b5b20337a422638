// Clock roots: each functional clock, or clk_scan while test_mode is high
module eoc_clock_root (
  input  logic clk_bx,
  input  logic clk_ro,
  input  logic clk_link,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_bx_root,
  output logic clk_ro_root,
  output logic clk_link_root,
  output logic link_clk
);

  eoc_clock_mux u_mux_bx (
    .functional_clk (clk_bx),
    .test_clk       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_bx_root)
  );

  eoc_clock_mux u_mux_ro (
    .functional_clk (clk_ro),
    .test_clk       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_ro_root)
  );

  eoc_clock_mux u_mux_link (
    .functional_clk (clk_link),
    .test_clk       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_link_root)
  );

  // Forwarded link clock, inverted so that its rising edge lies mid-eye
  assign link_clk = ~clk_link_root;

endmodule
