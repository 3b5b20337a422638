// Round robin merge of eight staging buffers into one word per cycle.
// The input after the one served last has the highest priority, so every waiting input is served
// within eight words. The output register loads whenever it is empty or being taken, and the
// served input is popped in the same cycle.
module eoc_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   in_valid,
  input  logic [255:0] in_word,
  output logic [7:0]   in_pop,
  output logic         out_valid,
  output logic [31:0]  out_word,
  input  logic         out_ready
);

  localparam int INPUTS = 8;

  logic [INPUTS-1:1] after_last_q;
  logic              out_valid_q;
  logic [31:0]       out_word_q;

  logic [INPUTS-1:0] valid_after_last;
  logic [INPUTS-1:0] first_after_last;
  logic [INPUTS-1:0] first_overall;
  logic [INPUTS-1:0] select;
  logic [INPUTS-1:1] after_select;
  logic [31:0]       selected_word;
  logic              load;
  logic              taking;

  // round robin pick, lowest index first in each half
  assign valid_after_last = in_valid & {after_last_q, 1'b0};
  assign first_after_last = valid_after_last & ~(valid_after_last - INPUTS'(1));
  assign first_overall = in_valid & ~(in_valid - INPUTS'(1));
  assign select = (|valid_after_last) ? first_after_last : first_overall;

  always_comb begin
    selected_word = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected_word = selected_word | (in_word[32 * i +: 32] & {32{select[i]}});
    end
  end

  for (genvar i = 1; i < INPUTS; i++) begin : g_after
    assign after_select[i] = |select[i-1:0];
  end

  // output register
  assign load = !out_valid_q | out_ready;
  assign taking = load & (|in_valid);
  assign in_pop = select & {INPUTS{load}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= |in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word_q <= '0;
      after_last_q <= '0;
    end else if (taking) begin
      out_word_q <= selected_word;
      after_last_q <= after_select;
    end
  end

  assign out_valid = out_valid_q;
  assign out_word = out_word_q;

endmodule
