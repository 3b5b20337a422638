// Link transmitter: one word every two cycles, upper half first, with check
// bits. Idle words are all zero. Every lane leaves a register.
module eoc_link_tx
  import eoc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_pop,
  output logic [15:0] link_data,
  output logic [5:0]  link_check,
  output logic        link_frame
);

  logic        lower_phase;
  logic [15:0] lower_half;
  logic [15:0] half_next;
  logic [5:0]  check_next;

  assign word_pop = !lower_phase && word_valid;
  assign half_next = lower_phase ? lower_half : (word_valid ? word[31:16] : 16'd0);

  eoc_secded_encoder u_encoder (
    .data  (half_next),
    .check (check_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_phase <= 1'b0;
      lower_half <= 16'd0;
      link_data <= 16'd0;
      link_check <= 6'd0;
      link_frame <= 1'b0;
    end else begin
      lower_phase <= !lower_phase;
      link_data <= half_next;
      link_check <= check_next;
      link_frame <= word_pop && word[31:28] == TYPE_HEADER;
      if (!lower_phase) begin
        lower_half <= word_valid ? word[15:0] : 16'd0;
      end
    end
  end

endmodule
