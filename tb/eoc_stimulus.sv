// Hit stimulus settings shared by the testbench and the matrix models
`timescale 1ns/1ps

package eoc_stimulus;

  // xorshift generator, so that every simulator draws the same hits
  int unsigned random_state = 32'h2545f491;

  function automatic void seed(int unsigned value);
    random_state = value ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 32'h2545f491;
    repeat (8) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Chances are per idle region and clk_ro cycle, in units of 1/65536.
  int hit_rate [4][16];
  int noise_rate [4][16];
  bit saturate [4][16];
  bit freeze [4][16];
  bit matrix_active = 0;

  typedef struct {
    int partition;
    int column;
    int region;
    int pixel;
    int charge;
    int delay;
    bit empty;
    bit must;
  } directed_t;

  directed_t directed[$];

  // hits and grants seen at the matrix ports
  bit measuring = 0;
  int captures_partition [4];
  int captures_column [4][16];
  int pending_requests [4];
  int directed_ids[$];

  function automatic void clear_settings();
    for (int p = 0; p < 4; p++) begin
      captures_partition[p] = 0;
      pending_requests[p] = 0;
      for (int d = 0; d < 16; d++) begin
        hit_rate[p][d] = 0;
        noise_rate[p][d] = 0;
        saturate[p][d] = 0;
        freeze[p][d] = 0;
        captures_column[p][d] = 0;
      end
    end
  endfunction

  function automatic void set_rate(int p, int rate);
    for (int d = 0; d < 16; d++)
      hit_rate[p][d] = rate;
  endfunction

  function automatic void set_all_rates(int rate);
    for (int p = 0; p < 4; p++)
      set_rate(p, rate);
  endfunction

  function automatic void stop_all();
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 16; d++) begin
        hit_rate[p][d] = 0;
        noise_rate[p][d] = 0;
        saturate[p][d] = 0;
      end
  endfunction

  function automatic void hit(int p, int d, int r, int pixel, int charge, int delay = 0,
                              bit empty = 0, bit must = 0);
    directed_t entry;
    entry.partition = p;
    entry.column = d;
    entry.region = r;
    entry.pixel = pixel;
    entry.charge = charge;
    entry.delay = delay;
    entry.empty = empty;
    entry.must = must;
    directed.push_back(entry);
  endfunction

  function automatic int directed_waiting(int p);
    int count;
    count = 0;
    foreach (directed[i])
      if (directed[i].partition == p)
        count++;
    return count;
  endfunction

endpackage
