// Behavioural model of the PDK's 512 x 32 two-port SRAM at its pins
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // The BIST ports are not modelled. With BIST_EN high the functional port
  // does nothing, as the datasheet's operation table says.

  reg [31:0] memory [0:511];
  reg [31:0] a_dout;
  reg [31:0] b_dout;

  // The macro has no collision handling: a read of an address that the
  // other port writes at the same edge returns unknown data.
  realtime a_write_time;
  realtime b_write_time;
  realtime a_read_time;
  realtime b_read_time;
  reg [8:0] a_write_address;
  reg [8:0] b_write_address;
  reg [8:0] a_read_address;
  reg [8:0] b_read_address;

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

  initial begin
    a_write_time = 0;
    b_write_time = 0;
    a_read_time = 0;
    b_read_time = 0;
    a_write_address = 9'd0;
    b_write_address = 9'd0;
    a_read_address = 9'd0;
    b_read_address = 9'd0;
  end

  // port A
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_BIST_EN !== 1'b1) begin
      if (A_WEN === 1'b1) begin
        memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        a_write_time = $realtime;
        a_write_address = A_ADDR;
        if (b_read_time == $realtime && b_read_address == A_ADDR)
          b_dout <= 32'bx;
      end
      if (A_REN === 1'b1) begin
        if (A_WEN === 1'b1)
          a_dout <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        else if (b_write_time == $realtime && b_write_address == A_ADDR && $realtime != 0.0)
          a_dout <= 32'bx;
        else
          a_dout <= memory[A_ADDR];
        a_read_time = $realtime;
        a_read_address = A_ADDR;
      end
    end
  end

  // port B
  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_BIST_EN !== 1'b1) begin
      if (B_WEN === 1'b1) begin
        memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        b_write_time = $realtime;
        b_write_address = B_ADDR;
        if (a_read_time == $realtime && a_read_address == B_ADDR)
          a_dout <= 32'bx;
      end
      if (B_REN === 1'b1) begin
        if (B_WEN === 1'b1)
          b_dout <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        else if (a_write_time == $realtime && a_write_address == B_ADDR && $realtime != 0.0)
          b_dout <= 32'bx;
        else
          b_dout <= memory[B_ADDR];
        b_read_time = $realtime;
        b_read_address = B_ADDR;
      end
    end
  end

endmodule
