// Two-stage synchronizer
module eoc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
