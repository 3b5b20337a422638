// Clock gates of the kit, from their Liberty state tables, which the
// Liberty reader leaves out

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
