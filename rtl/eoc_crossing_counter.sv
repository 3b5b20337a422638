// Crossing counter with its Gray broadcast and the clear flag of each crossing
module eoc_crossing_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  output logic [7:0] count,
  output logic       count_cleared,
  output logic [7:0] gray
);

  logic [7:0] count_next;

  assign count_next = clear ? 8'd0 : count + 8'd1;

  // The first crossing after reset is flagged like a clear, so that the
  // clk_ro side restarts on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      count_cleared <= 1'b1;
      gray <= 8'd0;
    end else begin
      count <= count_next;
      count_cleared <= clear;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
