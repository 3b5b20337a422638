// Command decoder. cmd[3] is the trigger bit of every crossing and cmd[2:0]
// carries one symbol. A configuration packet is a start symbol and exactly
// 12 data symbols (address, then data, high bits first). A completed packet
// is held with a toggle for eoc_config, and that held word is reset with
// either domain, so no write is made up across a reset.
module eoc_command_decoder
  import eoc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_crossing_n,
  input  logic [3:0]  cmd,
  output logic        trigger,
  output logic        clear,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  output logic        config_toggle
);

  logic        in_packet;
  logic [3:0]  symbol_count;
  logic [21:0] packet_bits;
  logic        data_symbol;
  logic        start_symbol;
  logic        last_symbol;

  assign trigger = cmd[3];
  assign clear = cmd[2:0] == CMD_CLEAR;
  assign data_symbol = cmd[2];
  assign start_symbol = cmd[2:0] == CMD_START;
  assign last_symbol = in_packet && data_symbol && symbol_count == 4'd11;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      symbol_count <= 4'd0;
      packet_bits <= 22'd0;
    end else if (start_symbol) begin
      in_packet <= 1'b1;
      symbol_count <= 4'd0;
    end else if (!data_symbol || last_symbol) begin
      in_packet <= 1'b0;
    end else if (in_packet) begin
      symbol_count <= symbol_count + 4'd1;
      packet_bits <= {packet_bits[19:0], cmd[1:0]};
    end
  end

  // held word for clk_ro
  always_ff @(posedge clk or negedge rst_crossing_n) begin
    if (!rst_crossing_n) begin
      config_address <= 8'd0;
      config_data <= 16'd0;
      config_toggle <= 1'b0;
    end else if (last_symbol) begin
      config_address <= packet_bits[21:14];
      config_data <= {packet_bits[13:0], cmd[1:0]};
      config_toggle <= !config_toggle;
    end
  end

endmodule
