// Scan of each trigger in a partition's matcher, bound beside the design
module eoc_scan_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       start_done,
  input logic       end_sent,
  input logic       truncated_q,
  input logic [1:0] consume,
  input logic [7:0] head_crossing,
  input logic [7:0] latency,
  input logic [7:0] age_limit
);
  real period;
  longint cycle = 0;
  longint pushed [$];
  longint scan_start;
  int words [2];

  initial
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.474;

  // One line per end word: the scan's reads per buffer, its read rate and the
  // end word's distance from the trigger's push, in crossings
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (push)
        pushed.push_back(cycle);
      if (start_done) begin
        scan_start = cycle;
        words = '{0, 0};
      end
      for (int b = 0; b < 2; b++)
        if (consume[b])
          words[b]++;
      if (end_sent) begin
        longint push_cycle;
        real cycles_per_crossing;
        cycles_per_crossing = 25.0 / period;
        push_cycle = (pushed.size() > 0) ? pushed.pop_front() : cycle;
        $display("SCAN_PROBE %m trigger %0d LATENCY %0d AGE_LIMIT %0d truncated %0d: read %0d and %0d words in %0d cycles (%0.2f a cycle), end word %0.1f crossings after the push",
                 head_crossing, latency, age_limit, truncated_q, words[0], words[1], cycle - scan_start,
                 (words[0] + words[1]) * 1.0 / (cycle - scan_start), (cycle - push_cycle) / cycles_per_crossing);
      end
    end
  end
endmodule

bind eoc_trigger_matcher eoc_scan_probe u_scan_probe (
  .clk (clk), .rst_n (rst_n), .push (push), .start_done (start_done), .end_sent (end_sent),
  .truncated_q (truncated_q), .consume (consume), .head_crossing (head_crossing), .latency (latency),
  .age_limit (age_limit));
